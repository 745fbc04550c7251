#!/usr/bin/env bash
# ============================================================================
# run_ooc.sh : frame store synthesis and out-of-context timing
# ============================================================================
# usage: run_ooc.sh [seed ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/store/ooc
seeds=${*:-"1 2 3 4"}
mkdir -p "$out"
rm -f "$out"/*.json "$out"/stat_*.txt "$out"/pnr_*.log "$out"/summary.txt

sources="$root/rtl/common/sync_bit.v $root/rtl/common/async_fifo.v
    $root/rtl/store/store_port.v $root/rtl/store/sdram_ctrl.v $root/rtl/store/frame_store.v"

# Synthesis, whole store and each of its own units
for top in frame_store sdram_ctrl store_port; do
    yosys -q -l "$out/synth_$top.log" -p "read_verilog $(echo $sources);
        synth_ecp5 -nowidelut -top $top -json $out/$top.json;
        tee -q -o $out/stat_$top.txt stat"
done

# Place and route: the whole store on every seed and each unit alone on the
# first, three processes at a time unless OOC_JOBS says otherwise. A missed
# clock ends nextpnr with an error, which the check below reports.
first=${seeds%% *}
jobs=""
for seed in $seeds; do
    jobs="$jobs frame_store:0:$seed"
done
jobs="$jobs sdram_ctrl:166:$first store_port:120:$first"

echo $jobs | tr ' ' '\n' | xargs -P "${OOC_JOBS:-3}" -I{} sh -c '
    run={}
    top=${run%%:*}
    rest=${run#*:}
    export UNIT_CLOCK_MHZ=${rest%%:*}
    seed=${rest#*:}
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$1/$top.json" --pre-pack "$2/store_ooc_clocks.py" \
        --placer static --seed "$seed" \
        --report "$1/report_${top}_$seed.json" --log "$1/pnr_${top}_$seed.log" \
        > /dev/null 2>&1 || true
' _ "$out" "$here"

python3 "$here/check_ooc.py" "$out" $seeds | tee "$out/summary.txt"
