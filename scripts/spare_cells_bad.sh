#!/usr/bin/env bash
# Spare cell check on bad inputs, outside the build like the check itself (Spare cells in the plan):
# each case builds a faulty layout or list from the good run's and expects one check to fail with a
# given message. Takes the good run's arguments.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${SPARES_SCRATCH:-$root/build/targets/faults/spares}
good_json=${SPARES_GOOD:-$root/build/targets/spares_bank.json}
arguments=("$@")
mkdir -p "$scratch"
passed=0
failed=0

fail() {
  echo "fail: $1"
  failed=$((failed + 1))
}

# Give the value of one option of the good run
option() {
  local index
  for ((index = 0; index < ${#arguments[@]} - 1; index++)); do
    if [ "${arguments[index]}" = "$1" ]; then
      echo "${arguments[index + 1]}"
      return
    fi
  done
}

# Give every value of one option of the good run
options() {
  local index
  for ((index = 0; index < ${#arguments[@]} - 1; index++)); do
    [ "${arguments[index]}" = "$1" ] && echo "${arguments[index + 1]}"
  done
}

# Say whether the good run passed one check
good_passes() {
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"].get(sys.argv[2]) != "PASS")' \
    "$good_json" "$1" 2>/dev/null
}

# Run the check on the layout and list of a case, and expect one check to fail with a message
expect_failure() {
  local name=$1 check=$2 message=$3 layout=$4 list=$5
  local log=$scratch/$name.log changed=() index line
  echo "case: $name"
  if ! good_passes "$check"; then
    fail "$name: the good run does not pass '$check', see $good_json"
    return
  fi
  for ((index = 0; index < ${#arguments[@]}; index++)); do
    changed+=("${arguments[index]}")
    case ${arguments[index]} in
      --def) changed+=("$layout"); index=$((index + 1)) ;;
      --spares) changed+=("$list"); index=$((index + 1)) ;;
      --json) changed+=("$scratch/$name.json"); index=$((index + 1)) ;;
    esac
  done
  python3 "$root/scripts/spare_cells.py" "${changed[@]}" > "$log" 2>&1
  local status=$?
  line=$(grep -F " FAIL $check: " "$log")
  if [ $status -eq 0 ]; then
    fail "$name: the check exited 0, see $log"
  elif ! grep -qF -- "$message" <<< "$line"; then
    fail "$name: no '$message' in the result of '$check', see $log"
  else
    echo "${line:0:300}"
    echo "pass: $name, exit $status"
    passed=$((passed + 1))
  fi
}

# Set the COMPONENTS and NETS counts of a layout to the statements that it holds
recount() {
  awk '
    NR == FNR {
      if (($1 == "COMPONENTS" || $1 == "NETS") && $3 == ";") section = $1
      else if ($1 == "END" && $2 == section) section = ""
      else if (section != "" && $1 == "-") count[section]++
      next
    }
    ($1 == "COMPONENTS" || $1 == "NETS") && $3 == ";" { $2 = count[$1] + 0 }
    { print }
  ' "$1" "$1" > "$1.new" && mv "$1.new" "$1"
}

# Set the end line of a list to the cells that it holds
relist() {
  awk -F '\t' -v OFS='\t' '
    NR == FNR { if (NF == 6 && $1 != "instance") count++; next }
    $1 == "end" { $2 = count + 0 }
    { print }
  ' "$1" "$1" > "$1.new" && mv "$1.new" "$1"
}

# Copy a layout without the components whose whole names match a pattern, their connections, and
# one net
drop_cells() {
  awk -v cells="$3" -v net="$4" '
    ($1 == "COMPONENTS" || $1 == "NETS") && $3 == ";" { section = $1 }
    $1 == "END" && $2 == section { section = "" }
    section == "COMPONENTS" && $1 == "-" && $2 ~ ("^" cells "$") { next }
    section == "NETS" && $1 == "-" { dropping = ($2 == net) }
    section == "NETS" && dropping { next }
    section == "NETS" { gsub("[(] " cells " [^ )]+ [)] ?", "") }
    { print }
  ' "$1" > "$2"
  recount "$2"
}

# Copy a layout with one component line passed through an awk action
edit_cell() {
  awk -v cell="$3" '
    $1 == "COMPONENTS" && $3 == ";" { inside = 1 }
    $1 == "END" && $2 == "COMPONENTS" { inside = 0 }
    inside && $1 == "-" && $2 == cell { '"$4"' }
    { print }
  ' "$1" > "$2"
}

# Give the first pin of a master with a direction, from the good run's LEF files
lef_pin() {
  local lef
  for lef in $(options --lef); do
    awk -v master="$1" -v direction="$2" '
      $1 == "MACRO" { inside = ($2 == master) }
      inside && $1 == "PIN" { pin = $2 }
      inside && $1 == "DIRECTION" && $2 ~ "^" direction { print pin; exit }
    ' "$lef"
  done | head -1
}

# Say whether a master is in the good run's LEF files
lef_has() {
  local lef
  for lef in $(options --lef); do
    grep -q "^MACRO $1\$" "$lef" && return 0
  done
  return 1
}

layout=$(option --def)
list=$(option --spares)
if [ ${#arguments[@]} -eq 0 ] || [ ! -r "$layout" ] || [ ! -r "$list" ] || [ ! -r "$good_json" ]; then
  fail "no arguments of the good run, or no layout '$layout', list '$list' or good figures '$good_json'"
else
  # The first listed cluster serves most cases; its first gate is the one moved or rewired
  cluster=$(awk -F '\t' 'NF == 6 && $1 != "instance" { print $6; exit }' "$list")
  prefix=$(awk -F '\t' -v cluster="$cluster" 'NF == 6 && $6 == cluster && $1 ~ /_tielo$/ { sub(/_tielo$/, "", $1); print $1; exit }' "$list")
  read -r gate gate_master gate_x < <(awk -F '\t' -v cluster="$cluster" \
    'NF == 6 && $6 == cluster && $1 !~ /_tielo$/ { print $1, $2, $3; exit }' "$list")
  if [ -z "$prefix" ] || [ -z "${gate:-}" ]; then
    fail "no cluster with a tie cell and a gate in $list"
  else
    # A spare moved by one site
    site=$(awk '$1 == "ROW" { print $12; exit }' "$layout")
    edit_cell "$layout" "$scratch/moved.def" "$gate" \
      "for (i = 4; i < NF; i++) if (\$i == \"FIXED\" || \$i == \"PLACED\") { \$(i + 2) += $site; break }"
    expect_failure moved unmoved "$gate is at ( $((gate_x + site)) " "$scratch/moved.def" "$list"

    # A spare resized to its x2 twin
    resized=""
    while IFS=$'\t' read -r cell master rest; do
      twin=${master/x1_/x2_}
      if [ "$twin" != "$master" ] && lef_has "$twin"; then
        resized=$cell
        break
      fi
    done < <(awk -F '\t' 'NF == 6 && $1 != "instance" && $1 !~ /_tielo$/' "$list")
    if [ -z "$resized" ]; then
      fail "resized: no listed spare of an x1 master with an x2 twin in the LEF files"
    else
      edit_cell "$layout" "$scratch/resized.def" "$resized" "\$3 = \"$twin\""
      expect_failure resized kinds "$resized is a $twin, not a $master" "$scratch/resized.def" "$list"
    fi

    # A spare input taken off the tie net
    input=$(lef_pin "$gate_master" INPUT)
    output=$(lef_pin "$gate_master" OUTPUT)
    awk -v connection="( $gate $input )" '
      $1 == "NETS" && $3 == ";" { inside = 1 }
      inside && (at = index($0, connection)) { $0 = substr($0, 1, at - 1) substr($0, at + length(connection) + 1) }
      { print }
    ' "$layout" > "$scratch/floating.def"
    expect_failure floating ties "$gate $input is on no net, not ${prefix}_lo" "$scratch/floating.def" "$list"

    # A spare output put onto a net of the synthesized logic
    net=$(awk '$1 == "NETS" && $3 == ";" { inside = 1 } inside && $1 == "-" && $3 == "(" && $4 ~ /^_[0-9]+_$/ { print $2; exit }' "$layout")
    awk -v net="$net" -v connection="( $gate $output )" '
      $1 == "NETS" && $3 == ";" { inside = 1 }
      inside && $1 == "-" && $2 == net && !done { sub(/ \(/, " " connection " (", $0); done = 1 }
      { print }
    ' "$layout" > "$scratch/loaded.def"
    expect_failure loaded ties "$gate $output drives $net" "$scratch/loaded.def" "$list"

    # One cluster without its xor2, in the layout and the list
    drop_cells "$layout" "$scratch/no_xor2.def" "${prefix}_xor2" ""
    awk -F '\t' -v cell="${prefix}_xor2" '$1 != cell' "$list" > "$scratch/no_xor2.tsv"
    relist "$scratch/no_xor2.tsv"
    expect_failure no_xor2 kinds "cluster $cluster lacks xor2" "$scratch/no_xor2.def" "$scratch/no_xor2.tsv"

    # The cluster that alone serves the most cells taken out of the layout and the list
    lonely=$(python3 -c '
import json, sys
sole = json.load(open(sys.argv[1])).get("sole_cells", {})
best = max(sole, key=lambda number: sole[number], default=None)
print(best if best is not None and sole[best] > 0 else "")' "$good_json")
    if [ -z "$lonely" ]; then
      fail "no_cluster: no cluster alone serves a cell in $good_json, so none can be taken out"
    else
      lonely_prefix=$(awk -F '\t' -v cluster="$lonely" 'NF == 6 && $6 == cluster && $1 ~ /_tielo$/ { sub(/_tielo$/, "", $1); print $1; exit }' "$list")
      drop_cells "$layout" "$scratch/no_cluster.def" "${lonely_prefix}_[a-z0-9_]+" "${lonely_prefix}_lo"
      awk -F '\t' -v cluster="$lonely" '!(NF == 6 && $6 == cluster)' "$list" > "$scratch/no_cluster.tsv"
      relist "$scratch/no_cluster.tsv"
      expect_failure no_cluster coverage "cells beyond" "$scratch/no_cluster.def" "$scratch/no_cluster.tsv"
    fi

    # The list cut short of its end line
    head -n $(( $(wc -l < "$list") / 2 )) "$list" > "$scratch/cut.tsv"
    expect_failure cut unmoved "has no end line" "$layout" "$scratch/cut.tsv"

    # A pending row that leaves open a check that passes
    echo "case: stale_pending"
    level=$(option --level)
    key=spares-${level//_/-}-kinds
    printf '%s  a row for a check that passes\n' "$key" > "$scratch/stale_pending"
    changed=()
    for ((index = 0; index < ${#arguments[@]}; index++)); do
      case ${arguments[index]} in
        --pending | --json) index=$((index + 1)) ;;
        *) changed+=("${arguments[index]}") ;;
      esac
    done
    python3 "$root/scripts/spare_cells.py" "${changed[@]}" --json "$scratch/stale_pending.json" \
      --pending "$scratch/stale_pending" > "$scratch/stale_pending.log" 2>&1
    status=$?
    line=$(grep -F " FAIL pending row $key: " "$scratch/stale_pending.log")
    if [ $status -eq 0 ]; then
      fail "stale_pending: the check exited 0, see $scratch/stale_pending.log"
    elif ! grep -qF "kinds passes, so the row must go" <<< "$line"; then
      fail "stale_pending: no complaint about the row $key, see $scratch/stale_pending.log"
    else
      echo "$line"
      echo "pass: stale_pending, exit $status"
      passed=$((passed + 1))
    fi
  fi
  rm -f "$scratch"/*.def
fi

echo "spare cells bad inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
