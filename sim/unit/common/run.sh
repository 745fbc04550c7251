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

# reg 50 MHz to check 75 MHz, bound in check cycles
copy_latency_run="+src_period=20000 +dst_period=13333 +copy_bound=17"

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
        if [ "$bench" = config_cdc ]; then
            run_bench "icarus config_cdc copy latency" "$out/icarus_config_cdc_copy_latency.log" \
                vvp -n "$out/tb_config_cdc.vvp" $copy_latency_run
        fi
    done

    # ------------------------------------------------------------------------
    # Copy latency with routed delays
    # ------------------------------------------------------------------------
    # The zero-delay runs leave the routed delay of each crossing unused. This
    # copy delays request, acknowledge and the held word into their first
    # destination flop by just under the 13.3 ns bound that the crossing list
    # allows in both directions.
    routed_delay=13200
    mkdir -p "$out/routed" "$out/planted"
    sed -e '1i `timescale 1ps / 1ps' \
        -e 's/^        acknowledge_meta <= acknowledge;$/        acknowledge_meta <= acknowledge_routed;/' \
        -e 's/^        request_meta <= request;$/        request_meta <= request_routed;/' \
        -e 's/^            dst_data    <= hold;$/            dst_data    <= hold_routed;/' \
        -e '/^    (\* async_reg = "true" \*) reg acknowledge_sync = 1.b0;$/a\
    wire             acknowledge_routed;\
    wire             request_routed;\
    wire [WIDTH-1:0] hold_routed;\
    assign #'"$routed_delay"' acknowledge_routed = acknowledge;\
    assign #'"$routed_delay"' request_routed = request;\
    assign #'"$routed_delay"' hold_routed = hold;' \
        "$rtl/config_cdc.v" > "$out/routed/config_cdc.v"

    # Planted fault: one more request stage
    sed -e 's/^        request_mid  <= request_meta;$/        request_extra <= request_meta;\n        request_mid   <= request_extra;/' \
        -e '/^    (\* async_reg = "true" \*) reg request_mid  = 1.b0;$/a\
    reg request_extra = 1'"'"'b0;' \
        "$out/routed/config_cdc.v" > "$out/planted/config_cdc.v"

    if [ "$(grep -c '_routed;$' "$out/routed/config_cdc.v")" -ne 6 ] \
            || [ "$(grep -c 'request_extra' "$out/planted/config_cdc.v")" -ne 3 ]; then
        record_result "icarus config_cdc routed and planted copies" 1 "config_cdc.v no longer matches the edits"
    else
        if build_icarus config_cdc_routed "$here/tb_config_cdc.v" "$out/routed/config_cdc.v" $rtl/sync_bit.v; then
            run_bench "icarus config_cdc copy latency, routed delays" "$out/icarus_config_cdc_routed.log" \
                vvp -n "$out/tb_config_cdc_routed.vvp" $copy_latency_run
        fi
        if build_icarus config_cdc_planted "$here/tb_config_cdc.v" "$out/planted/config_cdc.v" $rtl/sync_bit.v; then
            log=$out/icarus_config_cdc_planted.log
            timeout "${UNIT_TIMEOUT:-900}" vvp -n "$out/tb_config_cdc_planted.vvp" $copy_latency_run > "$log" 2>&1
            if grep -q '^FAIL write_to_copy_latency' "$log" && grep -q '^0 passed, 1 failed$' "$log"; then
                record_result "icarus config_cdc copy latency catches an extra request stage" 0 \
                    "$(grep '^FAIL write_to_copy_latency' "$log")"
            else
                record_result "icarus config_cdc copy latency catches an extra request stage" 1 "not caught, see $log"
            fi
        fi
    fi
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
        if [ "$bench" = config_cdc ]; then
            run_bench "verilator config_cdc copy latency" "$out/verilator_config_cdc_copy_latency.log" \
                "$binary" $copy_latency_run
        fi
    done
fi

finish_results
