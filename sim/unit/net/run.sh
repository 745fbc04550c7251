#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the Ethernet port testbench
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unittest/net
simulators=${UNIT_SIMULATORS:-icarus verilator}
mkdir -p "$out"
rm -f "$out"/*.log

source "$root/sim/unit/common/run_lib.sh"

rtl=$root/rtl
common_cells="$rtl/common/sync_bit.v $rtl/common/reset_sync.v $rtl/common/reset_pipe.v $rtl/common/config_cdc.v $rtl/common/pulse_sync.v $rtl/common/event_sync.v"
net_sources="$rtl/net/ethernet_port.v $rtl/net/flow_framer.v $rtl/net/mac_tx.v $rtl/net/rgmii_tx.v
    $rtl/net/rgmii_rx.v $rtl/net/command_rx.v $rtl/net/reg_command.v $rtl/net/crc32_byte.v
    $rtl/system/register_bank.v $here/ODDRX1F.v $here/IDDRX1F.v"

if [[ " $simulators " == *" icarus "* ]]; then
    if build_icarus ethernet_port "$here/tb_ethernet_port.v" $net_sources $common_cells "$rtl/common/async_fifo.v"; then
        run_bench "icarus ethernet_port" "$out/icarus_ethernet_port.log" vvp -n "$out/tb_ethernet_port.vvp"
    fi
fi

if [[ " $simulators " == *" verilator "* ]]; then
    if build_verilator ethernet_port "$here/tb_ethernet_port.v" $net_sources $common_cells "$rtl/common/async_fifo.v"; then
        run_bench "verilator ethernet_port" "$out/verilator_ethernet_port.log" "$out/verilator/ethernet_port/tb"
    fi
fi

# Transmit clock shift: the design's own and two at the window's edges pass,
# one step outside each edge and no shift must be caught by the PHY model
models=$root/sim/models
phase_sources="$here/tb_rgmii_phase.v $models/EHXPLLL.v $models/ODDRX1F.v $models/rgmii_phy_model.v
    $rtl/system/clock_reset.v $rtl/common/reset_sync.v $rtl/common/reset_pipe.v $rtl/common/sync_bit.v
    $rtl/net/rgmii_tx.v"

if [[ " $simulators " == *" icarus "* ]]; then
    if build_icarus rgmii_phase $phase_sources; then
        run_bench "icarus rgmii_phase" "$out/icarus_rgmii_phase.log" vvp -n "$out/tb_rgmii_phase.vvp"
    fi
fi

if [[ " $simulators " == *" verilator "* ]]; then
    if build_verilator rgmii_phase $phase_sources; then
        run_bench "verilator rgmii_phase" "$out/verilator_rgmii_phase.log" "$out/verilator/rgmii_phase/tb"
    fi
fi

finish_results
