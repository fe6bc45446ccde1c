#!/usr/bin/env bash
# Bad inputs of the bank budget check: each case changes one input of a good check (the arguments
# given, as make budgets passes them to bank_budgets.py) and must exit 1 with its own message, which
# the good check must not print. Also a measurement session without its parasitics and a page
# template without one of its parts. Writes only under BUDGETS_SCRATCH. Exits 1 if any case passes
# or cannot be set up.
set -u
scratch=${BUDGETS_SCRATCH:?BUDGETS_SCRATCH is not set}
rm -rf "$scratch"
mkdir -p "$scratch"
good=("$@")
if [ ${#good[@]} -eq 0 ]; then
  echo "bank budgets bad: FAIL, no check arguments given"
  exit 1
fi
failed=0

# The value given after an option, such as --bank-sdc, or the file of KEY= after --flat
value_of() {
  local option=$1 key=${2:-} taking=0 item
  for item in "${good[@]}"; do
    if [ "$item" = "$option" ]; then taking=1; continue; fi
    if [ $taking = 1 ]; then
      case $item in
        --*) taking=0 ;;
        *) if [ -z "$key" ]; then echo "$item"; return; fi
           if [ "${item%%=*}" = "$key" ]; then echo "${item#*=}"; return; fi ;;
      esac
    fi
  done
}

# The good arguments with every word equal to FROM, or ending in =FROM, given TO instead
swap() {
  local from=$1 to=$2 item
  swapped=()
  for item in "${good[@]}"; do
    if [ "$item" = "$from" ]; then swapped+=("$to")
    elif [ "${item#*=}" = "$from" ] && [ "$item" != "${item#*=}" ]; then swapped+=("${item%%=*}=$to")
    else swapped+=("$item"); fi
  done
}

echo "bank budgets bad: the good check"
python3 scripts/bank_budgets.py "${good[@]}" --json "$scratch/good.json" > "$scratch/good.txt" 2>&1
good_status=$?
if [ ! -r "$scratch/good.json" ]; then
  cat "$scratch/good.txt"
  echo "bank budgets bad: FAIL, the good check wrote no figures (exit status $good_status), so no case can be set up"
  exit 1
fi
figure() {
  python3 -c "import json, sys; data = json.load(open(sys.argv[1])); print(eval(sys.argv[2], {}, {'d': data}))" \
    "$scratch/good.json" "$1"
}

# NAME PATTERN ARGS...: the check on ARGS must exit 1 and print a line matching PATTERN, which the good
# check did not print
expect() {
  local name=$1 pattern=$2
  shift 2
  if grep -Eq -- "$pattern" "$scratch/good.txt"; then
    echo "bank budgets bad: FAIL, $name: the good check already prints '$pattern'"
    failed=1
    return
  fi
  python3 scripts/bank_budgets.py "$@" > "$scratch/$name.txt" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -Eq -- "$pattern" "$scratch/$name.txt"; then
    echo "bank budgets bad: $name fails as it must: $(grep -E -m 1 -- "$pattern" "$scratch/$name.txt")"
  else
    echo "bank budgets bad: FAIL, $name: exit status $status without '$pattern', see $scratch/$name.txt"
    failed=1
  fi
}

func_sdc=$(value_of --bank-sdc)
shift_sdc=$(value_of --shift-sdc)
config=$(value_of --config)
flat_func=$(value_of --flat func)
flat_shift=$(value_of --flat shift)
alone_shift=$(value_of --alone shift)
for file in "$func_sdc" "$shift_sdc" "$config" "$flat_func" "$flat_shift" "$alone_shift"; do
  if [ -z "$file" ] || [ ! -r "$file" ]; then
    echo "bank budgets bad: FAIL, cannot find the input '$file' among the arguments"
    exit 1
  fi
done

# Each bus budget of each mode raised 1 ps above what the slice allows. Mode shift may give the
# ports through the lists $core_inputs and $core_outputs.
for mode in func shift; do
  sdc=$([ $mode = func ] && echo "$func_sdc" || echo "$shift_sdc")
  for group in up_in dn_in dn_out; do
    allowed=$(figure "d['groups']['$mode']['$group']['allowed']")
    raised=$(python3 -c "import math, sys; print(math.floor(float(sys.argv[1])) + 1)" "$allowed")
    delay=$([ $group = dn_out ] && echo set_output_delay || echo set_input_delay)
    list=$([ $group = dn_out ] && echo core_outputs || echo core_inputs)
    sed -E "s/^($delay \{\*\}\\\$core -min )[-0-9.]+( (\[get_ports ${group}_\*\]|\\\$$list))$/\1$raised\2/" \
      "$sdc" > "$scratch/${mode}_${group}_raised.sdc"
    if cmp -s "$sdc" "$scratch/${mode}_${group}_raised.sdc"; then
      echo "bank budgets bad: FAIL, cannot raise the budget of $group in a copy of $sdc"
      failed=1
      continue
    fi
    swap "$sdc" "$scratch/${mode}_${group}_raised.sdc"
    expect "${mode}_${group}_raised" "MISS, $mode $group minimum budget $raised ps" "${swapped[@]}"
  done
done

# The up bus budget of mode shift left out
grep -Ev '^set_input_delay .* -min .*up_in_\*' "$shift_sdc" > "$scratch/shift_up_in_unset.sdc"
swap "$shift_sdc" "$scratch/shift_up_in_unset.sdc"
expect shift_up_in_unset "FAIL, .*shift_up_in_unset.sdc: 0 minimum budgets of up_in_\* on the core clock" "${swapped[@]}"

# The bottom row's dn_out pin with the least hold slack in the top given a negative slack
read bank port < <(python3 -c "
import json, sys
data = json.load(open(sys.argv[1]))
print(data['top']['func']['bank'], data['top']['func']['port'])" "$scratch/good.json")
awk -F '\t' -v bank="$bank" -v port="$port" 'BEGIN { OFS = "\t" } $1 == "output" && $2 == bank && $3 == port { $6 = "-1.50" } { print }' \
  "$flat_func" > "$scratch/top_slack.txt"
swap "$flat_func" "$scratch/top_slack.txt"
expect top_slack_negative "MISS, func dn_out captured in the top, worst hold slack in the slice -1.50 ps" "${swapped[@]}"

# A budget written in a form the check does not read
sed -E 's/^(set_input_delay \{\*\}\$core -min )[-0-9.]+( \[get_ports dn_in_\*\])/\1$dn_in_min\2/' "$func_sdc" > "$scratch/unread.sdc"
swap "$func_sdc" "$scratch/unread.sdc"
expect unread_budget "FAIL, .*unread.sdc:[0-9]+: cannot parse" "${swapped[@]}"

# The flat measurement cut at a line, and cut inside a line
lines=$(wc -l < "$flat_func")
head -n $((lines / 2)) "$flat_func" > "$scratch/cut_line.txt"
swap "$flat_func" "$scratch/cut_line.txt"
expect cut_at_line "FAIL, .*cut_line.txt: cut short" "${swapped[@]}"
bytes=$(wc -c < "$flat_func")
head -c $((bytes / 2 + 7)) "$flat_func" > "$scratch/cut_inside.txt"
swap "$flat_func" "$scratch/cut_inside.txt"
expect cut_inside_line "FAIL, .*cut_inside.txt(:[0-9]+: cannot parse|: cut short)" "${swapped[@]}"

# One slack of the flat measurement written as a word
awk -F '\t' 'BEGIN { OFS = "\t" } $1 == "endpoint" && !done { $3 = "unknown"; done = 1 } { print }' \
  "$flat_func" > "$scratch/word.txt"
swap "$flat_func" "$scratch/word.txt"
expect slack_word "FAIL, .*word.txt:[0-9]+: cannot parse 'endpoint.*unknown" "${swapped[@]}"

# A measurement file missing
swap "$alone_shift" "$scratch/no_such_file.txt"
expect missing_file "FAIL, cannot read .*no_such_file.txt" "${swapped[@]}"

# The hold margin set below the worst loss measured, and not set at all
worst=$(python3 -c "import json, sys; data = json.load(open(sys.argv[1])); print(max(entry['worst'] for entry in data['hold'].values()))" "$scratch/good.json")
lowered=$(python3 -c "import sys; print(round(float(sys.argv[1]) - 0.5, 2))" "$worst")
sed -E "s/^(export HOLD_SLACK_MARGIN = ).*/\1$lowered/" "$config" > "$scratch/margin_low.mk"
swap "$config" "$scratch/margin_low.mk"
expect margin_below_loss "MISS, .* worst hold loss .* margin $lowered ps" "${swapped[@]}"
grep -v "HOLD_SLACK_MARGIN" "$config" > "$scratch/margin_none.mk"
swap "$config" "$scratch/margin_none.mk"
expect margin_missing "FAIL, .*margin_none.mk: 0 settings of HOLD_SLACK_MARGIN" "${swapped[@]}"

# The window of the clock pins narrowed to half the smallest bound at the fast corner, on both sides
read narrow base < <(python3 -c "
import json, sys
data = json.load(open(sys.argv[1]))
banks = data['clocks']['FF']['banks'].values()
print(max(1, int(min(abs(entry['low']) for entry in banks) // 2)), data['window']['base'])" "$scratch/good.json")
hold=$(python3 -c "import sys; print(float(sys.argv[1]) + float(sys.argv[2]))" "$base" "$narrow")
sed -E "s/^set_clock_uncertainty -hold [0-9.]+ -from (\[get_clocks (cfg_clk|clk)\] -to \[get_clocks (clk|cfg_clk)\])$/set_clock_uncertainty -hold $hold -from \1/; s/^set_clock_latency -source -early .*/set_clock_latency -source -early -$narrow [get_clocks cfg_clk]/; s/^set_clock_latency -source -late .*/set_clock_latency -source -late $narrow [get_clocks cfg_clk]/" \
  "$shift_sdc" > "$scratch/window_narrow.sdc"
if cmp -s "$shift_sdc" "$scratch/window_narrow.sdc"; then
  echo "bank budgets bad: FAIL, cannot narrow the window in a copy of $shift_sdc"
  failed=1
fi
swap "$shift_sdc" "$scratch/window_narrow.sdc"
expect window_narrowed "MISS, FF cfg_clk against clk .* window -$narrow to $narrow ps" "${swapped[@]}"

# The window set 10 ps outside the fast corner's bound at each end, which holds the bound but not
# the margin inside it
read early late base < <(python3 -c "
import json, math, sys
data = json.load(open(sys.argv[1]))
entry = data['clocks']['FF']
print(math.floor(entry['low']) - 10, math.ceil(entry['high']) + 10, data['window']['base'])" "$scratch/good.json")
from_cfg=$(python3 -c "import sys; print(float(sys.argv[1]) - float(sys.argv[2]))" "$base" "$early")
from_clk=$(python3 -c "import sys; print(float(sys.argv[1]) + float(sys.argv[2]))" "$base" "$late")
sed -E "s/^set_clock_uncertainty -hold [0-9.]+ -from (\[get_clocks cfg_clk\] -to \[get_clocks clk\])$/set_clock_uncertainty -hold $from_cfg -from \1/; s/^set_clock_uncertainty -hold [0-9.]+ -from (\[get_clocks clk\] -to \[get_clocks cfg_clk\])$/set_clock_uncertainty -hold $from_clk -from \1/; /^set_clock_latency -source /d" \
  "$shift_sdc" > "$scratch/window_tight.sdc"
if cmp -s "$shift_sdc" "$scratch/window_tight.sdc"; then
  echo "bank budgets bad: FAIL, cannot tighten the window in a copy of $shift_sdc"
  failed=1
fi
swap "$shift_sdc" "$scratch/window_tight.sdc"
expect window_margin "MISS, FF clock pins [0-9.]+ ps inside their window, .* within $((early + 20)) to $((late - 20)) ps" "${swapped[@]}"
if ! grep -q "PASS, FF cfg_clk against clk .* window $early to $late ps" "$scratch/window_margin.txt"; then
  echo "bank budgets bad: FAIL, window_margin: the bound at FF does not lie within the window $early to $late ps, see $scratch/window_margin.txt"
  failed=1
fi

# A measurement session without its parasitics
BUDGET_LEVEL=bank BUDGET_MODE=func BUDGET_BANK_NETLIST="$func_sdc" BUDGET_SPEF="$scratch/no_such.spef" \
  BUDGET_SDC="$func_sdc" BUDGET_LIBRARIES="$func_sdc" BUDGET_OUT="$scratch/session.txt" \
  sta -threads 1 -no_init -no_splash -exit scripts/bank_budgets.tcl > "$scratch/session.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "bank budgets: FAIL, cannot read $scratch/no_such.spef" "$scratch/session.log" \
    && [ ! -e "$scratch/session.txt" ]; then
  echo "bank budgets bad: session_no_spef fails as it must: $(grep -m 1 FAIL "$scratch/session.log")"
else
  echo "bank budgets bad: FAIL, session_no_spef: exit status $status, see $scratch/session.log"
  failed=1
fi

# A page template without one of its parts
grep -v '^@HOLD_MARGIN@$' doc/budgets.rst.in > "$scratch/template.rst.in"
python3 scripts/budgets_doc.py "$scratch/good.json" --template "$scratch/template.rst.in" --out "$scratch/page.rst" \
  --slice-out none --bank-out none --flat-spef "$func_sdc" > "$scratch/page.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "holds the line @HOLD_MARGIN@ 0 times" "$scratch/page.log" && [ ! -e "$scratch/page.rst" ]; then
  echo "bank budgets bad: template_part_missing fails as it must: $(cat "$scratch/page.log")"
else
  echo "bank budgets bad: FAIL, template_part_missing: exit status $status, see $scratch/page.log"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "bank budgets bad: FAIL, a bad input was not caught"
  exit 1
fi
echo "bank budgets bad: pass, every bad input failed with its own message"
