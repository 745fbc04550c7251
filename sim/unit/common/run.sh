#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the common-cell testbenches
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unittest/common
simulators=${UNIT_SIMULATORS:-icarus verilator}
mkdir -p "$out"
rm -f "$out"/*.log

source "$here/run_lib.sh"

# ----------------------------------------------------------------------------
# Sources per bench
# ----------------------------------------------------------------------------
rtl=$root/rtl/common
declare -A sources=(
    [async_fifo]="$rtl/async_fifo.v $rtl/sync_bit.v"
    [sync_bit]="$rtl/sync_bit.v $rtl/reset_sync.v"
    [pulse_sync]="$rtl/pulse_sync.v $rtl/sync_bit.v"
    [gray_sync]="$rtl/gray_sync.v"
    [config_cdc]="$rtl/config_cdc.v $rtl/sync_bit.v"
)

# Clock pairs in ps: 40, 90, 125 and 75 MHz in both directions
fifo_pairs="25000:11111 11111:25000 8000:13333 13333:8000 25000:8000 8000:25000 11111:13333 13333:11111"
cell_pairs="25000:8000 8000:25000 11111:13333 13333:11111"

# ----------------------------------------------------------------------------
# Icarus
# ----------------------------------------------------------------------------
if [[ " $simulators " == *" icarus "* ]]; then
    # async_fifo.v uses rd_gray before declaring it, which Icarus rejects. The
    # original is built once so that the failure stays visible, and the
    # Icarus runs use a copy with the two declarations moved up.
    if iverilog -g2012 -o "$out/async_fifo_original.vvp" -I "$here" "$here/tb_async_fifo.v" \
            ${sources[async_fifo]} > "$out/async_fifo_original_build.log" 2>&1; then
        record_result "icarus async_fifo original elaborates" 0 "1 passed, 0 failed"
    else
        record_result "icarus async_fifo original elaborates" 1 "$(head -2 "$out/async_fifo_original_build.log")"
    fi
    mkdir -p "$out/patched"
    sed -e '/^    reg  \[PTR-1:0\] rd_pointer;$/d' -e '/^    reg  \[PTR-1:0\] rd_gray;$/d' \
        -e 's/^    reg  \[PTR-1:0\] wr_gray;$/    reg  [PTR-1:0] wr_gray;\n    reg  [PTR-1:0] rd_pointer;\n    reg  [PTR-1:0] rd_gray;/' \
        "$rtl/async_fifo.v" > "$out/patched/async_fifo.v"
    icarus_fifo_sources="$out/patched/async_fifo.v $rtl/sync_bit.v"

    for bench in async_fifo sync_bit pulse_sync gray_sync config_cdc; do
        bench_sources=${sources[$bench]}
        [ "$bench" = async_fifo ] && bench_sources=$icarus_fifo_sources
        build_icarus "$bench" "$here/tb_$bench.v" $bench_sources || continue
        case $bench in
            async_fifo)
                for pair in $fifo_pairs; do
                    run_bench "icarus $bench ${pair/:/ ps, } ps" "$out/icarus_${bench}_${pair/:/_}.log" \
                        vvp -n "$out/tb_$bench.vvp" +wr_period=${pair%:*} +rd_period=${pair#*:}
                done ;;
            sync_bit)
                run_bench "icarus $bench" "$out/icarus_$bench.log" vvp -n "$out/tb_$bench.vvp" ;;
            *)
                for pair in $cell_pairs; do
                    run_bench "icarus $bench ${pair/:/ ps, } ps" "$out/icarus_${bench}_${pair/:/_}.log" \
                        vvp -n "$out/tb_$bench.vvp" +src_period=${pair%:*} +dst_period=${pair#*:}
                done ;;
        esac
    done
fi

# ----------------------------------------------------------------------------
# Verilator, original sources, two clock pairs per bench
# ----------------------------------------------------------------------------
if [[ " $simulators " == *" verilator "* ]]; then
    for bench in async_fifo sync_bit pulse_sync gray_sync config_cdc; do
        build_verilator "$bench" "$here/tb_$bench.v" ${sources[$bench]} || continue
        binary=$out/verilator/$bench/tb
        case $bench in
            async_fifo)
                for pair in 25000:8000 13333:11111; do
                    run_bench "verilator $bench ${pair/:/ ps, } ps" "$out/verilator_${bench}_${pair/:/_}.log" \
                        "$binary" +wr_period=${pair%:*} +rd_period=${pair#*:}
                done ;;
            sync_bit)
                run_bench "verilator $bench" "$out/verilator_$bench.log" "$binary" ;;
            *)
                for pair in 8000:25000 13333:11111; do
                    run_bench "verilator $bench ${pair/:/ ps, } ps" "$out/verilator_${bench}_${pair/:/_}.log" \
                        "$binary" +src_period=${pair%:*} +dst_period=${pair#*:}
                done ;;
        esac
    done
fi

finish_results
