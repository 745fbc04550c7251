# ============================================================================
# run_lib.sh : shared build, run and tally steps for run.sh
# ============================================================================
# Sourced by the run.sh of each unit folder, which sets here, out and
# simulators first. A run passes only when the simulator exits with 0 and
# its last summary line reads "N passed, 0 failed" with N above 0.

results_passed=0
results_failed=0
results_lines=()

record_result() {
    local name=$1 status=$2 detail=${3//$'\n'/ }
    if [ "$status" -eq 0 ]; then
        results_passed=$((results_passed + 1))
        results_lines+=("PASS  $name  ($detail)")
    else
        results_failed=$((results_failed + 1))
        results_lines+=("FAIL  $name  ($detail)")
    fi
    echo "${results_lines[-1]}"
}

build_icarus() {
    local bench=$1 top=$2
    shift 2
    if ! command -v iverilog > /dev/null; then
        record_result "icarus $bench build" 1 "iverilog not found"
        return 1
    fi
    if iverilog -g2012 -Wall -Wno-timescale -I "$here" -I "$root/sim/unit/common" \
            -o "$out/tb_$bench.vvp" "$top" "$@" > "$out/icarus_${bench}_build.log" 2>&1; then
        return 0
    fi
    record_result "icarus $bench build" 1 "$(grep -m2 -i error "$out/icarus_${bench}_build.log")"
    return 1
}

build_verilator() {
    local bench=$1 top=$2
    shift 2
    if ! command -v verilator > /dev/null; then
        record_result "verilator $bench build" 1 "verilator not found"
        return 1
    fi
    mkdir -p "$out/verilator"
    if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
            -I"$here" -I"$root/sim/unit/common" --top-module "tb_$bench" \
            -Mdir "$out/verilator/$bench" -o tb "$top" "$@" > "$out/verilator_${bench}_build.log" 2>&1; then
        return 0
    fi
    record_result "verilator $bench build" 1 "$(grep -m2 '%Error' "$out/verilator_${bench}_build.log")"
    return 1
}

# run_bench NAME LOG COMMAND...
run_bench() {
    local name=$1 log=$2
    shift 2
    local status summary
    timeout "${UNIT_TIMEOUT:-900}" "$@" > "$log" 2>&1
    status=$?
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$summary" ]; then
        record_result "$name" 1 "no summary line, exit $status, see $log"
    elif [ "$status" -ne 0 ] || ! [[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
        grep -E '^FAIL ' "$log" | sed 's/^/        /'
        record_result "$name" 1 "$summary, exit $status"
    else
        record_result "$name" 0 "$summary"
    fi
}

finish_results() {
    echo "----------------------------------------------------------------------------"
    printf '%s\n' "${results_lines[@]}" | grep '^FAIL' || true
    echo "$results_passed passed, $results_failed failed"
    [ "$results_failed" -eq 0 ] && [ "$results_passed" -gt 0 ]
}
