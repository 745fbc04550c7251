#!/bin/bash
# ============================================================================
# run_checker_tests.sh : lint, build and run the checker unit tests
# ============================================================================
# usage: run_checker_tests.sh [iverilog|verilator|both] [case ...]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/checker
simulator=${1:-both}
shift || true
cases=${*:-"pan shear random wide holes noise pad dense burst stall hold malformed reset reset_start fault"}
mkdir -p "$build/cases" "$build/iverilog" "$build/verilator" "$build/logs"

rtl="$root/rtl/checker/checker_ram.v $root/rtl/checker/checker_out_fifo.v \
     $root/rtl/checker/hole_fill.v $root/rtl/checker/consistency_checker.v \
     $root/rtl/checker/checker_path.v $root/rtl/common/sync_bit.v"
fifo=$root/rtl/common/async_fifo.v
tb=$root/sim/unit/checker/checker_path_tb.v
status=0

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
if ! verilator --lint-only -Wall -I"$root/rtl/common" -I"$root/rtl/checker" \
        --top-module checker_path $rtl $fifo > "$build/logs/lint.log" 2>&1; then
    echo "FAIL lint (see $build/logs/lint.log)"
    cat "$build/logs/lint.log"
    status=1
else
    echo "lint clean"
fi

# ---------------------------------------------------------------------------
# Build, once per frame height
# ---------------------------------------------------------------------------
fifo_iverilog=$fifo

declare -A binary
build_for() {
    local sim=$1 lines=$2 size=$3
    local key=$sim$lines
    [ -n "${binary[$key]:-}" ] && return 0
    if [ "$sim" = iverilog ]; then
        if iverilog -g2012 -o "$build/iverilog/tb$lines" \
                -P checker_path_tb.FRAME_LINES=$lines \
                -P checker_path_tb.MAX_COMMANDS=$size -P checker_path_tb.MAX_EXPECTED=$size \
                "$tb" $rtl "$fifo_iverilog" > "$build/logs/iverilog_build$lines.log" 2>&1; then
            binary[$key]="vvp -n $build/iverilog/tb$lines"
            return 0
        fi
        echo "FAIL iverilog build"
        cat "$build/logs/iverilog_build$lines.log"
    else
        if verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
                -GFRAME_LINES=$lines -GMAX_COMMANDS=$size -GMAX_EXPECTED=$size \
                --top-module checker_path_tb -Mdir "$build/verilator/obj$lines" \
                "$tb" $rtl "$fifo" > "$build/logs/verilator_build$lines.log" 2>&1; then
            binary[$key]="$build/verilator/obj$lines/Vchecker_path_tb"
            return 0
        fi
        echo "FAIL verilator build"
        tail -30 "$build/logs/verilator_build$lines.log"
    fi
    status=1
    return 1
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
total_passed=0
total_failed=0
for case in $cases; do
    lines=12
    size=1048576
    if [ "$case" = full ]; then
        lines=800
        size=4194304
    fi
    out=$build/cases/$case
    if ! python3 "$root/sim/unit/checker/checker_cases.py" "$case" --lines $lines --out "$out" \
            > "$build/logs/gen_$case.log" 2>&1; then
        echo "FAIL $case: generator"
        cat "$build/logs/gen_$case.log"
        status=1
        continue
    fi
    grep '^margins' "$build/logs/gen_$case.log"
    ready=90
    extra=""
    case $case in
        stall) ready=60 ;;
        burst) ready=100 ;;
        hold) ready=95; extra="+hold_pass=3 +hold_cycles=6000 +expect_ring_wait=1" ;;
    esac
    for sim in iverilog verilator; do
        [ "$simulator" = both ] || [ "$simulator" = $sim ] || continue
        if ! build_for $sim $lines $size; then
            total_failed=$((total_failed + 1))
            continue
        fi
        log=$build/logs/${case}_$sim.log
        ${binary[$sim$lines]} +stimulus="$out/stimulus.hex" +expected="$out/expected.hex" \
            +ready=$ready +seed=7 +timeout=20000000 $extra > "$log" 2>&1
        result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
        if [ -z "$result" ]; then
            echo "FAIL $case $sim: no result line (see $log)"
            tail -5 "$log"
            status=1
            total_failed=$((total_failed + 1))
            continue
        fi
        passed=${result%% passed*}
        failed=${result#*passed, }
        failed=${failed%% failed}
        total_passed=$((total_passed + passed))
        total_failed=$((total_failed + failed))
        if [ "$failed" != 0 ] || [ "$passed" = 0 ]; then
            echo "FAIL $case $sim: $result"
            grep -E 'FAIL|entry' "$log" | head -10
            status=1
        else
            echo "pass $case $sim: $result, $(grep -E '^frame ends' "$log")"
        fi
    done
done

# The cases together must hold every margin source: a checked word, a
# filled word whose own or other neighbours' margins differ from the one it
# takes, and invalid and pad words whose input margin is not 0
for kind in "checked" "filled, own margin differs" "filled, another neighbour's margin differs" \
            "invalid, input margin set" "pad, input margin set"; do
    words=$(for case in $cases; do cat "$build/cases/$case/case.txt"; done 2> /dev/null | awk -F': ' -v kind="words $kind" \
        '$1 == kind { sum += $2 } END { print sum + 0 }')
    if [ "$words" -eq 0 ]; then
        echo "FAIL no expected word in the cases run: $kind"
        status=1
        total_failed=$((total_failed + 1))
    fi
done

echo "total: $total_passed passed, $total_failed failed"
exit $status
