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

# FIFO shapes beside the default 16 x 32: WIDTH:DEPTH_LOG2:FETCH_ON_POP. The
# first three are built from DP16KD blocks in synthesis.
fifo_shapes="36:10:1 36:10:0 33:9:1 32:4:0"
shape_pairs="25000:8000 13333:11111"
# Parameters of a shape as options, each NAME=VALUE after PREFIX, or as
# yosys chparam settings when PREFIX is -set
shape_options() {
    local shape=$1 prefix=$2 setting
    for setting in WIDTH=${shape%%:*} DEPTH_LOG2=$(echo "$shape" | cut -d: -f2) FETCH_ON_POP=${shape##*:}; do
        if [ "$prefix" = -set ]; then
            echo -n "-set ${setting/=/ } "
        else
            echo -n "$prefix$setting "
        fi
    done
}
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
    # FIFO shapes and planted FIFO faults
    # ------------------------------------------------------------------------
    for shape in $fifo_shapes; do
        name=async_fifo_${shape//:/_}
        build_icarus "$name" "$here/tb_async_fifo.v" $icarus_fifo_sources \
            $(shape_options "$shape" -Ptb_async_fifo.) || continue
        for pair in $shape_pairs; do
            run_bench "icarus async_fifo $shape, ${pair/:/ ps, } ps" "$out/icarus_${name}_${pair/:/_}.log" \
                vvp -n "$out/tb_$name.vvp" +wr_period=${pair%:*} +rd_period=${pair#*:}
        done
    done

    # A word fetched into an empty output stage is dropped, or the fetch
    # waits one cycle more. The bench must fail on each, in the named test.
    mkdir -p "$out/planted"
    sed "s/^                ram_valid <= 1'b1;\$/                ram_valid <= out_valid;/" \
        "$out/patched/async_fifo.v" > "$out/planted/async_fifo_drop.v"
    sed "s/ram_pointer != wr_pointer_seen/ram_pointer != wr_pointer_late/" \
        "$out/patched/async_fifo.v" > "$out/planted/async_fifo_late.v"
    for plant in drop:fill_and_drain late:first_word_latency; do
        variant=${plant%%:*}
        caught_by=${plant#*:}
        name="icarus async_fifo planted $variant caught by $caught_by"
        if cmp -s "$out/patched/async_fifo.v" "$out/planted/async_fifo_$variant.v"; then
            record_result "$name" 1 "async_fifo.v no longer matches the edit"
            continue
        fi
        build_icarus "async_fifo_$variant" "$here/tb_async_fifo.v" "$out/planted/async_fifo_$variant.v" \
            $rtl/sync_bit.v || continue
        log=$out/icarus_async_fifo_planted_$variant.log
        timeout "${UNIT_TIMEOUT:-900}" vvp -n "$out/tb_async_fifo_$variant.vvp" +wr_period=25000 +rd_period=11111 \
            > "$log" 2>&1
        if grep -q "^FAIL $caught_by " "$log"; then
            record_result "$name" 0 "$(grep -m1 "^  FAIL $caught_by" "$log" | sed 's/^ *//')"
        else
            record_result "$name" 1 "not caught, see $log"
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

# ----------------------------------------------------------------------------
# Synthesized FIFOs on the DP16KD model
# ----------------------------------------------------------------------------
# Each block RAM shape is synthesized alone, every block of it must have its
# output register, and the FIFO bench runs on the netlist with the gate-level
# DP16KD model. A copy of the model whose output register ignores OCEB must
# fail.
build_netlist_bench() {
    local name=$1 shape=$2 model=$3
    shift 3
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
        -I"$here" $library -v "$model" --top-module tb_async_fifo $(shape_options "$shape" -G) \
        -Mdir "$out/netlist/$name" -o tb "$here/tb_async_fifo.v" "$@" > "$out/netlist/${name}_build.log" 2>&1 \
        || { record_result "verilator $name build" 1 "$(grep -m2 '%Error' "$out/netlist/${name}_build.log")"; return 1; }
}

if [[ " $simulators " == *" verilator "* ]]; then
    share=$(yosys-config --datdir 2> /dev/null)
    if ! command -v yosys > /dev/null || [ -z "$share" ]; then
        record_result "netlist FIFOs" 1 "yosys not found"
    else
        mkdir -p "$out/netlist"
        library="-I$share/ecp5 -v $share/ecp5/common_sim.vh -v $share/ecp5/ccu2c_sim.vh -v $share/simcells.v"
        model=$root/sim/gate/DP16KD.v
        sed 's/^            if (OCEB)$/            if (1'"'"'b1)/' "$model" > "$out/netlist/DP16KD_planted.v"

        for shape in 36:10:1 36:10:0 33:9:1; do
            name=netlist_${shape//:/_}
            netlist=$out/netlist/$name.v
            if ! yosys -q -l "$out/netlist/${name}_synth.log" -p "read_verilog ${sources[async_fifo]};
                    chparam $(shape_options "$shape" -set) async_fifo;
                    synth_ecp5 -nowidelut -top async_fifo; rename async_fifo async_fifo_netlist;
                    write_verilog -noexpr $netlist" > /dev/null 2>&1; then
                record_result "synthesis of async_fifo $shape" 1 "$(grep -m1 ERROR "$out/netlist/${name}_synth.log")"
                continue
            fi
            blocks=$(grep -c '^  DP16KD #($' "$netlist")
            registered=$(grep -c '^    .REGMODE_B("OUTREG"),$' "$netlist")
            expected=$(( (${shape%%:*} + 17) / 18 ))
            [ "$blocks" -eq "$expected" ] && [ "$registered" -eq "$expected" ]
            record_result "synthesis of async_fifo $shape, DP16KD with REGMODE_B OUTREG" $? \
                "$registered of $blocks blocks registered, $expected expected"

            python3 "$root/sim/gate/wrapper.py" "$netlist" --module async_fifo_netlist --top async_fifo \
                $(shape_options "$shape" --parameter=) -o "$out/netlist/${name}_shell.v" > /dev/null
            build_netlist_bench "$name" "$shape" "$model" "$out/netlist/${name}_shell.v" "$netlist" || continue
            for pair in $shape_pairs; do
                run_bench "verilator netlist $shape, ${pair/:/ ps, } ps" "$out/netlist/${name}_${pair/:/_}.log" \
                    "$out/netlist/$name/tb" +wr_period=${pair%:*} +rd_period=${pair#*:}
            done
        done

        name=netlist_36_10_1
        if cmp -s "$model" "$out/netlist/DP16KD_planted.v"; then
            record_result "netlist with OCEB ignored" 1 "DP16KD.v no longer matches the edit"
        elif [ -f "$out/netlist/$name.v" ] && build_netlist_bench planted 36:10:1 "$out/netlist/DP16KD_planted.v" \
                "$out/netlist/${name}_shell.v" "$out/netlist/$name.v"; then
            log=$out/netlist/planted.log
            timeout "${UNIT_TIMEOUT:-900}" "$out/netlist/planted/tb" +wr_period=25000 +rd_period=8000 > "$log" 2>&1
            if grep -q '^FAIL fill_and_drain ' "$log"; then
                record_result "netlist with OCEB ignored is caught" 0 "$(grep -m1 '^  FAIL' "$log" | sed 's/^ *//')"
            else
                record_result "netlist with OCEB ignored is caught" 1 "not caught, see $log"
            fi
        fi
    fi
fi

finish_results
