#!/usr/bin/env bash
# Cell and memory libraries of one corner (SS, TT or FF), the earliest release of each cell family as
# the layout flow takes them
set -euo pipefail
corner=${1:?corner SS, TT or FF}
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
for vt in RVT LVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    first=$(ls "$nldm"/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib* 2>/dev/null | sort | head -n 1)
    if [ -z "$first" ]; then
      echo "libraries: FAIL, no $family $vt library at the $corner corner in $nldm" >&2
      exit 1
    fi
    echo "$first"
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_128x64; do
  echo "$nldm/$macro.lib"
done
