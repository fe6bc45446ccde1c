#!/bin/sh
# Protocol model runs

set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${MODEL_OUT:-$repo/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
mkdir -p "$out"
failed=0

# Build one size of a model, then check it
# args: run name, model, the covers that the cut cannot reach (an extended
# grep pattern, or - for none), then NAME=VALUE pairs for its constants.
# With expect set to a property name, the run passes only if that property
# fails.
expect=
check() {
    name=$1
    model=$2
    unreached=$3
    shift 3
    src=$out/$name.m
    cp "$here/$model.m" "$src"
    for pair in "$@"; do
        key=${pair%%=*}
        value=${pair#*=}
        sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$src"
        if ! grep -q "^  $key: $value;" "$src"; then
            echo "$name: no constant $key in $model.m"
            failed=1
            return
        fi
    done

    echo "$name: generating ($*)"
    if ! rumur --threads "$threads" --deadlock-detection off --max-errors 4 \
        --output "$out/$name.c" "$src" >"$out/$name.gen.log" 2>&1; then
        echo "$name: FAIL, rumur error, see $out/$name.gen.log"
        failed=1
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread 2>"$out/$name.cc.log"; then
        echo "$name: FAIL, compile error, see $out/$name.cc.log"
        failed=1
        return
    fi

    echo "$name: checking, at most $limit s"
    start=$(date +%s)
    timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

    # Separate covers that were not reached from failed properties
    errors=$(sed -n 's/^[[:space:]]*\([0-9]*\) error(s) found.*/\1/p' "$out/$name.log")
    unhit=$(grep -c 'cover ".*" not hit' "$out/$name.log")
    if grep -q 'No error found' "$out/$name.log"; then
        errors=0
    fi
    if [ "$unreached" = - ]; then
        missed=$(grep 'cover ".*" not hit' "$out/$name.log")
    else
        missed=$(grep 'cover ".*" not hit' "$out/$name.log" | grep -Ev "$unreached")
    fi
    grep 'cover ".*" hit' "$out/$name.log" | sed "s/^[[:space:]]*/$name:   /"

    # A run that stops early has not checked the model
    if [ "$status" -eq 124 ]; then
        echo "$name: FAIL, not finished in $limit s"
        failed=1
    elif [ -z "$errors" ]; then
        echo "$name: FAIL, no verdict (exit $status), see $out/$name.log"
        failed=1
    elif [ -n "$missed" ]; then
        echo "$name: FAIL in $seconds s, $states, a cover the cut should reach was not hit"
        echo "$missed" | sed "s/^[[:space:]]*/$name:   /"
        failed=1
    elif [ -n "$expect" ]; then
        if [ $((errors - unhit)) -gt 0 ] && grep -Eq "\"$expect\" (violated|failed)" "$out/$name.log"; then
            echo "$name: fails as expected in $seconds s, $states, traces in $out/$name.log"
        else
            echo "$name: FAIL, \"$expect\" was expected to fail"
            failed=1
        fi
    elif [ $((errors - unhit)) -gt 0 ]; then
        echo "$name: FAIL in $seconds s, $states"
        grep -E 'violated|failed|Invariant|Assertion' "$out/$name.log" | sed "s/^[[:space:]]*/$name:   /"
        echo "$name:   traces in $out/$name.log"
        failed=1
    else
        echo "$name: pass in $seconds s, $states"
    fi
}

command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

# Ownership without a clock
check ownership_one_bank cell_ownership - BANKS=1 RING_WRITES=2 PACKET_CELLS=2
check ownership_two_banks cell_ownership - BANKS=2 RING_WRITES=0 PACKET_CELLS=1 OFFERS=1 FREE_DELAY=false
check ownership_two_banks_large cell_ownership 'on demand|hand-back' \
    BANKS=2 RING_WRITES=0 PACKET_CELLS=1 SMALL_WRITES=false

# Allocator and bank pipelines, cycle by cycle
check pipeline_one_bank allocator_pipeline - BANKS=1
check pipeline_one_bank_one_offer allocator_pipeline - BANKS=1 OFFERS=1
check pipeline_two_banks allocator_pipeline - CELLS_HELD=1 FREES_IN_FLIGHT=1 READ_FREES=false
check pipeline_large allocator_pipeline 'on demand|hand-back' SMALL_WRITES=false
check pipeline_large_lend allocator_pipeline 'small pool on demand|hand-back' \
    SMALL_WRITES=false SMALL_SET=2 SMALL_BORROW_SET=0 LARGE_BORROW_SET=1

# Offer orders that must fail
expect="a cell within the pool limits is always reached"
check pipeline_lowest_first allocator_pipeline - BANKS=1 CELLS_HELD=1 HOLD_LENDING=false MOVED_FIRST=false
check pipeline_moved_first allocator_pipeline - BANKS=1 CELLS_HELD=2 HOLD_LENDING=false
check ownership_held_only cell_ownership - BANKS=1 RING_WRITES=0 PACKET_CELLS=1 OFFERS=1 MOVED_FIRST=false
expect=

if [ "$failed" -ne 0 ]; then
    echo "protocol models: FAIL"
    exit 1
fi
echo "protocol models: pass"
