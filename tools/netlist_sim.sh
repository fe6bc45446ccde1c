#!/usr/bin/env bash
# Netlist simulations in poppy

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
poppy=${POPPY:-poppy}
threads=${POPPY_THREADS:-4}
cells=${NETSIM_CELLS:?NETSIM_CELLS names the cell models}
bank_netlist=${BANK_NETLIST:-}
slice_netlist=${SLICE_NETLIST:-}
macros="$root/tb/macros/fakeram_256x128.v $root/tb/macros/fakeram_256x64.v $root/tb/macros/fakeregfile_128x64.v"
model_args="--cells $cells"
for macro in $macros; do
  model_args="$model_args --cells $macro"
done

# Check that every input exists
need() {
  local path
  for path in "$@"; do
    if [ -z "$path" ] || [ ! -s "$path" ]; then
      echo "missing input: '${path}'"
      return 1
    fi
  done
}

# List the netlists of a level, the slice with its bank
level_netlists() {
  if [ "$1" = bank ]; then
    echo "${bank_netlist:-no-bank-netlist}"
  else
    echo "${slice_netlist:-no-slice-netlist} ${bank_netlist:-no-bank-netlist}"
  fi
}

# Write a file list for the simulator
file_list() {
  local list=$1 path
  shift
  : > "$list"
  for path in "$cells" $macros "$@"; do
    echo "$path" >> "$list"
  done
}

# Trace the chains of one level, then shift every chain in three clock cases
run_scan() {
  local level=$1 out=$2 chains=8 status=0 netlists cycles name skew
  shift 2
  netlists="$*"
  [ "$level" = slice ] && chains=16
  mkdir -p "$out"
  need $netlists "$cells" || return 1
  rm -f "$out/chains.json" "$out"/*.stream

  echo "scan $level: tracing $chains chains in $netlists"
  python3 "$root/scripts/scan_chains.py" trace --top "pb_$level" --chains $chains $model_args \
    --out "$out/chains.json" $netlists | tee "$out/trace.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
  if [ ! -s "$out/chains.json" ]; then
    echo "scan $level: FAIL, no chain table"
    return 1
  fi
  cycles=$(python3 -c 'import json, sys; t = json.load(open(sys.argv[1]))["chains"]; print(max([c["flops"] for c in t], default=0) + 200)' "$out/chains.json")
  file_list "$out/files.f" $netlists "$root/tb/netlist/pb_scan_shift.sv" "$root/tb/netlist/pb_netlist_scan_tb.sv"

  for case in aligned:0 late:300 early:-300; do
    name=${case%%:*}
    skew=${case#*:}
    echo "scan $level: cfg_clk $name ($skew ps), $cycles cycles, log $out/$name.log"
    if ! "$poppy" sim --threads $threads -f "$out/files.f" --top "pb_${level}_scan_tb" -nospecify +cycles=$cycles +cfg_skew_ps=$skew \
        +stream="$out/$name.stream" > "$out/$name.log" 2>&1; then
      echo "scan $level: FAIL, the simulation of case $name ended in error (see its log)"
      status=1
      continue
    fi
    grep "^scan shift:" "$out/$name.log"
    python3 "$root/scripts/scan_check.py" --chains $chains --case "$name" "$out/chains.json" "$out/$name.stream" \
      | tee "$out/$name.check"
    [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
  done
  if [ $status -eq 0 ]; then
    echo "scan $level: PASS"
  else
    echo "scan $level: FAIL"
  fi
  return $status
}

# Reset one level from all-unknown state, where +hold=core or +hold=ring leaves one reset off
run_reset() {
  local level=$1 out=$2 hold=$3 netlists
  netlists=$(level_netlists "$level")
  mkdir -p "$out"
  need $netlists "$cells" || return 1
  file_list "$out/files.f" $netlists "$root/tb/netlist/pb_netlist_reset_tb.sv"
  echo "reset $level: simulating from all-unknown state, log $out/reset.log"
  "$poppy" sim --threads $threads -f "$out/files.f" --top "pb_${level}_reset_tb" -nospecify +hold=$hold > "$out/reset.log" 2>&1
  local code=$?
  grep "^reset check:" "$out/reset.log"
  if [ $code -ne 0 ] || ! grep -q "^reset check: PASS" "$out/reset.log"; then
    echo "reset $level: FAIL"
    return 1
  fi
  echo "reset $level: PASS"
}

# Time the uncontended reads of the flat slice in the testbench, with a monitor at the ports
run_latency() {
  local out=$1 netlists
  netlists=$(level_netlists slice)
  mkdir -p "$out"
  need $netlists "$cells" || return 1
  file_list "$out/files.f" $netlists "$root/model/pb_model_pkg.sv" "$root/tb/pb_bench_pkg.sv" \
    "$root/tb/pb_slice_checker.sv" "$root/tb/pb_slice_tb.sv" "$root/tb/netlist/pb_latency_monitor.sv"
  echo "latency: testbench run latency on $netlists, log $out/latency.log"
  "$poppy" sim --threads $threads -f "$out/files.f" --top pb_slice_tb -nospecify +test=latency > "$out/latency.log" 2>&1
  local code=$?
  grep -E "^(cycle|latency|BENCH|ERROR)" "$out/latency.log" | grep -v "^cycle [0-9]*: bank"
  python3 "$root/scripts/latency_check.py" "$out/latency.log"
  local check=$?
  if [ $code -ne 0 ]; then
    echo "latency: FAIL, the simulation ended in error (exit $code)"
    return 1
  fi
  return $check
}

# Run a check on a bad input and expect it to fail with a given line
expect_failure() {
  local name=$1 pattern=$2 log=$3
  shift 3
  echo "fault case $name"
  if "$@" > "$log" 2>&1; then
    echo "fault case $name: FAIL, the check passed on a bad input (log $log)"
    return 1
  fi
  if ! grep -qE "$pattern" "$log"; then
    echo "fault case $name: FAIL, the check failed without the expected line '$pattern' (log $log)"
    return 1
  fi
  grep -E "FAIL|ERROR" "$log" | head -8 | sed 's/^/  /'
  echo "fault case $name: failed as expected"
}

# Run each check on its bad inputs
run_faults() {
  local out=$1 status=0
  mkdir -p "$out"
  need "$bank_netlist" "$slice_netlist" "$cells" || return 1

  # Bypass the bank's first lock-up latch at a change of clock, which must fail when cfg_clk is late
  python3 "$root/scripts/scan_chains.py" trace --top pb_bank --chains 8 $model_args --out "$out/bank_chains.json" \
    "$bank_netlist" > "$out/bank_trace.log" || { echo "faults: the bank's chains do not trace"; return 1; }
  python3 "$root/scripts/scan_chains.py" fault --kind bypass --chain 0 --chain-table "$out/bank_chains.json" \
    --module pb_bank --out "$out/bank_bypass.v" "$bank_netlist" || return 1
  expect_failure latch_bypassed "^late chain 0: FAIL" "$out/latch_bypassed.log" \
    run_scan bank "$out/latch_bypassed" "$out/bank_bypass.v" || status=1

  # Bypass the bank's lock-up latch before its scan output in the flat slice. This must fail when cfg_clk is
  # early, because the next bank's first clk flop then takes the new value of the last cfg_clk flop.
  python3 "$root/scripts/scan_chains.py" trace --top pb_slice --chains 16 $model_args --out "$out/slice_chains.json" \
    "$slice_netlist" "$bank_netlist" > "$out/slice_trace.log"
  python3 "$root/scripts/scan_chains.py" fault --kind bypass --chain 0 --chain-table "$out/slice_chains.json" \
    --module pb_bank --path u_bank_0/ --latch-clock cfg_clk --out "$out/bank_output_bypass.v" "$bank_netlist" || return 1
  expect_failure output_latch_bypassed "^early chain 0: FAIL" "$out/output_latch_bypassed.log" \
    run_scan slice "$out/output_latch_bypassed" "$slice_netlist" "$out/bank_output_bypass.v" || status=1

  # Cut one chain of the bank in the middle
  python3 "$root/scripts/scan_chains.py" fault --kind cut --chain 5 --chain-table "$out/bank_chains.json" \
    --module pb_bank --out "$out/bank_cut.v" "$bank_netlist" || return 1
  expect_failure chain_cut "^chain 5: FAIL, cannot trace" "$out/chain_cut.log" \
    run_scan bank "$out/chain_cut" "$out/bank_cut.v" || status=1

  # Leave the core reset of the slice and of the bank off
  expect_failure slice_core_reset_off "is unknown" "$out/slice_core_reset_off.log" \
    run_reset slice "$out/slice_core_reset_off" core || status=1
  expect_failure bank_core_reset_off "is unknown" "$out/bank_core_reset_off.log" \
    run_reset bank "$out/bank_core_reset_off" core || status=1

  # Swap the row straps of banks 2 and 3, so that each serves the other's reads a cycle early or late. The
  # read schedule of the top still raises rd_valid after 14 cycles, and the testbench sees the wrong data.
  python3 "$root/scripts/scan_chains.py" fault --kind tie --module pb_slice --instance u_bank_2 --pin bank_row \
    --value 11 --out "$out/slice_strap_2.v" "$slice_netlist" || return 1
  python3 "$root/scripts/scan_chains.py" fault --kind tie --module pb_slice --instance u_bank_3 --pin bank_row \
    --value 10 --out "$out/slice_strap.v" "$out/slice_strap_2.v" || return 1
  expect_failure bank_rows_swapped "^testbench: FAIL" "$out/bank_rows_swapped.log" \
    env SLICE_NETLIST="$out/slice_strap.v" "$root/tools/netlist_sim.sh" latency "$out/bank_rows_swapped" || status=1

  if [ $status -eq 0 ]; then
    echo "faults: PASS, every bad input failed as expected"
  else
    echo "faults: FAIL"
  fi
  return $status
}

command=${1:-}
case "$command" in
  scan) run_scan "$2" "$3" $(level_netlists "$2") ;;
  reset) run_reset "$2" "$3" "${4:-none}" ;;
  latency) run_latency "$2" ;;
  faults) run_faults "$2" ;;
  *) echo "usage: $0 scan|reset LEVEL OUT | latency OUT | faults OUT"; exit 2 ;;
esac
