#!/usr/bin/env bash
# Hand-off views of both levels from their final databases, into one folder with a manifest. Each step
# logs to the scratch folder and records, for each file it writes, its command, start and length.
set -uo pipefail

LAYPNR=${LAYPNR:-/usr/local/bin/laypnr}
out=${HANDOFF_OUT:-build/handoff}
scratch=${HANDOFF_SCRATCH:-build/handoff_scratch}
bank_db=${HANDOFF_BANK_DB:?HANDOFF_BANK_DB is not set}
slice_db=${HANDOFF_SLICE_DB:?HANDOFF_SLICE_DB is not set}
bank_gds=${HANDOFF_BANK_GDS:-$(dirname "$bank_db")/6_final.gds}
slice_gds=${HANDOFF_SLICE_GDS:-$(dirname "$slice_db")/6_final.gds}
threads=${HANDOFF_THREADS:-4}
run=${HANDOFF_RUN:-tools/handoff.sh}
corners="slow typical fast"
declare -A code=([slow]=SS [typical]=TT [fast]=FF)

records=$scratch/records
logs=$scratch/logs
work=$scratch/work
for input in "$bank_db" "$slice_db" "$bank_gds" "$slice_gds"; do
  if [ ! -s "$input" ]; then
    echo "handoff: FAIL, no final layout $input"
    exit 1
  fi
done
rm -rf "$out" "$records" "$logs" "$work"
mkdir -p "$out" "$records" "$logs" "$work"
echo "handoff: bank from $bank_db, slice from $slice_db, into $out"

# Run one step, a shell command, and record the files it made. A step that fails stops the build.
step() {
  local name=$1 command=$2
  shift 2
  local started seconds begun status
  started=$(date -u +%Y-%m-%dT%H:%M:%SZ)
  begun=$(date +%s)
  bash -o pipefail -c "$command" > "$logs/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - begun ))
  if [ $status -ne 0 ]; then
    echo "handoff: FAIL, step $name, exit status $status after $seconds s, log $logs/$name.log"
    tail -n 5 "$logs/$name.log" | sed 's/^/  /'
    return 1
  fi
  python3 scripts/handoff_manifest.py record --records "$records" --step "$name" --command "$command" \
    --run "$run" --started "$started" --seconds "$seconds" "$@" || return 1
  echo "handoff: step $name, $seconds s"
}

# Run steps side by side, given as name, command and files each on one line split by tabs
side_by_side() {
  local pids=() names=() failed=0 line name command files
  while IFS=$'\t' read -r name command files; do
    [ -n "$name" ] || continue
    # shellcheck disable=SC2086
    step "$name" "$command" $files &
    pids+=($!)
    names+=("$name")
  done
  for i in "${!pids[@]}"; do
    wait "${pids[$i]}" || failed=1
  done
  return $failed
}

cells() {
  scripts/handoff_libraries.sh "$1" | tr '\n' ' '
}

started=$(date +%s)
set -e

# Bank: GDS, abstract, the timing view of each corner with its SPEF and clock insertion, and netlist.
# The views come from the script that the slice's layout takes them from, written in the scratch folder.
step bank_gds "cp $bank_gds $out/pb_bank.gds" "$out/pb_bank.gds"
bank_view="BANK_VIEW_DB=$bank_db BANK_VIEW_SDC=constraints/pb_bank_func.sdc $LAYPNR -exit -threads $threads flow/pb_slice/bank_views.tcl"
step bank_lef "BANK_VIEW=lef BANK_VIEW_OUT=$out/pb_bank.lef $bank_view" "$out/pb_bank.lef"
for corner in $corners; do
  step bank_$corner "BANK_VIEW=$corner BANK_VIEW_OUT=$work/pb_bank_$corner.lib $bank_view && \
cp $work/pb_bank_$corner.lib $work/pb_bank_$corner.spef $work/pb_bank_$corner.insertion $out/" \
    "$out/pb_bank_$corner.lib" "$out/pb_bank_$corner.spef" "$out/pb_bank_$corner.insertion"
done
views="$LAYPNR -exit -threads $threads tools/handoff_views.tcl"
step bank_netlist "HANDOFF_DB=$bank_db HANDOFF_LEVEL=pb_bank HANDOFF_VIEW=netlist HANDOFF_OUT=$out/pb_bank.v $views" \
  "$out/pb_bank.v"

# Slice: GDS with the banks merged, abstract, netlist, and the timing view of each corner timed with
# the bank's view of that corner, with its SPEF and clock insertion
step slice_gds "cp $slice_gds $out/pb_slice.gds" "$out/pb_slice.gds"
slice_view="HANDOFF_DB=$slice_db HANDOFF_LEVEL=pb_slice HANDOFF_SCRATCH=$work"
step slice_lef "$slice_view HANDOFF_VIEW=lef HANDOFF_OUT=$out/pb_slice.lef $views" "$out/pb_slice.lef"
step slice_netlist "$slice_view HANDOFF_VIEW=netlist HANDOFF_OUT=$out/pb_slice.v HANDOFF_BANK_LIB=$out/pb_bank_slow.lib $views" \
  "$out/pb_slice.v"
for corner in $corners; do
  step slice_$corner "$slice_view HANDOFF_VIEW=$corner HANDOFF_OUT=$out/pb_slice_$corner.lib \
HANDOFF_BANK_LIB=$out/pb_bank_$corner.lib HANDOFF_SDC=constraints/pb_slice_func.sdc \
HANDOFF_SPEF=$out/pb_slice_$corner.spef HANDOFF_INSERTION=$out/pb_slice_$corner.insertion $views" \
    "$out/pb_slice_$corner.lib" "$out/pb_slice_$corner.spef" "$out/pb_slice_$corner.insertion"
done

# The slice's SPEF joined at the bank pins with each bank's, one file a corner, and the bank's SDC of
# each mode, all side by side on one thread each
banks=$(sed -n 's/^ *pb_bank \([A-Za-z_0-9]*\) .*/\1/p' "$out/pb_slice.v" | sort | tr '\n' ' ')
if [ -z "$banks" ]; then
  echo "handoff: FAIL, no bank instance in $out/pb_slice.v"
  exit 1
fi
echo "handoff: banks $banks"
sdc() {
  local level=$1 mode=$2 netlists=$3 threads=$4 extra corner
  local command="SDC_LEVEL=$level SDC_MODE=$mode SDC_SOURCE=constraints/${level}_$mode.sdc SDC_NETLISTS='$netlists'"
  for corner in $corners; do
    extra=""
    [ "$level" = pb_slice ] && extra=" $out/pb_bank_$corner.lib"
    command="$command SDC_LIBRARIES_$corner='$(cells "${code[$corner]}")$extra' SDC_SPEF_$corner=$out/${level}_$corner.spef"
  done
  printf '%s\t%s\t%s\n' "${level}_$mode" "$command SDC_OUT=$out/${level}_$mode.sdc sta -threads $threads -no_init -no_splash -exit scripts/handoff_sdc.tcl" \
    "$out/${level}_$mode.sdc"
}
{
  for corner in $corners; do
    printf '%s\t%s\t%s\n' "slice_flat_$corner" "python3 scripts/flat_spef.py --top $out/pb_slice_$corner.spef \
--block $out/pb_bank_$corner.spef --instances $banks --out $out/pb_slice_flat_$corner.spef" "$out/pb_slice_flat_$corner.spef"
  done
  sdc pb_bank func "$out/pb_bank.v" 1
} | side_by_side
{
  sdc pb_bank shift "$out/pb_bank.v" 1
  sdc pb_slice func "$out/pb_slice.v" 1
  sdc pb_slice shift "$out/pb_slice.v" 2
} | side_by_side

# The manifest of every file
python3 scripts/handoff_manifest.py write --folder "$out" --records "$records"
echo "handoff: views built in $(( $(date +%s) - started )) s"
