#!/usr/bin/env bash
# Floorplan check on bad layouts

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${CHECK_SCRATCH:-$root/build/checks}
cases=" ${CHECK_CASES:-bank slice} "
openroad=${OPENROAD:-openroad}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
bank_def=${BANK_DEF:-$root/build/pb_bank/placed.def}
bank_routed_def=${BANK_ROUTED_DEF:-$root/build/pb_bank/results/asap7/pb_bank/base/6_final.def}
slice_def=${SLICE_DEF:-$root/build/pb_slice/placed.def}
slice_bank_lef=${SLICE_BANK_LEF:-$root/build/pb_slice/bank/pb_bank.lef}
slice_lefs="$platform/asap7_tech_1x_201209.lef $platform/asap7sc7p5t_28_R_1x_220121a.lef"
slice_lefs="$slice_lefs $platform/asap7sc7p5t_28_L_1x_220121a.lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef $slice_bank_lef"
mkdir -p "$scratch"
passed=0
failed=0

# Run the check on one layout, keeping its output
run_check() {
  local level=$1 def=$2 log=$3 lefs=""
  shift 3
  if [ "$level" = pb_slice ]; then
    lefs=$slice_lefs
  fi
  env CHECK_LEVEL="$level" CHECK_DEF="$def" CHECK_LEFS="$lefs" "$@" \
    "$openroad" -exit -no_init -threads 2 "$root/scripts/check_floorplan.tcl" > "$log" 2>&1
}

fail() {
  echo "fail: $1"
  failed=$((failed + 1))
}

# Expect a failure of one item with a given message, where the good layout shows that item as given
expect_failure() {
  local name=$1 level=$2 good_log=$3 good_status=$4 bad_def=$5 item=$6 message=$7
  shift 7
  local log=$scratch/$name.log
  echo "case: $name"
  if ! grep -q "^$good_status \+$item " "$good_log"; then
    fail "$name: the good layout does not show '$item' as $good_status, see $good_log"
    return
  fi
  run_check "$level" "$bad_def" "$log" "$@"
  local status=$?
  local line
  line=$(grep "^FAIL  $item " "$log")
  if [ $status -eq 0 ]; then
    fail "$name: the check exited 0, see $log"
  elif ! grep -qF -- "$message" <<< "$line"; then
    fail "$name: no '$message' in the $item result, see $log"
  else
    echo "$line"
    echo "pass: $name, exit $status"
    passed=$((passed + 1))
  fi
}

# Move a pin to the south edge, keeping its shape
move_pin_south() {
  awk -v pin="$1" '
    $1 == "DIEAREA" { bottom = $4 }
    $1 == "-" && $2 == pin && $4 == "NET" { found = 1 }
    found && $2 == "LAYER" { half = $10 }
    found && ($2 == "FIXED" || $2 == "PLACED") { $5 = bottom + half; $7 = "N"; found = 0 }
    { print }
  ' "$2" > "$3"
}

# Take the scan input of the first scan flop off its net, which breaks the chain through it
cut_scan_input() {
  local flop
  flop=$(awk '$1 == "-" && $3 ~ /^SDFH/ { print $2; exit }' "$1")
  FLOP=$flop awk '
    BEGIN { token = "( " ENVIRON["FLOP"] " SI )" }
    $1 == "NETS" { nets = 1 }
    $1 == "END" && $2 == "NETS" { nets = 0 }
    nets { at = index($0, token); if (at) $0 = substr($0, 1, at - 1) substr($0, at + length(token) + 1) }
    { print }
  ' "$1" > "$2"
}

# Give a component another orientation in place
orient_component() {
  awk -v name="$1" -v orientation="$2" '
    $1 == "-" && $2 == name && ($5 == "FIXED" || $5 == "PLACED") { $(NF - 1) = orientation }
    { print }
  ' "$3" > "$4"
}

# Lower a bank until the channel to the bank above reaches a width in um
lower_bank() {
  local lower=$1 upper=$2 width=$3 def=$4 out=$5
  local height
  height=$(awk '/^MACRO pb_bank/ { found = 1 } found && $1 == "SIZE" { print $4; exit }' "$slice_bank_lef")
  awk -v lower="$lower" -v upper="$upper" -v height="$height" -v width="$width" '
    NR == FNR { if ($1 == "-" && $2 == upper && $3 == "pb_bank") top = $8; next }
    $1 == "-" && $2 == lower && $3 == "pb_bank" { $8 = top - int(height * 1000 + 0.5) - int(width * 1000 + 0.5) }
    { print }
  ' "$def" "$def" > "$out"
}

# Move a component down by a distance in database units, keeping its status
move_component_down() {
  awk -v name="$1" -v dy="$2" '
    $1 == "-" && $2 == name { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 2) = $(i + 2) - dy; break } }
    { print }
  ' "$3" > "$4"
}

# Move the scan enable of the first scan flop onto the net of the first tie-low cell
tie_scan_enable() {
  awk '
    NR == FNR {
      if ($1 == "-" && $3 ~ /^SDFH/ && flop == "") flop = $2
      if ($1 == "-" && $3 ~ /^TIELO/ && tie == "") tie = $2
      next
    }
    FNR == 1 { pin = "( " flop " SE )" }
    $1 == "NETS" { nets = 1 }
    nets && (at = index($0, pin)) > 0 { $0 = substr($0, 1, at - 1) substr($0, at + length(pin) + 1) }
    nets && $1 == "-" && index($0, "( " tie " L )") > 0 { sub(/\( /, pin " ( ") }
    { print }
  ' "$1" "$1" > "$2"
}

# Bank cases
if [[ $cases != *" bank "* ]]; then
  echo "case: bank cases left out by CHECK_CASES"
elif [ -r "$bank_def" ]; then
  echo "check: good bank layout $bank_def"
  run_check pb_bank "$bank_def" "$scratch/bank_good.log"
  echo "check: exit $?, $(tail -n 1 "$scratch/bank_good.log")"

  move_pin_south "scan_out[3]" "$bank_def" "$scratch/bank_pin_south.def"
  expect_failure bank_pin_south pb_bank "$scratch/bank_good.log" PASS "$scratch/bank_pin_south.def" \
    "port edges" "scan_out[3] on south, not north"

  orient_component u_data_0.u_macro N "$bank_def" "$scratch/bank_macro_r0.def"
  expect_failure bank_macro_r0 pb_bank "$scratch/bank_good.log" PASS "$scratch/bank_macro_r0.def" \
    "memory pairs" "u_data_0.u_macro is R0, not MY"

  # Require the chains of a layout that is not stitched yet, and break a stitched one
  if grep -q "^UNMET scan chains " "$scratch/bank_good.log"; then
    expect_failure bank_chains_required pb_bank "$scratch/bank_good.log" UNMET "$bank_def" \
      "scan chains" "not stitched" CHECK_CHAINS=required
  else
    echo "case: bank_chains_required left out, the bank layout is stitched"
    cut_scan_input "$bank_def" "$scratch/bank_chain_cut.def"
    expect_failure bank_chain_cut pb_bank "$scratch/bank_good.log" PASS "$scratch/bank_chain_cut.def" \
      "scan chains" "stops after"
  fi
else
  fail "bank cases: no placed bank layout $bank_def"
fi

# Routed bank case: a bus port's input buffer 40 um away from its pin
if [[ $cases != *" routed "* ]]; then
  echo "case: routed bank case left out by CHECK_CASES"
elif [ -r "$bank_routed_def" ]; then
  echo "check: good routed bank layout $bank_routed_def"
  run_check pb_bank "$bank_routed_def" "$scratch/bank_routed_good.log" CHECK_PORT_BUFFERS=required
  echo "check: exit $?, $(tail -n 1 "$scratch/bank_routed_good.log")"
  buffer=$(awk '$1 == "-" && $2 ~ /^dn_in_/ && $4 == "PIN" { print $8; exit }' "$bank_routed_def")
  move_component_down "$buffer" 40000 "$bank_routed_def" "$scratch/bank_buffer_far.def"
  expect_failure bank_buffer_far pb_bank "$scratch/bank_routed_good.log" PASS "$scratch/bank_buffer_far.def" \
    "port buffers" "$buffer of dn_in_" CHECK_PORT_BUFFERS=required
else
  fail "routed bank case: no routed bank layout $bank_routed_def"
fi

# Slice case
if [[ $cases != *" slice "* ]]; then
  echo "case: slice case left out by CHECK_CASES"
elif [ -r "$slice_def" ] && [ -r "$slice_bank_lef" ]; then
  echo "check: good slice layout $slice_def"
  run_check pb_slice "$slice_def" "$scratch/slice_good.log"
  echo "check: exit $?, $(tail -n 1 "$scratch/slice_good.log")"

  lower_bank u_bank_0 u_bank_1 12 "$slice_def" "$scratch/slice_channel_12.def"
  expect_failure slice_channel_12 pb_slice "$scratch/slice_good.log" PASS "$scratch/slice_channel_12.def" \
    "bank channels" "u_bank_0-u_bank_1 12.000 um"

  tie_scan_enable "$slice_def" "$scratch/slice_enable_tied.def"
  expect_failure slice_enable_tied pb_slice "$scratch/slice_good.log" PASS "$scratch/slice_enable_tied.def" \
    "scan enables" "off scan_en at"
else
  fail "slice case: no placed slice layout $slice_def or bank abstract $slice_bank_lef"
fi

echo "bad layouts: $passed passed, $failed failed"
[ $failed -eq 0 ]
