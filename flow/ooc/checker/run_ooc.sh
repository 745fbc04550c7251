#!/bin/bash
# ============================================================================
# run_ooc.sh : checker_path out-of-context synthesis and timing
# ============================================================================
# usage: run_ooc.sh [seed ...]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
flow=$root/flow/ooc/checker
build=$root/build/checker/ooc
seeds=${*:-"1 2 3 4"}
mkdir -p "$build"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
yosys -q -l "$build/synth.log" -p "
    read_verilog -defer $root/rtl/common/sync_bit.v $root/rtl/common/async_fifo.v
    read_verilog -defer $root/rtl/checker/checker_ram.v $root/rtl/checker/checker_out_fifo.v
    read_verilog -defer $root/rtl/checker/hole_fill.v $root/rtl/checker/consistency_checker.v
    read_verilog -defer $root/rtl/checker/checker_path.v
    synth_ecp5 -nowidelut -top checker_path -json $build/checker_path.json
    tee -q -o $build/synth_stat.txt stat" || { echo "FAIL synthesis"; exit 1; }

# ---------------------------------------------------------------------------
# Place and route, seeds side by side
# ---------------------------------------------------------------------------
# The static placer did not converge here on three seeds of four (block RAM
# overlap held at 15% after 19,600 iterations), so this unit uses heap.
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$build/checker_path.json" --sdc "$flow/checker_clocks.sdc" \
        --placer heap --seed "$seed" --threads 2 \
        --report "$build/report_$seed.json" --log "$build/pnr_$seed.log" \
        > /dev/null 2>&1 &
done
wait

python3 "$flow/ooc_summary.py" "$build" $seeds
