#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the system-unit testbenches
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unittest/system
simulators=${UNIT_SIMULATORS:-icarus verilator}
mkdir -p "$out"
rm -f "$out"/*.log

source "$root/sim/unit/common/run_lib.sh"

rtl=$root/rtl/system
benches="register_bank frame_sync i2c_master mdio_master"
declare -A models=([i2c_master]="$here/i2c_target_model.v")

# The register domain with its clock tree and a clock monitor
domain_sources="$root/sim/models/EHXPLLL.v $rtl/clock_reset.v $rtl/register_domain.v $rtl/register_bank.v
    $rtl/frame_sync.v $rtl/i2c_master.v $rtl/mdio_master.v $root/rtl/camera/clock_monitor.v
    $root/rtl/common/sync_bit.v $root/rtl/common/reset_sync.v $root/rtl/common/reset_pipe.v"

if [[ " $simulators " == *" icarus "* ]]; then
    if build_icarus register_domain "$here/tb_register_domain.v" $domain_sources; then
        run_bench "icarus register_domain" "$out/icarus_register_domain.log" vvp -n "$out/tb_register_domain.vvp"
    fi

    # The same bench on the synthesized register domain with the ECP5 cell
    # models, whose flip-flops power up at their set or reset value
    cells=$(yosys-config --datdir 2> /dev/null)/ecp5
    printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > "$out/ecp5_cells.v"
    netlist_sources="$rtl/register_domain.v $rtl/register_bank.v $rtl/frame_sync.v $rtl/i2c_master.v"
    netlist_sources="$netlist_sources $rtl/mdio_master.v $root/rtl/common/sync_bit.v $root/rtl/common/reset_pipe.v"
    if ! yosys -q -l "$out/register_domain_synth.log" -p "read_verilog $netlist_sources;
            synth_ecp5 -nowidelut -top register_domain; write_verilog -noattr $out/register_domain_net.v" \
            > /dev/null 2>&1; then
        record_result "gate register_domain synthesis" 1 "see $out/register_domain_synth.log"
    elif iverilog -g2012 -Wno-timescale -I "$root/sim/unit/common" -I "$cells" -o "$out/tb_register_domain_gate.vvp" \
            "$here/tb_register_domain.v" "$out/register_domain_net.v" "$out/ecp5_cells.v" "$root/sim/models/EHXPLLL.v" "$root/sim/gate/DP16KD.v" \
            "$rtl/clock_reset.v" "$root/rtl/camera/clock_monitor.v" "$root/rtl/common/sync_bit.v" \
            "$root/rtl/common/reset_sync.v" "$root/rtl/common/reset_pipe.v" > "$out/gate_register_domain_build.log" 2>&1; then
        run_bench "gate register_domain" "$out/gate_register_domain.log" vvp -n "$out/tb_register_domain_gate.vvp"
    else
        record_result "gate register_domain build" 1 "$(grep -m2 -i error "$out/gate_register_domain_build.log")"
    fi
    for bench in $benches; do
        build_icarus "$bench" "$here/tb_$bench.v" "$rtl/$bench.v" "$root/rtl/common/sync_bit.v" ${models[$bench]:-} || continue
        run_bench "icarus $bench" "$out/icarus_$bench.log" vvp -n "$out/tb_$bench.vvp"
    done
    if build_icarus event_sync "$here/tb_event_sync.v" "$root/rtl/common/event_sync.v" "$root/rtl/common/pulse_sync.v"; then
        run_bench "icarus event_sync" "$out/icarus_event_sync.log" vvp -n "$out/tb_event_sync.vvp"
    fi
fi

if [[ " $simulators " == *" verilator "* ]]; then
    if build_verilator register_domain "$here/tb_register_domain.v" $domain_sources; then
        run_bench "verilator register_domain" "$out/verilator_register_domain.log" "$out/verilator/register_domain/tb"
    fi
    for bench in $benches; do
        build_verilator "$bench" "$here/tb_$bench.v" "$rtl/$bench.v" "$root/rtl/common/sync_bit.v" ${models[$bench]:-} || continue
        run_bench "verilator $bench" "$out/verilator_$bench.log" "$out/verilator/$bench/tb"
    done
    if build_verilator event_sync "$here/tb_event_sync.v" "$root/rtl/common/event_sync.v" "$root/rtl/common/pulse_sync.v"; then
        run_bench "verilator event_sync" "$out/verilator_event_sync.log" "$out/verilator/event_sync/tb"
    fi
fi

finish_results
