#!/usr/bin/env bash
# ============================================================================
# run_ooc.sh : out-of-context synthesis and timing of one search engine
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/flow/ooc/search_engine
seeds=${SEEDS:-"1 2 3 4"}
out=$root/build/engine/ooc
mkdir -p "$out"

# synthesis
yosys -q -l "$out/synth.log" -p "
read_verilog $root/rtl/search/search_engine_eval.v
read_verilog $root/rtl/search/search_engine_tree.v
read_verilog $root/rtl/search/search_engine.v
synth_ecp5 -nowidelut -top search_engine -json $out/search_engine.json
tee -q -o $out/stat.txt stat"

# place and route at 120 MHz, one process per seed
pids=""
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --freq 120 --placer static --seed "$seed" \
        --json "$out/search_engine.json" \
        --report "$out/report_$seed.json" \
        --log "$out/pnr_$seed.log" >/dev/null 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid" || true
done

python3 "$here/summary.py" "$out" $seeds
