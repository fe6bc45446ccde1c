#!/usr/bin/env bash
# Target check on bad inputs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${TARGETS_SCRATCH:-$root/build/targets/faults}
good_log=${TARGETS_GOOD:-$root/build/targets/targets.txt}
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

# Expect one target to fail with a given message, where the good run passes it, after one option
# of the good run is replaced
expect_failure() {
  local name=$1 target=$2 message=$3 name_of_option=$4 value=$5
  local log=$scratch/$name.log changed=() index
  echo "case: $name"
  if ! grep -qF "targets: PASS $target: " "$good_log"; then
    fail "$name: the good run does not pass '$target', see $good_log"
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

  bank_def=$(option --bank-def)
  if [ -r "$bank_def" ]; then
    to_slvt "$bank_def" "$scratch/bank_slvt.def"
    expect_failure bank_slvt "SLVT share, bank" "100.0%" --bank-def "$scratch/bank_slvt.def"
  else
    fail "bank_slvt: no bank layout '$bank_def'"
  fi
fi

echo "bad inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
