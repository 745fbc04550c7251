#!/usr/bin/env bash
# ============================================================================
# run.sh : camera FIFO proofs, and their planted faults
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}/camera_fifo
limit=${FORMAL_LIMIT:-300}
rm -rf "$build"
mkdir -p "$build" || { echo "camera_fifo proof: cannot create $build"; exit 1; }

# sby runs in the folder of its .sby file, so the work folders must be absolute
build=$(cd "$build" && pwd)

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
    command -v "$tool" > /dev/null || { echo "camera_fifo proof: $tool not found"; exit 1; }
done

failures=0
runs=0

# One sby task in a folder holding camera_fifo.sby, expected PASS or FAIL
prove() {
    local name=$1 folder=$2 task=$3 expect=$4
    local check=${5:-camera_fifo_proof.compare}
    local work=$build/$name
    local log=$build/$name.log
    local start=$(date +%s)
    (cd "$folder" && timeout -k 10 "$limit" sby -f camera_fifo.sby "$task" -d "$work") > "$log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    local result
    result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -n 1)
    [ $status -eq 124 ] || [ $status -eq 137 ] && result="time-out after $limit s"
    [ -n "$result" ] || result="error (exit $status)"
    if [ "$result" = FAIL ] && ! { grep -Eq "failed assertion $check at .* step [0-9]" "$log" \
        && ls "$work"/engine_0/trace*.vcd > /dev/null 2>&1; }; then
        result="FAIL without a counterexample of $check"
    fi

    if [ "$expect" = PASS ] && [ $status -eq 0 ] && [ "$result" = PASS ]; then
        echo "ok    $name: PASS in $seconds s"
        grep -m1 "successful proof" "$log" | sed 's/^.*summary: /      /'
    elif [ "$expect" = FAIL ] && [ "$result" = FAIL ]; then
        echo "ok    $name: FAIL in $seconds s, as it must"
        grep "failed assertion .* step" "$log" | sed 's/^.*summary: */      /'
    else
        echo "FAIL  $name: $result, where $expect is expected (see $log)"
        grep "failed assertion .* step" "$log" | sed 's/^.*summary: */      /'
        tail -n 15 "$log" | sed 's/^/      | /'
        failures=$((failures + 1))
    fi
    runs=$((runs + 1))
}

words='camera_fifo_tear\.(committed|in_order)'
seen='camera_fifo_tear\.(read_forward|seen_start|seen_within|seen_between|full_held|no_overwrite)'

# RTL as committed
prove as_built "$here" as_built PASS
prove free_capture "$here" free_capture PASS
prove torn_capture "$here" torn_capture PASS "camera_fifo_tear\.[a-z_]+"

# Copy of the RTL and harness in which one sed expression changes exactly
# one line of camera_fifo.v
plant() {
    local tree=$build/$1 expression=$2
    mkdir -p "$tree/rtl/camera" "$tree/rtl/common" "$tree/formal/camera_fifo"
    cp "$root/rtl/camera/camera_fifo.v" "$tree/rtl/camera/"
    cp "$root/rtl/common/reset_pipe.v" "$tree/rtl/common/"
    cp "$here/camera_fifo.sby" "$here/camera_fifo_proof.sv" "$here/camera_fifo_tear.sv" "$tree/formal/camera_fifo/"
    sed -i "$expression" "$tree/rtl/camera/camera_fifo.v"
    local changed
    changed=$(diff "$root/rtl/camera/camera_fifo.v" "$tree/rtl/camera/camera_fifo.v" | grep -c '^<')
    [ "$changed" -eq 1 ] && return 0
    echo "FAIL  ${1%_tree}: the substitution changed $changed lines, not 1"
    failures=$((failures + 1))
    runs=$((runs + 1))
    return 1
}

# Planted copy: the next read code is left unchanged at a fetch
if plant planted_tree '/^ *read_step_gray <= to_gray(read_step + /d'; then
    prove planted "$build/planted_tree/formal/camera_fifo" as_built FAIL
    prove planted_torn "$build/planted_tree/formal/camera_fifo" torn_commit FAIL "$words"
fi

# Planted copy: the write side takes the read code as a binary pointer
if plant planted_seen_tree 's/^\( *read_seen *<= *\)to_binary(read_gray_sync);/\1read_gray_sync;/'; then
    prove planted_seen "$build/planted_seen_tree/formal/camera_fifo" torn_capture FAIL "$seen"
fi

echo "$((runs - failures)) passed, $failures failed"
[ $failures -eq 0 ]
