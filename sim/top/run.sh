#!/bin/sh
# ============================================================================
# run.sh : build the model, cases and top-level bench, run it
# ============================================================================
# Usage: sim/top/run.sh [ci|long|store_check|store_test|line_break|icarus|full MOTION [FAULTS]|--ci|--full],
# FRAMES and PLUSARGS override
# COVERAGE_FILE writes Verilator line coverage there, DESIGN_SOURCES replaces
# the RTL (a netlist and its cell library), drops the RTL port watches and
# defines NETLIST
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
MODE=${1:-ci}
cd "$ROOT"

# Release runs: the three motion types, and pan with the frames closed early,
# side by side, one build folder each
if [ "$MODE" = --full ]; then
    make -C model BUILD="$ROOT/build/model" >/dev/null
    mkdir -p build/simfull
    RUNS="pan shear random pan_close pan_loss pan_cut"
    for run in $RUNS; do
        JOBS=${JOBS:-3} sh sim/top/run.sh full ${run%%_*} $(echo "$run" | sed -n 's/^[a-z]*_//p') \
            > build/simfull/$run.out 2>&1 &
        eval "pid_$run=$!"
    done
    passed=0
    failed=0
    for run in $RUNS; do
        eval "pid=\$pid_$run"
        code=0
        wait "$pid" || code=$?
        echo "=== $run (exit $code)"
        grep -E '^(@@ROWTIME|latency|run time)' build/simfull/$run.out || true
        grep -E '^FAIL' build/simfull/$run.out | head -20 || true
        counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' build/simfull/$run.out | tail -n 1)
        echo "$run: ${counts:-no closing line}"
        if [ -z "$counts" ]; then
            failed=$((failed + 1))
            continue
        fi
        passed=$((passed + ${counts%% passed*}))
        run_failed=${counts#*passed, }
        run_failed=${run_failed%% failed}
        failed=$((failed + run_failed))
        if [ "$code" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
            failed=$((failed + 1))
        fi
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
fi

# Periods compared in the first epoch of each CI scenario. The store
# scenarios run with the CI frames and stop after their own periods.
compared() {
    case $1 in
    store_check) echo 8 ;;
    store_test) echo 5 ;;
    *) echo "$FRAMES" ;;
    esac
}

# CI: the CI scenario, the two store scenarios and the broken-line scenario
# side by side on one build.
# The bench takes its files from the folder it runs in.
if [ "$MODE" = --ci ]; then
    make -C model BUILD="$ROOT/build/model" >/dev/null
    OUT=$ROOT/build/simtop/ci_side${TAG:-}
    FRAMES=${FRAMES:-11}
    RUNS="ci store_check store_test line_break"
    mkdir -p "$OUT"
    START=$(date +%s)
    for camera in a b; do
        build/model/risnjak_gen tests/cases/top_ci_$camera.cfg --frames "$FRAMES" \
            -o "$OUT/camera_$camera.seq" --hex "$OUT/camera_$camera.hex"
    done
    {
        echo '`begin_keywords "1364-2005"'
        find rtl -name '*.v' | sort | sed "s|.*|\`include \"$ROOT/&\"|"
        echo '`end_keywords'
    } > "$OUT/rtl_all.v"
    verilator --binary --timing -O3 --timescale 1ps/1fs \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-WAITCONST \
        --top-module tb_top -Mdir "$OUT/obj" -CFLAGS -O2 -j "${JOBS:-8}" \
        -DCASE_DIR='"."' -DFRAMES="$FRAMES" ${BENCH_DEFINES:-} +incdir+sim/top \
        sim/models/*.v sim/top/tb_top.v sim/top/port_watch.v "$OUT/rtl_all.v" -o tb_top \
        > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; echo "0 passed, 1 failed"; exit 1; }
    BUILT=$(date +%s)
    for run in $RUNS; do
        mkdir -p "$OUT/$run"
        rm -f "$OUT/$run/received_a.txt" "$OUT/$run/received_b.txt"
        for file in camera_a.seq camera_a.hex camera_b.seq camera_b.hex; do
            ln -sf "../$file" "$OUT/$run/$file"
        done
        (cd "$OUT/$run" && timeout 3000 "$OUT/obj/tb_top" +scenario="$run" ${PLUSARGS:-} > sim.log 2>&1) &
        eval "pid_$run=$!"
    done
    passed=0
    failed=0
    for run in $RUNS; do
        eval "pid=\$pid_$run"
        wait "$pid" || true
        echo "=== $run, simulation ended $(( $(date +%s) - BUILT )) s after the build"
        python3 sim/top/compare.py --case "$OUT/$run" --frames "$(compared "$run")" --log "$OUT/$run/sim.log" \
            --scenario "$run" > "$OUT/$run/compare.log" 2>&1 || true
        grep -E '^(FAIL|@@STORE)' "$OUT/$run/compare.log" | head -40 || true
        counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/$run/compare.log" | tail -n 1)
        echo "$run: ${counts:-no closing line}"
        if [ -z "$counts" ]; then
            failed=$((failed + 1))
            continue
        fi
        passed=$((passed + ${counts%% passed*}))
        run_failed=${counts#*passed, }
        failed=$((failed + ${run_failed%% failed}))
    done
    echo "run time: build $((BUILT - START)) s, simulations $(( $(date +%s) - BUILT )) s"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
fi

# Frames, cases and bench settings of each mode
CASES=tests/cases/top_ci_
DEFINES=
LIMIT=3000
FAULTS=
case $MODE in
long)
    OUT=$ROOT/build/simtop/$MODE${TAG:-}
    FRAMES=${FRAMES:-28}
    ;;
full)
    MOTION=${2:-}
    case $MOTION in
    pan|shear|random) ;;
    *)
        echo "run.sh full: motion must be pan, shear or random"
        echo "0 passed, 1 failed"
        exit 1
        ;;
    esac
    FAULTS=${3:-}
    OUT=$ROOT/build/simfull/$MOTION${FAULTS:+_$FAULTS}${TAG:-}
    FRAMES=${FRAMES:-3}
    CASES=tests/cases/top_full_${MOTION}_
    DEFINES="-DRELEASE_RUN -DFRAME_LINES=800 -DSYNC_PERIOD=1666667 -DSDRAM_INIT_CYCLES=25000 -DCAMERA_LOCK_WORDS=1000"
    LIMIT=7200
    ;;
*)
    OUT=$ROOT/build/simtop/$MODE${TAG:-}
    FRAMES=${FRAMES:-11}
    ;;
esac
JOBS=${JOBS:-8}
mkdir -p "$OUT"
START=$(date +%s)

# Bit-exact model and camera frames
make -C model BUILD="$ROOT/build/model" >/dev/null
for camera in a b; do
    build/model/risnjak_gen $CASES$camera.cfg --frames "$FRAMES" \
        -o "$OUT/camera_$camera.seq" --hex "$OUT/camera_$camera.hex"
done

# RTL read as Verilog-2005, models and bench as SystemVerilog
{
    echo '`begin_keywords "1364-2005"'
    find rtl -name '*.v' | sort | sed "s|.*|\`include \"$ROOT/&\"|"
    echo '`end_keywords'
} > "$OUT/rtl_all.v"
rm -f "$OUT/received_a.txt" "$OUT/received_b.txt"

case $MODE in
icarus)
    iverilog -g2012 -o "$OUT/tb_top_x" -DCASE_DIR="\"$OUT\"" -DFRAMES="$FRAMES" \
        ${BENCH_DEFINES:-} -DXCHECK -I sim/top sim/models/*.v sim/top/tb_top.v "$OUT/rtl_all.v" \
        > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; echo "0 passed, 1 failed"; exit 1; }
    timeout 1800 vvp -n "$OUT/tb_top_x" > "$OUT/sim.log" 2>&1 || true
    python3 sim/top/compare.py --log "$OUT/sim.log" --log-only
    exit $?
    ;;
*)
    # Netlist bench: the cases that reach inside the unit are left out. gcc
    # takes about 20 times longer at -O2 than at -O1 on the netlist's code,
    # so its evaluation is built at -O1 and its run-once code at -O0.
    BUILD_OPTIONS="-CFLAGS -O2"
    if [ -n "${DESIGN_SOURCES:-}" ]; then
        BUILD_OPTIONS="-DNETLIST +incdir+sim/gate -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0"
    fi
    verilator --binary --timing -O3 --timescale 1ps/1fs \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-WAITCONST \
        --top-module tb_top -Mdir "$OUT/obj" $BUILD_OPTIONS -j "$JOBS" ${COVERAGE_FILE:+--coverage-line} \
        -DCASE_DIR="\"$OUT\"" -DFRAMES="$FRAMES" $DEFINES ${BENCH_DEFINES:-} +incdir+sim/top \
        sim/models/*.v sim/top/tb_top.v ${DESIGN_SOURCES:-sim/top/port_watch.v "$OUT/rtl_all.v"} -o tb_top \
        > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; echo "0 passed, 1 failed"; exit 1; }
    BUILT=$(date +%s)
    timeout "$LIMIT" "$OUT/obj/tb_top" +scenario="$MODE" ${FAULTS:+"+faults=$FAULTS"} \
        ${COVERAGE_FILE:+"+verilator+coverage+file+$COVERAGE_FILE"} ${PLUSARGS:-} > "$OUT/sim.log" 2>&1 || true
    FINISHED=$(date +%s)
    ;;
esac

# Datagram comparison and the closing line
if [ "$MODE" = full ]; then
    echo "run time $MOTION: build $((BUILT - START)) s, simulation $((FINISHED - BUILT)) s"
    grep -E '^- Verilator: \$finish' "$OUT/sim.log" || true
fi
python3 sim/top/compare.py --case "$OUT" --frames "$(compared "$MODE")" --log "$OUT/sim.log" \
    --scenario "$MODE${FAULTS:+_$FAULTS}"
