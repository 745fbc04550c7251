#!/usr/bin/env bash
# ============================================================================
# run_ooc.sh : reg-domain synthesis and out-of-context timing
# ============================================================================
# usage: run_ooc.sh [seed]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
seed=${1:-1}
out=$root/build/registers/ooc/seed$seed
mkdir -p "$out"
rm -f "$out"/*.json "$out"/stat.txt "$out"/pnr.log "$out"/summary.txt

sources="$root/rtl/system/register_domain.v $root/rtl/system/register_bank.v $root/rtl/system/frame_sync.v
    $root/rtl/system/i2c_master.v $root/rtl/system/mdio_master.v $root/rtl/common/sync_bit.v
    $root/rtl/common/reset_pipe.v"

# The pin registers have no I/O cell to go to out of context, so their
# placement attribute is dropped here.
yosys -q -l "$out/synth.log" -p "read_verilog $(echo $sources);
    synth_ecp5 -nowidelut -top register_domain;
    setattr -unset syn_useioff;
    write_json $out/registers.json;
    tee -o $out/stat.txt stat"

# A missed clock ends nextpnr with an error, which the check reports
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json "$out/registers.json" --pre-pack "$here/registers_clocks.py" \
    --report "$out/report.json" --seed "$seed" > "$out/pnr.log" 2>&1 || true

python3 "$here/check_ooc.py" "$out" | tee "$out/summary.txt"
