#!/usr/bin/env bash
# ============================================================================
# run_ooc.sh : frame store synthesis and out-of-context timing
# ============================================================================
# usage: run_ooc.sh [seed]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/store/ooc
seed=${1:-1}
mkdir -p "$out"
rm -f "$out"/*.json "$out"/stat_*.txt "$out"/pnr_*.log "$out"/status_* "$out"/summary.txt

sources="$root/rtl/common/sync_bit.v $root/rtl/common/async_fifo.v
    $root/rtl/store/store_port.v $root/rtl/store/sdram_ctrl.v $root/rtl/store/frame_store.v"

# Synthesis, whole store and each of its own units
for top in frame_store sdram_ctrl store_port; do
    yosys -q -l "$out/synth_$top.log" -p "read_verilog $(echo $sources);
        synth_ecp5 -nowidelut -top $top -json $out/$top.json;
        tee -o $out/stat_$top.txt stat"
done

# Place and route; a missed clock ends nextpnr with an error, which the
# check below reports
set +e
for run in frame_store:0 sdram_ctrl:166 store_port:120; do
    top=${run%%:*}
    UNIT_CLOCK_MHZ=${run##*:} nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$out/$top.json" --pre-pack "$here/store_ooc_clocks.py" \
        --report "$out/report_$top.json" --seed "$seed" > "$out/pnr_$top.log" 2>&1 &
done
wait
set -e

python3 "$here/check_ooc.py" "$out" | tee "$out/summary.txt"
