#!/usr/bin/env bash
# ============================================================================
# run_ooc.sh : one Ethernet port, synthesis and out-of-context timing
# ============================================================================
# usage: run_ooc.sh [seed ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/ethernet/ooc
seeds=${*:-"1 2 3 4"}
mkdir -p "$out"
rm -f "$out"/*.json "$out"/*.log "$out"/stat.txt "$out"/summary.txt

sources=$(ls "$root"/rtl/net/*.v)
sources="$sources $root/rtl/common/sync_bit.v $root/rtl/common/reset_sync.v
    $root/rtl/common/config_cdc.v $root/rtl/common/pulse_sync.v $root/rtl/common/event_sync.v
    $root/rtl/common/async_fifo.v $root/rtl/common/reset_pipe.v"

# Synthesis, then pads on the RGMII data and control pins. The DDR cells
# are packed into the I/O logic of their pads, which nextpnr allows only on a
# placed pin. The receive clock keeps its port net, so that its constraint
# and its figure carry its name.
yosys -q -l "$out/synth.log" -p "read_verilog $(echo $sources);
    synth_ecp5 -nowidelut -top ethernet_port;
    tee -q -o $out/stat.txt stat;
    iopadmap -bits -inpad TRELLIS_IO O:B -outpad TRELLIS_IO I:B w:rgmii_rxd w:rgmii_rx_ctl w:rgmii_tx*;
    write_json $out/ethernet_port.json"

python3 "$here/check_rgmii_io.py" "$out/ethernet_port.json" | tee "$out/rgmii_io.txt"

# The pad check must flag each of the four pins of its fault case
yosys -q -l "$out/synth_faults.log" -p "read_verilog $root/tests/cases/rgmii_io_faults.v;
    synth_ecp5 -nowidelut -top rgmii_io_faults;
    iopadmap -bits -inpad TRELLIS_IO O:B -outpad TRELLIS_IO I:B w:rgmii_*;
    write_json $out/rgmii_io_faults.json"
if python3 "$here/check_rgmii_io.py" "$out/rgmii_io_faults.json" > "$out/rgmii_io_faults.txt" ||
        [ "$(grep -c FAIL "$out/rgmii_io_faults.txt")" != 4 ]; then
    echo "FAIL the pad check did not flag the four faulty pins"
    cat "$out/rgmii_io_faults.txt"
    exit 1
fi
echo "pad check flags the four faulty pins of its fault case"

# Place and route, seeds side by side. A missed clock ends nextpnr with an
# error, which the check below reports.
jobs=${OOC_JOBS:-4}
for seed in $seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    LPF=$root/constraints/risnjak.lpf nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --out-of-context --placer static --seed "$seed" \
        --json "$out/ethernet_port.json" --pre-pack "$here/ethernet_port_clocks.py" \
        --report "$out/report_$seed.json" --log "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

python3 "$here/check_ooc.py" "$out" $seeds | tee "$out/summary.txt"
