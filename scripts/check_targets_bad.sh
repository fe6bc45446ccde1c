#!/usr/bin/env bash
# Target check on bad inputs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${TARGETS_SCRATCH:-$root/build/targets/faults}
good_log=${TARGETS_GOOD:-$root/build/targets/targets.txt}
# The fault cases judge every target on its own, without the pending list
arguments=()
pending=""
while [ $# -gt 0 ]; do
  if [ "$1" = "--pending" ]; then
    pending=$2
    shift 2
  else
    arguments+=("$1")
    shift
  fi
done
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

# Expect one target to fail with a given message, where the good run passes it, after one option
# of the good run is replaced. With MEASURED_ONLY=1 the good run need only have measured the target,
# for cases whose message says that the bad input left it unmeasured.
expect_failure() {
  local name=$1 target=$2 message=$3 name_of_option=$4 value=$5
  local log=$scratch/$name.log changed=() index
  echo "case: $name"
  if [ "${MEASURED_ONLY:-0}" = 1 ]; then
    if ! grep -E "^targets: (PASS|OPEN|FAIL) " "$good_log" | grep -F "$target: " | grep -qvF "not measured"; then
      fail "$name: the good run did not measure '$target', see $good_log"
      return
    fi
  elif ! grep -qF "targets: PASS $target: " "$good_log" && ! grep -qF "targets: OPEN $target: " "$good_log"; then
    fail "$name: the good run neither passes '$target' nor lists it as open, see $good_log"
    return
  fi
  for ((index = 0; index < ${#arguments[@]}; index++)); do
    changed+=("${arguments[index]}")
    if [ "${arguments[index]}" = "$name_of_option" ]; then
      changed+=("$value")
      index=$((index + 1))
    fi
  done
  python3 "$root/scripts/check_targets.py" "${changed[@]}" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -F "targets: FAIL $target: " "$log")
  if [ $status -eq 0 ]; then
    fail "$name: the check exited 0, see $log"
  elif ! grep -qF -- "$message" <<< "$line"; then
    fail "$name: no '$message' in the result of '$target', see $log"
  else
    echo "$line"
    echo "pass: $name, exit $status"
    passed=$((passed + 1))
  fi
}

# Give a limit of the check, by its name in the script
limit() {
  awk -v name="$1" '$1 == name && $2 == "=" { print $3 }' "$root/scripts/check_targets.py"
}

# Copy the clock reports of a folder, with the slice's at the slow corner passed through awk and the
# arguments given
edit_clock() {
  local from=$1 to=$2 report
  shift 2
  mkdir -p "$to"
  rm -f "$to"/*.txt
  for report in {pb_bank,pb_slice,flat}_{slow,fast}.txt; do
    [ -r "$from/$report" ] && cp "$from/$report" "$to/"
  done
  awk "$@" "$from/pb_slice_slow.txt" > "$to/pb_slice_slow.txt"
}

# Copy the clock reports of a folder, with one report passed through awk and the arguments given
edit_report() {
  local from=$1 to=$2 edited=$3 report
  shift 3
  mkdir -p "$to"
  rm -f "$to"/*.txt
  for report in {pb_bank,pb_slice,flat}_{slow,fast}.txt; do
    [ -r "$from/$report" ] && cp "$from/$report" "$to/"
  done
  awk "$@" "$from/$edited" > "$to/$edited"
}

# Give every logic cell of a layout its SLVT twin
to_slvt() {
  awk '
    $1 == "COMPONENTS" { inside = 1 }
    $1 == "END" && $2 == "COMPONENTS" { inside = 0 }
    inside && $1 == "-" && $3 !~ /^(TAPCELL|FILLER|DECAP)/ { sub(/_(R|L)$/, "_SL", $3) }
    { print }
  ' "$1" > "$2"
}

if [ ! -r "$good_log" ] || [ ${#arguments[@]} -eq 0 ]; then
  fail "no good run in $good_log, or no arguments of the check"
else
  # Copy the uneven log, since the check refuses a log older than the slice layout
  cp "$root/tests/cases/targets_latency_uneven.log" "$scratch/uneven_run.log"
  expect_failure latency_uneven "read latency, flat netlist" "latencies differ (14 to 15 cycles)" \
    --latency-log "$scratch/uneven_run.log"

  expect_failure latency_missing "read latency, flat netlist" "not measured, no simulation log" \
    --latency-log "$scratch/no_such_run/latency.log"

  # The bank's arrivals on parasitics with one slow leaf clock net, which make targets-clock-fault writes
  if [ -r "$scratch/clock/pb_bank_slow.txt" ]; then
    expect_failure bank_clock_net "clk port registers, pb_bank, slow" "ps off a mean" --clock-dir "$scratch/clock"
  else
    fail "bank_clock_net: no arrivals in $scratch/clock, see make targets-clock-fault"
  fi

  # The top's mean arrival at its port registers moved past the limit, and left out of the report
  clock_dir=$(option --clock-dir)
  top_limit=$(limit TOP_PORT_MAX_PS)
  if [ -r "$clock_dir/pb_slice_slow.txt" ] && [ -n "$top_limit" ]; then
    edit_clock "$clock_dir" "$scratch/top_late" -v limit="$top_limit" \
      '$1 == "clk" && $2 == "port_registers_mean" { $5 = sprintf("%.2f", $5 + limit) } { print }'
    expect_failure top_late "clk port registers, pb_slice, slow, mean" "ps mean of" \
      --clock-dir "$scratch/top_late"
    edit_clock "$clock_dir" "$scratch/top_no_mean" '$2 != "port_registers_mean" { print }'
    expect_failure top_no_mean "clk port registers, pb_slice, slow, mean" "not measured, no port register means" \
      --clock-dir "$scratch/top_no_mean"
  else
    fail "top_late: no slice arrivals in '$clock_dir', or no TOP_PORT_MAX_PS in check_targets.py"
  fi

  # The bank's insertion behind one pin made later by the skew limit, and the insertions left out
  skew_floor=$(limit SKEW_FLOOR_PS)
  if [ -r "$clock_dir/pb_bank_slow.txt" ] && [ -n "$skew_floor" ]; then
    edit_report "$clock_dir" "$scratch/bank_pin_late" pb_bank_slow.txt -v limit="$skew_floor" \
      '$1 == "clk" && $2 == "insertion" && !done { $6 = sprintf("%.2f", $6 + 2 * limit); done = 1 } { print }'
    expect_failure bank_pin_late "clk top to bank registers, slow, pin and insertion" "ps (8 banks: pins at" \
      --clock-dir "$scratch/bank_pin_late"
    edit_report "$clock_dir" "$scratch/bank_no_insertion" pb_bank_slow.txt '$2 != "insertion" { print }'
    expect_failure bank_no_insertion "clk top to bank registers, slow, pin and insertion" \
      "not measured, no bank insertion with the edge of u_bank_0" --clock-dir "$scratch/bank_no_insertion"
  else
    fail "bank_pin_late: no bank arrivals in '$clock_dir', or no SKEW_FLOOR_PS in check_targets.py"
  fi

  # The bank's slow view insertion missing, unreadable, and with its port registers moved past the limit
  insertion=$(option --bank-insertion)
  bank_limit=$(limit BANK_PORT_INSERTION_MAX_PS)
  expect_failure insertion_missing "clk port registers, pb_bank, slow view, behind the pin" "not measured" \
    --bank-insertion "$scratch/no_such_view/pb_bank_slow.insertion"
  if [ -r "$insertion" ] && [ -n "$bank_limit" ]; then
    awk '$1 == "clk" { $2 = $2 "ps" } { print }' "$insertion" > "$scratch/insertion_units.insertion"
    expect_failure insertion_units "clk port registers, pb_bank, slow view, behind the pin" "not measured, " \
      --bank-insertion "$scratch/insertion_units.insertion"
    awk -v limit="$bank_limit" '$1 == "clk" { $2 = sprintf("%.1f", $2 + limit) } { print }' "$insertion" \
      > "$scratch/insertion_late.insertion"
    expect_failure insertion_late "clk port registers, pb_bank, slow view, behind the pin" "ps mean of" \
      --bank-insertion "$scratch/insertion_late.insertion"
  else
    fail "insertion_late: no insertion file '$insertion', or no BANK_PORT_INSERTION_MAX_PS in check_targets.py"
  fi

  # The slice's sign-off report missing, and one whose power counts the top alone
  slice_report=$(option --slice-report)
  MEASURED_ONLY=1 expect_failure power_missing "power, pb_slice, at sign-off" "not measured, " \
    --slice-report "$scratch/no_such_run/report.json"
  if [ -r "$slice_report" ]; then
    python3 - "$slice_report" "$scratch/power_top_only.json" <<'PYTHON'
import json
import sys

with open(sys.argv[1]) as handle:
    report = json.load(handle)
power = report["checks"]["power"]
power["notes"] = [note for note in power.get("notes", []) if not note.startswith("each pb_bank counts with")]
with open(sys.argv[2], "w") as handle:
    json.dump(report, handle)
PYTHON
    MEASURED_ONLY=1 expect_failure power_top_only "power, pb_slice, at sign-off" "counts no bank power" \
      --slice-report "$scratch/power_top_only.json"
  else
    fail "power_top_only: no slice report '$slice_report'"
  fi

  bank_def=$(option --bank-def)
  if [ -r "$bank_def" ]; then
    to_slvt "$bank_def" "$scratch/bank_slvt.def"
    expect_failure bank_slvt "SLVT share, bank" "100.0%" --bank-def "$scratch/bank_slvt.def"
  else
    fail "bank_slvt: no bank layout '$bank_def'"
  fi
fi

# A pending row whose target passes must fail, as sign-off's own rows do
echo "case: pending_passing"
printf 'targets-slvt-share-bank  a target that passes\n' > "$scratch/pending_passing"
python3 "$root/scripts/check_targets.py" "${arguments[@]}" --pending "$scratch/pending_passing" \
  > "$scratch/pending_passing.log" 2>&1
status=$?
line=$(grep -F "targets: FAIL pending row targets-slvt-share-bank: " "$scratch/pending_passing.log")
if ! grep -qF "targets: PASS SLVT share, bank: " "$good_log"; then
  fail "pending_passing: the good run does not pass 'SLVT share, bank', see $good_log"
elif [ $status -eq 0 ] || ! grep -qF "passes, so the row must go" <<< "$line"; then
  fail "pending_passing: the check did not fail on the row, see $scratch/pending_passing.log"
else
  echo "$line"
  echo "pass: pending_passing, exit $status"
  passed=$((passed + 1))
fi

# A pending row that keeps a target open must give a best figure, and the target must measure no worse.
# Each case gives the check one input that makes its target fail whatever the good run measured.
pending_case() {
  local name=$1 key=$2 row=$3 message=$4 name_of_option=$5 value=$6
  echo "case: $name"
  if [ ! -r "$value" ]; then
    fail "$name: no input '$value'"
    return
  fi
  printf '%s  %s\n' "$key" "$row" > "$scratch/$name"
  local changed=() index
  for ((index = 0; index < ${#arguments[@]}; index++)); do
    changed+=("${arguments[index]}")
    if [ "${arguments[index]}" = "$name_of_option" ]; then
      changed+=("$value")
      index=$((index + 1))
    fi
  done
  python3 "$root/scripts/check_targets.py" "${changed[@]}" --pending "$scratch/$name" > "$scratch/$name.log" 2>&1
  local status=$? line
  line=$(grep -F "targets: FAIL pending row $key: " "$scratch/$name.log")
  if [ $status -eq 0 ] || ! grep -qF -- "$message" <<< "$line"; then
    fail "$name: the check did not fail on the row with '$message', see $scratch/$name.log"
  else
    echo "$line"
    echo "pass: $name, exit $status"
    passed=$((passed + 1))
  fi
}
# The bank view made later by the limit
insertion_key=targets-clk-port-registers-pb-bank-slow-view-behind-the-pin
pending_case pending_worse $insertion_key "own script; best 160.0 ps: a listed figure that the late view is worse than" \
  "is worse than the listed best 160.0 ps" --bank-insertion "$scratch/insertion_late.insertion"
pending_case pending_no_best $insertion_key "own script; a row that names no figure" "the row gives no best figure" \
  --bank-insertion "$scratch/insertion_late.insertion"

# The slice's power at sign-off set 1 mW above a row's best figure, itself 1 mW above the limit
power_key=targets-power-pb-slice-at-sign-off
power_limit=$(limit SLICE_POWER_MAX_MW)
if [ -n "$power_limit" ] && [ -r "$(option --slice-report)" ]; then
  power_best=$(awk -v limit="$power_limit" 'BEGIN { printf "%.2f", limit + 1 }')
  python3 - "$(option --slice-report)" "$scratch/power_worse.json" "$power_best" <<'PYTHON'
import json
import sys

with open(sys.argv[1]) as handle:
    report = json.load(handle)
report["checks"]["power"]["figures"]["power_mw"]["value"] = float(sys.argv[3]) + 1.0
with open(sys.argv[2], "w") as handle:
    json.dump(report, handle)
PYTHON
  pending_case pending_power_worse $power_key "judged from the slice's sign-off; best $power_best mW: a figure that the raised power is worse than" \
    "is worse than the listed best $power_best mW" --slice-report "$scratch/power_worse.json"
else
  fail "pending_power_worse: no SLICE_POWER_MAX_MW in check_targets.py, or no slice report '$(option --slice-report)'"
fi

echo "bad inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
