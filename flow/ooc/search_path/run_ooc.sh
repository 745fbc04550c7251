#!/usr/bin/env bash
# ============================================================================
# run_ooc.sh : out-of-context synthesis and timing of search_path
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${SEARCH_PATH_OOC:-$root/build/stripe/ooc}
seed=${SEED:-1}
lpf=${LPF:-$here/search_path_ooc.lpf}
mkdir -p "$out"

sources="$root/rtl/search/search_path.v $root/rtl/search/live_census.v
         $root/rtl/search/census_unit.v $root/rtl/search/stripe_buffer.v
         $here/search_engine.v $here/search_path_ooc.v"

# ----------------------------------------------------------------------------
# synthesis, per module and flat
# ----------------------------------------------------------------------------

yosys -q -l "$out/synth_modules.log" -p "
    read_verilog $(echo $sources)
    synth_ecp5 -nowidelut -noflatten -top search_path_ooc
    tee -o $out/modules.txt stat
"

yosys -q -l "$out/synth_flat.log" -p "
    read_verilog $(echo $sources)
    synth_ecp5 -nowidelut -top search_path_ooc -json $out/search_path_ooc.json
    tee -o $out/flat.txt stat
"

# ----------------------------------------------------------------------------
# place and route at 120 MHz
# ----------------------------------------------------------------------------

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --seed "$seed" \
    --json "$out/search_path_ooc.json" --lpf "$lpf" \
    --textcfg "$out/search_path_ooc.config" --report "$out/report.json" \
    -l "$out/pnr.log"

# ----------------------------------------------------------------------------
# summary
# ----------------------------------------------------------------------------

{
    awk '/^=== / { name = $2; sub(/^\$paramod\\/, "", name); sub(/\\.*/, "", name) }
         /^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD)$/ { printf "%-16s %-11s %6d\n", name, $2, $1 }' \
        "$out/modules.txt"
    grep -E "Max frequency for clock" "$out/pnr.log" | tail -1
} | tee "$out/summary.txt"

grep -q "PASS at 120.00 MHz" "$out/summary.txt"
