#!/usr/bin/env bash
# Read-back of the hand-off views: the manifest, each abstract placed by the router in an empty die,
# each GDS, each SDC, the flat SPEF, and the port timing of each level's netlist with its SPEF against
# its timing view at each corner. Every part runs past a failure of another, and any failure fails.
set -uo pipefail

out=${HANDOFF_OUT:-build/handoff}
scratch=${HANDOFF_SCRATCH:-build/handoff_scratch/check}
levels=${HANDOFF_CHECK_LEVELS:-pb_bank pb_slice}
corners=${HANDOFF_CHECK_CORNERS:-slow typical fast}
parts=${HANDOFF_CHECK_PARTS:-manifest lef gds sdc timing flat}
jobs=${HANDOFF_CHECK_JOBS:-4}
# The view may be this much optimistic or pessimistic against the netlist, ps (see the integration
# notes). The pessimistic bound is the most that the router, which writes the views, takes off a
# falling edge's early arrival at one cell with tied inputs where the open timer does not (22.5 ps,
# Timer agreement), rounded up.
optimistic=${HANDOFF_OPTIMISTIC:-2}
pessimistic=${HANDOFF_PESSIMISTIC:-25}
declare -A code=([slow]=SS [typical]=TT [fast]=FF)
lefs=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef

rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0
verdict() {
  # name, log, status
  if [ "$3" -eq 0 ]; then
    passed=$((passed + 1))
    echo "handoff check: pass, $1"
  else
    failed=$((failed + 1))
    echo "handoff check: FAIL, $1, log $2"
    grep -h "FAIL" "$2" | head -n 8 | sed 's/^/  /'
  fi
}
has() { [[ " $parts " == *" $1 "* ]]; }
began=$(date +%s)

# Every expected view listed with its digest, and nothing else in the folder
if has manifest; then
  expect=()
  for level in $levels; do
    expect+=("$level.gds" "$level.lef" "$level.v" "${level}_func.sdc" "${level}_shift.sdc")
    for corner in $corners; do
      expect+=("${level}_$corner.lib" "${level}_$corner.spef" "${level}_$corner.insertion")
      [ "$level" = pb_slice ] && expect+=("pb_slice_flat_$corner.spef")
    done
  done
  python3 scripts/handoff_manifest.py check --folder "$out" --expect "${expect[@]}" > "$scratch/manifest.log" 2>&1
  verdict "manifest of $out" "$scratch/manifest.log" $?
fi

# Port bits of each level from its netlist, for the abstract's pin count and the timing view's wrapper
declare -A bits
for level in $levels; do
  if python3 scripts/handoff_wrapper.py --netlist "$out/$level.v" --module "$level" \
      --out "$scratch/${level}_view.v" > "$scratch/${level}_wrapper.log" 2>&1; then
    bits[$level]=$(sed -n 's/.* \([0-9]*\) bits.*/\1/p' "$scratch/${level}_wrapper.log")
  else
    verdict "$level netlist ports" "$scratch/${level}_wrapper.log" 1
    bits[$level]=unknown
  fi
done

# The router reads each abstract and places it in an empty die
if has lef; then
  for level in $levels; do
    mkdir -p "$scratch/lef_$level"
    LEF_VIEW=$out/$level.lef LEF_MACRO=$level LEF_TECH=$lefs/asap7_tech_1x_201209.lef \
      LEF_CELLS="$lefs/asap7sc7p5t_28_R_1x_220121a.lef" LEF_PINS=${bits[$level]} LEF_SCRATCH=$scratch/lef_$level \
      openroad -exit -no_init -threads 1 scripts/handoff_lef_check.tcl > "$scratch/lef_$level.log" 2>&1
    status=$?
    grep -q "^lef check: pass" "$scratch/lef_$level.log" || status=1
    verdict "$level abstract read and placed by the router" "$scratch/lef_$level.log" $status
  done
fi

# Each GDS against its abstract, the slice's with the banks merged in
if has gds; then
  for level in $levels; do
    blocks=()
    if [ "$level" = pb_slice ]; then
      count=$(grep -c '^ *pb_bank [A-Za-z_0-9]* ' "$out/pb_slice.v")
      blocks=(--block pb_bank "$out/pb_bank.lef" "$count")
    fi
    "${PYTHON_EXE:-python3}" scripts/handoff_gds_check.py --gds "$out/$level.gds" --top "$level" --lef "$out/$level.lef" \
      "${blocks[@]}" > "$scratch/gds_$level.log" 2>&1
    verdict "$level GDS read against its abstract" "$scratch/gds_$level.log" $?
  done
fi

# The timer sessions, each on one thread, up to $jobs at a time
sessions=()
session() {
  sessions+=("$1")
}
sta_run() {
  sta -threads 1 -no_init -no_splash -exit "$@"
}
for level in $levels; do
  for corner in $corners; do
    libraries="$(scripts/handoff_libraries.sh "${code[$corner]}" | tr '\n' ' ')"
    block=""
    [ "$level" = pb_slice ] && block="$out/pb_bank_$corner.lib"
    if has timing; then
      session "timing_netlist_${level}_$corner	PORT_LEVEL=$level PORT_CORNER=$corner PORT_SDC=constraints/${level}_func.sdc \
PORT_LIBRARIES='$libraries $block' PORT_SIDE=netlist PORT_NETLISTS=$out/$level.v PORT_SPEF=$out/${level}_$corner.spef \
PORT_REPORT=$scratch/${level}_${corner}_netlist.tsv"
      session "timing_view_${level}_$corner	PORT_LEVEL=$level PORT_CORNER=$corner PORT_SDC=constraints/${level}_func.sdc \
PORT_LIBRARIES='$libraries $out/${level}_$corner.lib' PORT_SIDE=view PORT_WRAPPER=$scratch/${level}_view.v \
PORT_REPORT=$scratch/${level}_${corner}_view.tsv"
    fi
    if has flat && [ "$level" = pb_slice ]; then
      session "flat_$corner	PORT_LEVEL=pb_slice PORT_CORNER=$corner PORT_SDC=constraints/pb_slice_func.sdc \
PORT_LIBRARIES='$libraries' PORT_SIDE=netlist PORT_NETLISTS='$out/pb_bank.v $out/pb_slice.v' \
PORT_SPEF=$out/pb_slice_flat_$corner.spef PORT_REPORT=$scratch/pb_slice_${corner}_flat.tsv"
    fi
  done
  if has sdc; then
    for mode in func shift; do
      libraries="$(scripts/handoff_libraries.sh SS | tr '\n' ' ')"
      [ "$level" = pb_slice ] && libraries="$libraries $out/pb_bank_slow.lib"
      session "sdc_${level}_$mode	SDC_CHECK=$out/${level}_$mode.sdc SDC_LEVEL=$level SDC_LIBRARIES='$libraries' \
SDC_NETLISTS=$out/$level.v SDC_SPEF=$out/${level}_slow.spef"
    done
  fi
done
run_session() {
  local name=${1%%	*} settings=${1#*	} script=scripts/handoff_port_timing.tcl
  [[ $name == sdc_* ]] && script=scripts/handoff_sdc_check.tcl
  local begun
  begun=$(date +%s)
  eval "env $settings sta -threads 1 -no_init -no_splash -exit $script" > "$scratch/$name.log" 2>&1
  local status=$?
  echo "$status $(( $(date +%s) - begun ))" > "$scratch/$name.status"
}
running=0
for entry in "${sessions[@]}"; do
  run_session "$entry" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
for entry in "${sessions[@]}"; do
  name=${entry%%	*}
  read -r status seconds < "$scratch/$name.status" 2>/dev/null || { status=1; seconds=0; }
  case $name in
    timing_*) ;;
    flat_*) verdict "flat SPEF $name read with both netlists, every loaded driver annotated ($seconds s)" \
      "$scratch/$name.log" "$status" ;;
    sdc_*) verdict "${name#sdc_} SDC read by the timer ($seconds s)" "$scratch/$name.log" "$status" ;;
  esac
done

# Each level's timing view against its netlist and SPEF, port by port
if has timing; then
  for level in $levels; do
    for corner in $corners; do
      log=$scratch/compare_${level}_$corner.log
      status=0
      for side in netlist view; do
        read -r side_status seconds < "$scratch/timing_${side}_${level}_$corner.status" 2>/dev/null || side_status=1
        cat "$scratch/timing_${side}_${level}_$corner.log" >> "$log" 2>/dev/null
        [ "$side_status" -eq 0 ] || status=1
      done
      if [ $status -eq 0 ]; then
        python3 scripts/handoff_compare.py --netlist "$scratch/${level}_${corner}_netlist.tsv" \
          --view "$scratch/${level}_${corner}_view.tsv" --label "$level $corner" --optimistic "$optimistic" \
          --pessimistic "$pessimistic" --report "$scratch/${level}_${corner}_ports.tsv" >> "$log" 2>&1 || status=1
      fi
      verdict "$level $corner timing view against its netlist and SPEF, report $scratch/${level}_${corner}_ports.tsv" \
        "$log" $status
    done
  done
fi

echo "handoff check: $passed passed, $failed failed, in $(( $(date +%s) - began )) s"
[ $failed -eq 0 ]
