#!/bin/bash
# ============================================================================
# run_store_tests.sh : lint and simulate the frame store
# ============================================================================
# usage: run_store_tests.sh [faults]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/store
mode=${1:-main}
mkdir -p "$build/iverilog" "$build/logs"

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

rtl="$root/rtl/store/frame_store.v $root/rtl/store/store_port.v $root/rtl/store/sdram_ctrl.v \
     $root/rtl/common/sync_bit.v"
pins=$root/rtl/store/sdram_pins.v
cells="$root/sim/models/BB.v $root/sim/models/ODDRX1F.v"
fifo=$root/rtl/common/async_fifo.v
tb="$root/sim/unit/store/tb_frame_store.v $root/sim/unit/store/sdram_model.v"

for tool in verilator iverilog vvp timeout yosys-config; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
done
if [ "$failed" -ne 0 ]; then
    echo "store: $passed passed, $failed failed"
    exit 1
fi

# ============================================================================
# Lint
# ============================================================================
if verilator --lint-only -Wall --top-module frame_store $rtl "$fifo" \
        > "$build/logs/lint.log" 2>&1; then
    pass "lint"
else
    cat "$build/logs/lint.log"
    fail "lint"
fi

# The pin module against the yosys black boxes, with the design-wide waivers
if verilator --lint-only -Wall --top-module sdram_pins "$root/flow/lint.vlt" "$pins" \
        -v "$(yosys-config --datdir)/ecp5/cells_bb.v" -v "$root/sim/models/BB.v" \
        > "$build/logs/lint_pins.log" 2>&1; then
    pass "lint of the pin module"
else
    cat "$build/logs/lint_pins.log"
    fail "lint of the pin module"
fi

# ============================================================================
# Build
# ============================================================================
# Simulations run SIM_JOBS at a time (three unless set), builds one at a time.
sim_jobs=${SIM_JOBS:-3}
fifo_sim=$fifo

build_tb() {
    local name=$1
    shift
    iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -s tb_frame_store \
        "$@" -o "$build/iverilog/$name.vvp" $tb $rtl "$fifo_sim" "$pins" $cells \
        > "$build/logs/build_$name.log" 2>&1
}

# Waits for a free simulation slot, then runs in the background
start_job() {
    while [ "$(jobs -rp | wc -l)" -ge "$sim_jobs" ]; do
        wait -n
    done
    "$@" &
}

# Runs one build under a name of its own and writes the closing count line,
# or nothing, to a summary
run_tb() {
    local name=$1
    local image=$2
    shift 2
    timeout 1800 vvp -n "$build/iverilog/$image.vvp" "$@" > "$build/logs/run_$name.log" 2>&1
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/logs/run_$name.log" | tail -1 \
        > "$build/logs/summary_$name.txt"
}

rm -f "$build/logs/summary_"*.txt
main_built=0
build_tb main && main_built=1

# ============================================================================
# Interface test and line check against SDRAM faults, beside the main run
# ============================================================================
# The expected result of each pin fault comes from the specification's rules
# (interface_reference.py). With planted faults, the bench must also fail
# with one expected result changed, and with the flipped bit left out of the
# line check.
faults_tb="$root/sim/unit/store/tb_store_faults.v $root/sim/models/sdram_model.v"

run_faults_tb() {
    local name=$1
    shift
    timeout 1800 vvp -n "$build/iverilog/store_faults.vvp" "$@" > "$build/logs/run_$name.log" 2>&1
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/logs/run_$name.log" | tail -1 \
        > "$build/logs/summary_$name.txt"
}

faults_built=0
if python3 "$root/sim/unit/store/interface_reference.py" "$root/sim/unit/store/interface_faults.txt" \
        "$build/interface_cases.txt" > "$build/logs/interface_reference.log" 2>&1 \
   && iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -s tb_store_faults \
        -o "$build/iverilog/store_faults.vvp" $faults_tb $rtl "$fifo" "$pins" $cells \
        > "$build/logs/build_store_faults.log" 2>&1; then
    faults_built=1
    awk 'NR == 3 { $7 = "00000001" } { print }' "$build/interface_cases.txt" > "$build/interface_cases_wrong.txt"
fi

# ============================================================================
# Planted faults
# ============================================================================
# Each row: name, build options, run options, check that must fail.
faults=(
    "capture_delay|-Ptb_frame_store.READ_DELAY=4||every read-back pixel matches"
    "capture_delay_test|-Ptb_frame_store.READ_DELAY=4||interface test passes after each initialization"
    "clock_phase|-Ptb_frame_store.SDRAM_PHASE=7.5||every read-back pixel matches"
    "refresh_interval|-Ptb_frame_store.REFRESH_INTERVAL=1000||refresh count at camera pace"
    "model_trcd|-Ptb_frame_store.MODEL_T_RCD=4||SDRAM model timing and protocol"
    "corrupt_word||+corrupt|every read-back pixel matches"
    "corrupt_word_check||+corrupt|no line check error on lines written whole"
    "no_zero_drive||+no_zero_drive|DQ driven to 0 before every test read"
    "test_column_moved||+test_column_moved|interface test accesses and write beats as specified"
)

if [ "$mode" = faults ]; then
    for row in "${faults[@]}"; do
        IFS='|' read -r name options plusargs expected <<< "$row"
        if [ -z "$options" ]; then
            continue
        fi
        build_tb "$name" $options || true
    done
fi

# ============================================================================
# Simulations
# ============================================================================
if [ "$main_built" -eq 1 ]; then
    start_job run_tb main main
fi
if [ "$faults_built" -eq 1 ]; then
    start_job run_faults_tb store_faults "+cases=$build/interface_cases.txt"
fi
if [ "$mode" = faults ]; then
    if [ "$faults_built" -eq 1 ]; then
        start_job run_faults_tb store_faults_wrong "+cases=$build/interface_cases_wrong.txt" +interface_only
        start_job run_faults_tb store_faults_no_flip "+cases=$build/interface_cases.txt" +skip_flip
    fi
    for row in "${faults[@]}"; do
        IFS='|' read -r name options plusargs expected <<< "$row"
        if [ -z "$options" ]; then
            image=main
        else
            image=$name
        fi
        if [ -f "$build/iverilog/$image.vvp" ]; then
            start_job run_tb "$name" "$image" $plusargs
        fi
    done
fi
wait

# ============================================================================
# Results
# ============================================================================
if [ "$main_built" -eq 1 ]; then
    summary=$(cat "$build/logs/summary_main.txt" 2>/dev/null)
    grep -E '^(interface test|camera pace|full rate|read-back lines|line check|refresh|sdram):' "$build/logs/run_main.log"
    grep -E '^(FAIL|read-back mismatch)' "$build/logs/run_main.log"
    echo "testbench: ${summary:-no closing line}"
    if [ -z "$summary" ]; then
        fail "main run ended without a closing line (see $build/logs/run_main.log)"
    elif [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
        pass "main run"
    else
        fail "main run"
    fi
else
    cat "$build/logs/build_main.log"
    fail "main build"
fi

summary=$(cat "$build/logs/summary_store_faults.txt" 2>/dev/null)
grep -E '^(interface test:|line check|sdram:)' "$build/logs/run_store_faults.log" 2>/dev/null
grep -E '^FAIL' "$build/logs/run_store_faults.log" 2>/dev/null
echo "fault bench: ${summary:-no closing line}"
if [ -z "$summary" ]; then
    cat "$build/logs/build_store_faults.log" "$build/logs/interface_reference.log" 2>/dev/null | tail -20
    fail "interface test and line check ended without a closing line (see $build/logs/run_store_faults.log)"
elif [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    pass "interface test and line check"
else
    fail "interface test and line check"
fi

if [ "$mode" = faults ]; then
    wrong_case=$(sed -n 3p "$build/interface_cases.txt" 2>/dev/null | cut -d' ' -f1-4)
    if grep -q "^FAIL interface test result, $wrong_case at" "$build/logs/run_store_faults_wrong.log" 2>/dev/null \
            && [ "$(grep -c '^FAIL' "$build/logs/run_store_faults_wrong.log")" -eq 1 ]; then
        pass "interface test result fails on a wrong expected DQ mask ($wrong_case)"
    else
        fail "interface test result fails on a wrong expected DQ mask ($wrong_case)"
    fi
    if grep -q "^FAIL flipped bit at" "$build/logs/run_store_faults_no_flip.log" 2>/dev/null; then
        pass "line check fails when the flipped bit is left out"
    else
        fail "line check fails when the flipped bit is left out"
    fi

    for row in "${faults[@]}"; do
        IFS='|' read -r name options plusargs expected <<< "$row"
        summary=$(cat "$build/logs/summary_$name.txt" 2>/dev/null)
        if [ -z "$summary" ]; then
            fail "fault $name: no closing line (see $build/logs/run_$name.log)"
        elif grep -q "^FAIL $expected at" "$build/logs/run_$name.log"; then
            pass "fault $name caught by '$expected' ($summary)"
        else
            fail "fault $name not caught by '$expected' ($summary)"
        fi
    done
fi

echo "store: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
