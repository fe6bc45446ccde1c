#!/usr/bin/env bash
# Bad views for the hand-off read-back: each case copies the hand-off folder with one view spoilt, runs
# the part of the read-back that reads that view, and passes only if the read-back fails with the
# expected line. The good views stay untouched; the copies link to them.
set -uo pipefail

out=${HANDOFF_OUT:-build/handoff}
scratch=${HANDOFF_SCRATCH:-build/handoff_scratch/bad}
rm -rf "$scratch"
mkdir -p "$scratch"
if [ ! -s "$out/pb_bank.lef" ] || [ ! -s "$out/pb_bank_slow.lib" ]; then
  echo "handoff bad views: FAIL, no hand-off views in $out"
  exit 1
fi

# A folder that links every view but the one spoilt
folder() {
  local case=$1 name
  mkdir -p "$scratch/$case/views"
  for name in "$out"/*; do
    ln -s "$(realpath "$name")" "$scratch/$case/views/$(basename "$name")"
  done
  echo "$scratch/$case/views"
}

passed=0
failed=0
# case, expected line, check settings
expect() {
  local case=$1 line=$2
  shift 2
  env HANDOFF_OUT="$scratch/$case/views" HANDOFF_SCRATCH="$scratch/$case/check" "$@" scripts/handoff_check.sh \
    > "$scratch/$case/check.log" 2>&1
  local status=$?
  # The expected line may stand in the read-back's output or in the log of the part that failed
  local found
  found=$(grep -r -h -m 1 -- "$line" "$scratch/$case/check.log" "$scratch/$case/check" | head -n 1)
  if [ $status -ne 0 ] && [ -n "$found" ]; then
    passed=$((passed + 1))
    echo "handoff bad views: pass, $case fails the read-back with: $found"
  else
    failed=$((failed + 1))
    echo "handoff bad views: FAIL, $case: read-back exit status $status, no line '$line' in $scratch/$case/check.log or $scratch/$case/check/"
  fi
}

# The bank abstract cut off inside its pins, with a line of garbage
views=$(folder lef_corrupt)
rm "$views/pb_bank.lef"
lines=$(wc -l < "$out/pb_bank.lef")
{ head -n $((lines * 2 / 5)) "$out/pb_bank.lef"; echo "    RECT 1.0 2.0 ; garbage"; } > "$views/pb_bank.lef"
expect lef_corrupt "lef check: FAIL" HANDOFF_CHECK_PARTS=lef HANDOFF_CHECK_LEVELS=pb_bank

# The bank's slow timing view cut off at half its length
views=$(folder lib_truncated)
rm "$views/pb_bank_slow.lib"
head -c $(( $(stat -c %s "$out/pb_bank_slow.lib") / 2 )) "$out/pb_bank_slow.lib" > "$views/pb_bank_slow.lib"
expect lib_truncated "port timing: FAIL" HANDOFF_CHECK_PARTS=timing HANDOFF_CHECK_LEVELS=pb_bank \
  HANDOFF_CHECK_CORNERS=slow

# The bank's slow timing view with the setup arc of one read data input 10 ps shorter: optimistic
views=$(folder lib_arc_shifted)
rm "$views/pb_bank_slow.lib"
python3 - "$out/pb_bank_slow.lib" "$views/pb_bank_slow.lib" 'dn_in_rd_data[3]' -10 <<'EOF'
import re, sys
source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = text.index(f'pin("{pin}")')
arc = text.index("timing_type : setup_rising;", start)
end = text.index("}\n      }", arc)
def shifted(match):
    return '"' + ",".join(f"{float(value) + shift:g}" for value in match.group(1).split(",")) + '"'
body = re.sub(r'"([-0-9.eE,]+)"', shifted, text[arc:end])
if body == text[arc:end]:
    sys.exit(f"no setup arc values found for {pin}")
open(target, "w").write(text[:arc] + body + text[end:])
EOF
expect lib_arc_shifted "dn_in_rd_data\[3\] setup slack: view .* optimistic" HANDOFF_CHECK_PARTS=timing \
  HANDOFF_CHECK_LEVELS=pb_bank HANDOFF_CHECK_CORNERS=slow

# A view missing from the folder
views=$(folder spef_missing)
rm "$views/pb_bank_typical.spef"
expect spef_missing "pb_bank_typical.spef is listed but missing" HANDOFF_CHECK_PARTS=manifest

echo "handoff bad views: $passed passed, $failed failed"
[ $failed -eq 0 ]
