#!/usr/bin/env bash
# Bus measurement on bad layouts

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${BUS_SCRATCH:-$root/build/bus_plan/cases}
measure=${BUS_MEASURE:?give the measurement command in BUS_MEASURE}
slice_def=${BUS_SLICE_DEF:?give the slice layout in BUS_SLICE_DEF}
bank_def=${BUS_BANK_DEF:?give the bank layout in BUS_BANK_DEF}
mkdir -p "$scratch"
passed=0
failed=0

# Expect the measurement to stop with a given message
expect_failure() {
  local name=$1 message=$2
  shift 2
  local log=$scratch/$name.log
  echo "case: $name"
  $measure "$@" --out "$scratch/$name.json" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "fail: $name: the measurement exited 0, see $log"
    failed=$((failed + 1))
  elif ! grep -qF -- "$message" "$log"; then
    echo "fail: $name: no '$message' in $log"
    failed=$((failed + 1))
  else
    grep "error:" "$log"
    echo "pass: $name, exit $status"
    passed=$((passed + 1))
  fi
}

# Check that the good layouts exist before cutting them
for file in "$slice_def" "$bank_def"; do
  if [ ! -f "$file" ]; then
    echo "fail: layout $file is missing"
    exit 1
  fi
done

# Lose the slice layout
expect_failure missing_slice "is missing" --slice-def "$scratch/none.def" --bank-def "$bank_def"

# Drop every net on the up bus's south pins of the bank
awk '/^NETS /{inside = 1} /^END NETS/{inside = 0}
     inside && /^    - /{keep = ($0 !~ /\( PIN up_in_/)}
     {if (!inside || /^NETS / || keep) print}' "$bank_def" > "$scratch/bank_without_up_bus.def"
expect_failure bank_without_up_bus "has no nets on the 571 ports up_in_*" \
  --slice-def "$slice_def" --bank-def "$scratch/bank_without_up_bus.def"

# Cut the ring's return from column 0 to column 1 in the slice
awk '/^NETS /{inside = 1} /^END NETS/{inside = 0}
     inside && /^    - /{keep = ($0 !~ /\( u_bank_4 cfg_in_/)}
     {if (!inside || /^NETS / || keep) print}' "$slice_def" > "$scratch/slice_without_ring_return.def"
expect_failure slice_without_ring_return "u_bank_4/cfg_in_" \
  --slice-def "$scratch/slice_without_ring_return.def" --bank-def "$bank_def"

echo "bus measurement cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
