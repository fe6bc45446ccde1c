#!/usr/bin/env bash
# Cells by role on bad inputs: each case changes one input of the good run and expects the check to
# fail with a given message. Takes the good run's arguments.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${CELLS_SCRATCH:-$root/build/targets/faults/cells}
good_log=${CELLS_GOOD:-$root/build/targets/cells.txt}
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

# Run the check with one option replaced, and the table written to the scratch folder
expect_failure() {
  local name=$1 message=$2 name_of_option=$3 value=$4
  local log=$scratch/$name.log changed=() index
  echo "case: $name"
  for ((index = 0; index < ${#arguments[@]}; index++)); do
    changed+=("${arguments[index]}")
    if [ "${arguments[index]}" = "$name_of_option" ]; then
      changed+=("$value")
      index=$((index + 1))
    elif [ "${arguments[index]}" = "--markdown" ]; then
      changed+=("$scratch/$name.md")
      index=$((index + 1))
    fi
  done
  python3 "$root/scripts/cells_by_role.py" "${changed[@]}" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    fail "$name: the check exited 0, see $log"
  elif ! grep -qF -- "$message" "$log"; then
    fail "$name: no '$message' in $log"
  else
    grep -F -- "$message" "$log" | head -1
    echo "pass: $name, exit $status"
    passed=$((passed + 1))
  fi
}

# Expect a limit of the chip to fail where the good run passes it
expect_limit_failure() {
  local name=$1 target=$2
  shift 2
  if ! grep -qF "cells: PASS $target: " "$good_log" 2>/dev/null; then
    echo "case: $name"
    fail "$name: the good run does not pass '$target', see $good_log"
    return
  fi
  expect_failure "$name" "cells: FAIL $target: " "$@"
}

# Give a limit of the check, by its name in the script
limit() {
  awk -v name="$1" '$1 == name && $2 == "=" { gsub(/_/, "", $3); print $3 }' "$root/scripts/cells_by_role.py"
}

# Add cells of one master to a layout, named as the flow names a role's cells
add_components() {
  awk -v count="$3" -v name="$4" -v master="$5" '
    { print }
    $1 == "COMPONENTS" && !done {
      for (number = 0; number < count; number++) {
        printf "    - %s %s + PLACED ( 0 0 ) N ;\n", sprintf(name, 90000000 + number), master
      }
      done = 1
    }
  ' "$1" > "$2"
}

# Change the components of a layout with an awk program on each component line
edit_components() {
  awk -v program="$3" '
    $1 == "COMPONENTS" { inside = 1 }
    $1 == "END" && $2 == "COMPONENTS" { inside = 0 }
    inside && $1 == "-" && !done {
      if (program == "name" && $2 ~ /^rebuffer[0-9]+$/) { sub(/^rebuffer/, "stray", $2); done = 1 }
      if (program == "master" && $3 ~ /^INVx1_ASAP7_75t_R$/) { $3 = "NOSUCH_ASAP7_75t_R"; done = 1 }
    }
    { print }
  ' "$1" > "$2"
}

bank_def=$(option --bank-def)
if [ ${#arguments[@]} -eq 0 ] || [ ! -r "$bank_def" ]; then
  fail "no arguments of the good run, or no bank layout '$bank_def'"
else
  expect_failure missing_layout "cells: FAIL, cannot read" --bank-def "$scratch/no_such_layout.def"
  expect_failure missing_netlist "cells: FAIL, cannot read" --slice-synth "$scratch/no_such_netlist.v"

  # A repair buffer whose name no rule knows
  edit_components "$bank_def" "$scratch/stray_name.def" name
  expect_failure stray_name "take no role, such as stray" --bank-def "$scratch/stray_name.def"

  # A spare whose kind the cluster does not hold
  add_components "$bank_def" "$scratch/stray_spare.def" 1 "spare_c01_foo" INVx2_ASAP7_75t_L
  expect_failure stray_spare "take no role, such as spare_c01_foo" --bank-def "$scratch/stray_spare.def"

  # A master that no LEF gives
  edit_components "$bank_def" "$scratch/unknown_master.def" master
  expect_failure unknown_master "masters that no LEF gives, such as NOSUCH_ASAP7_75t_R" \
    --bank-def "$scratch/unknown_master.def"

  # The clock nets marked as signal nets, which leaves the tree's buffers without a clock net
  sed 's/+ USE CLOCK/+ USE SIGNAL/' "$bank_def" > "$scratch/no_clock_nets.def"
  expect_failure no_clock_nets "take no role, such as clkbuf_" --bank-def "$scratch/no_clock_nets.def"

  # A layout without components, which leaves the chip's figures unmeasured
  awk '$1 == "COMPONENTS" { inside = 1; print; next } $1 == "END" && $2 == "COMPONENTS" { inside = 0 } !inside { print }' \
    "$bank_def" > "$scratch/no_components.def"
  expect_failure no_components "cells: FAIL hold buffers, chip: not measured" --bank-def "$scratch/no_components.def"

  # Enough cells added to each bank to take the chip past a limit by themselves
  hold_limit=$(limit CHIP_HOLD_BUFFERS_MAX)
  cells_limit=$(limit CHIP_CELLS_MAX)
  if [ -z "$hold_limit" ] || [ -z "$cells_limit" ]; then
    fail "no limits CHIP_HOLD_BUFFERS_MAX and CHIP_CELLS_MAX in cells_by_role.py"
  else
    add_components "$bank_def" "$scratch/more_hold.def" $((hold_limit / 8 + 1)) "hold%d" HB1xp67_ASAP7_75t_R
    expect_limit_failure more_hold "hold buffers, chip" --bank-def "$scratch/more_hold.def"
    add_components "$bank_def" "$scratch/more_logic.def" $((cells_limit / 8 + 1)) "_%d_" INVx1_ASAP7_75t_R
    expect_limit_failure more_logic "cells without taps, tie cells, fill, decap, macros and spares, chip" \
      --bank-def "$scratch/more_logic.def"
  fi
  rm -f "$scratch/stray_name.def" "$scratch/stray_spare.def" "$scratch/unknown_master.def" "$scratch/no_clock_nets.def" "$scratch/no_components.def" \
    "$scratch/more_hold.def" "$scratch/more_logic.def"
fi

echo "cells bad inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
