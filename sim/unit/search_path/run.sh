#!/usr/bin/env bash
# ============================================================================
# run.sh : lint, build and run the search_path unit tests
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${SEARCH_PATH_BUILD:-$root/build/stripe/unit}
lines=16
mkdir -p "$out"

passed=0
failed=0

record() {
    if [ "$1" -eq 0 ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2 ($3)"
        failed=$((failed + 1))
    fi
}

rtl="$root/rtl/search/search_path.v $root/rtl/search/live_census.v
     $root/rtl/search/census_unit.v $root/rtl/search/stripe_buffer.v"

# ----------------------------------------------------------------------------
# lint
# ----------------------------------------------------------------------------

verilator --lint-only -Wall $rtl "$here/search_engine.v" --top-module search_path \
    > "$out/lint.log" 2>&1
record $? lint "see $out/lint.log"

# ----------------------------------------------------------------------------
# reference and testbench builds
# ----------------------------------------------------------------------------

g++ -O2 -Wall -Wextra -o "$out/reference" "$here/reference.cpp" > "$out/reference.log" 2>&1
reference_ok=$?
record $reference_ok reference-build "see $out/reference.log"

for latency in 1 12 19; do
    verilator --binary --timing -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_search_path -GLINES=$lines -DENGINE_LATENCY=$latency \
        -Mdir "$out/obj_$latency" -o tb_search_path \
        "$here/tb_search_path.v" "$here/search_engine.v" $rtl \
        > "$out/build_$latency.log" 2>&1 &
done
# the project's own engine, dropped in for the behavioral one
engine="$root/rtl/search/search_engine.v $root/rtl/search/search_engine_eval.v
        $root/rtl/search/search_engine_tree.v"
verilator --binary --timing -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_search_path -GLINES=$lines \
    -Mdir "$out/obj_engine" -o tb_search_path \
    "$here/tb_search_path.v" $engine $rtl \
    > "$out/build_engine.log" 2>&1 &
wait
for latency in 1 12 19 engine; do
    test -x "$out/obj_$latency/tb_search_path"
    record $? "testbench-build-$latency" "see $out/build_$latency.log"
done

# ----------------------------------------------------------------------------
# scenarios against the reference
# ----------------------------------------------------------------------------

simulate() {
    local name=$1 scenario=$2 seed=$3 latency=$4 options=${5:-}
    local dir="$out/$name"
    rm -rf "$dir"
    mkdir -p "$dir"
    if [ "$reference_ok" -ne 0 ] || ! "$out/reference" "$scenario" $lines $seed "$dir" > "$dir/reference.log" 2>&1; then
        echo "no reference" > "$dir/sim.log"
        return
    fi
    if [ ! -x "$out/obj_$latency/tb_search_path" ]; then
        echo "no testbench" > "$dir/sim.log"
        return
    fi
    (cd "$dir" && timeout 600 "$out/obj_$latency/tb_search_path" +stim=stim.txt +luma=luma.hex \
        +out=actual.txt +seed=$seed $options > sim.log 2>&1)
}

check() {
    local name=$1
    local dir="$out/$name"
    if ! grep -q "^TB DONE" "$dir/sim.log"; then
        record 1 "$name" "testbench did not finish, see $dir/sim.log"
    elif grep -q "ERROR" "$dir/sim.log"; then
        record 1 "$name" "$(grep -m1 ERROR "$dir/sim.log")"
    elif ! python3 "$here/compare.py" "$dir/expected.txt" "$dir/actual.txt" > "$dir/compare.log" 2>&1; then
        record 1 "$name" "$(tail -1 "$dir/compare.log")"
    else
        record 0 "$name"
    fi
}

cases="pace-1:pace:1:12 pace-2:pace:2:1 pace-3:pace:3:19 burst:burst:4:12 pad:pad:5:12
       missed:missed:6:19 shortgap:shortgap:7:1 reset:reset:8:12 fast:fast:9:12
       fault:fault:13:12 engine-pace:pace:10:engine engine-pad:pad:12:engine
       boundary-16:boundary:14:12 boundary-30:boundary_padded:16:12 boundary-35:boundary_slow:15:12"

for entry in $cases; do
    IFS=: read -r name scenario seed latency <<< "$entry"
    simulate "$name" "$scenario" "$seed" "$latency" &
done
# lines started as they are published, without waiting for line_ready
simulate unready boundary_slow 15 12 +ignore_ready &
wait

for entry in $cases; do
    IFS=: read -r name scenario seed latency <<< "$entry"
    [ "$name" = fast ] || check "$name"
done

# Frames without blanking: a line 0 to 2 that waits past its limit is an
# error of the case above, and lines 3 and later, which should not wait at
# all, are a result of their own.
for name in boundary-16 boundary-30 boundary-35; do
    log="$out/$name/sim.log"
    if ! grep -q "^TB DONE" "$log" 2>/dev/null; then
        record 1 "$name-later-lines" "testbench did not finish"
    elif ! grep -q "^turnover frame" "$log"; then
        record 1 "$name-later-lines" "no frame without blanking was run"
    elif ! grep -q "^LATE" "$log"; then
        record 0 "$name-later-lines"
    else
        record 1 "$name-later-lines" "$(grep -c "^LATE" "$log") lines waited, first $(grep -m1 "^LATE" "$log")"
    fi
done

# ----------------------------------------------------------------------------
# checks that must fail on bad input
# ----------------------------------------------------------------------------

# a line started while line_ready is low must be reported
if grep -q "started while line_ready was low" "$out/unready/sim.log" 2>/dev/null; then
    record 0 unready-detected
else
    record 1 unready-detected "no line_ready error for lines started as they are published"
fi

# a camera faster than the row time must trip the stripe window check
if grep -q "inside the window" "$out/fast/sim.log" 2>/dev/null; then
    record 0 overrun-detected
else
    record 1 overrun-detected "no stripe window error for a 3,000-cycle line period"
fi

# The fault case must have failed two checks, and frames must have started
# before the FRAME_END of the frame ahead, or the attribution was not tested
faults=$(grep -m1 "^store faults" "$out/fault/sim.log" 2>/dev/null)
if [[ $faults =~ ^store\ faults:\ 2\ line-check\ errors,\ ([0-9]+)\ frame\ starts ]] \
        && [ "${BASH_REMATCH[1]}" -ge 4 ]; then
    record 0 fault-overlap
else
    record 1 fault-overlap "expected 2 errors and 4 early frame starts: ${faults:-no summary}"
fi

# one altered vector must fail the comparison
if [ -s "$out/pace-1/actual.txt" ]; then
    python3 -c 'import sys; w = open(sys.argv[1]).read().split(); w[5000] = "%09x" % (int(w[5000], 16) ^ 1); open(sys.argv[2], "w").write("\n".join(w) + "\n")' \
        "$out/pace-1/actual.txt" "$out/pace-1/altered.txt"
    python3 "$here/compare.py" "$out/pace-1/expected.txt" "$out/pace-1/altered.txt" \
        > "$out/pace-1/altered.log" 2>&1
    status=$?
    test $status -ne 0 && grep -q ", 1 mismatches" "$out/pace-1/altered.log"
    record $? mismatch-detected "an altered PAIR was not reported as one mismatch"
else
    record 1 mismatch-detected "no captured stream"
fi

# ----------------------------------------------------------------------------
# full frame height, outside the short run
# ----------------------------------------------------------------------------

if [ "${FULL_HEIGHT:-0}" = 1 ]; then
    verilator --binary --timing -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_search_path -GLINES=800 -DENGINE_LATENCY=12 \
        -Mdir "$out/obj_full" -o tb_search_path \
        "$here/tb_search_path.v" "$here/search_engine.v" $rtl \
        > "$out/build_full.log" 2>&1
    dir="$out/full"
    rm -rf "$dir"
    mkdir -p "$dir"
    if "$out/reference" full 800 11 "$dir" > "$dir/reference.log" 2>&1 \
            && [ -x "$out/obj_full/tb_search_path" ]; then
        (cd "$dir" && timeout 3000 "$out/obj_full/tb_search_path" +stim=stim.txt +luma=luma.hex \
            +out=actual.txt +seed=11 > sim.log 2>&1)
    fi
    check full
fi

reports="$out/pace-1/sim.log $out/burst/sim.log"
[ "${FULL_HEIGHT:-0}" = 1 ] && reports="$reports $out/full/sim.log"
grep -h -E "^(row length|stripe slack|frame end latency)" $reports 2>/dev/null
grep -h -E "^(line wait|turnover|read time)" "$out"/boundary-{16,30,35}/sim.log 2>/dev/null

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
