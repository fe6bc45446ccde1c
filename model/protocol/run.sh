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
# args: run name, model, then NAME=VALUE pairs for its constants
check() {
    name=$1
    model=$2
    shift 2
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

    # A run that stops early has not checked the model
    if [ "$status" -eq 124 ]; then
        echo "$name: FAIL, not finished in $limit s"
        failed=1
    elif grep -q 'error(s) found' "$out/$name.log"; then
        echo "$name: FAIL in $seconds s, $states"
        grep -E 'violated|failed|Invariant|Assertion' "$out/$name.log" | sed "s/^[[:space:]]*/$name:   /"
        echo "$name:   traces in $out/$name.log"
        failed=1
    elif grep -q 'No error found' "$out/$name.log"; then
        echo "$name: pass in $seconds s, $states"
    else
        echo "$name: FAIL, no verdict (exit $status), see $out/$name.log"
        failed=1
    fi
}

command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

check ownership_one_bank cell_ownership BANKS=1 RING_WRITES=2 PACKET_CELLS=2
check ownership_two_banks cell_ownership BANKS=2 RING_WRITES=0 PACKET_CELLS=1

if [ "$failed" -ne 0 ]; then
    echo "protocol models: FAIL"
    exit 1
fi
echo "protocol models: pass"
