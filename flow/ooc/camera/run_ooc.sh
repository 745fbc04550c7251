#!/usr/bin/env bash
# ============================================================================
# run_ooc.sh : camera path synthesis and out-of-context place and route
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/camera/ooc
seed=${1:-1}
mkdir -p "$out"
rm -f "$out"/report.json "$out"/stat_*.txt "$out"/summary.txt "$out"/parameters.ys

sources="$here/camera_ooc.v
    $root/rtl/camera/camera_rx.v $root/rtl/camera/crc16.v $root/rtl/camera/camera_fifo.v
    $root/rtl/camera/clock_monitor.v $root/rtl/camera/link_check.v
    $root/rtl/common/sync_bit.v $root/rtl/common/reset_sync.v"

# Every unit takes the parameters of its instance in camera_path, applied to
# the module itself, so the units alone and those of camera_ooc are built alike.
python3 "$here/unit_parameters.py" > "$out/parameters.ys"

# Utilization of each unit alone
for unit in camera_rx camera_fifo clock_monitor link_check; do
    yosys -q -l "$out/synth_$unit.log" -p "read_verilog $(echo $sources);
        script $out/parameters.ys;
        synth_ecp5 -nowidelut -top $unit;
        tee -o $out/stat_$unit.txt stat"
done

# Flat netlist for timing
yosys -q -l "$out/synth.log" -p "read_verilog $(echo $sources);
    script $out/parameters.ys;
    synth_ecp5 -nowidelut -top camera_ooc -json $out/camera_ooc.json;
    tee -o $out/stat.txt stat"

# A timing failure ends nextpnr with an error; the check below reports it.
set +e
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$out/camera_ooc.json" --pre-pack "$here/camera_ooc_clocks.py" \
    --report "$out/report.json" --seed "$seed" > "$out/pnr.log" 2>&1
echo $? > "$out/pnr_status"
set -e

python3 "$here/check_ooc.py" "$out" | tee "$out/summary.txt"
