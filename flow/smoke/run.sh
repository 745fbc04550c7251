#!/usr/bin/env bash
# ============================================================================
# run.sh : pinout smoke test through synthesis, routing and packing
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PINOUT_BUILD:-$root/build/pinout}/smoke
lpf=$root/constraints/risnjak.lpf
rm -rf "$out"
mkdir -p "$out"

# Pin check
python3 "$root/scripts/check_pins.py"

# Synthesis
yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/flow/smoke/smoke_top.v $root/flow/smoke/smoke_camera.v
    read_verilog $root/rtl/system/clock_reset.v
    read_verilog $root/rtl/common/reset_sync.v $root/rtl/common/sync_bit.v
    synth_ecp5 -top smoke_top -json $out/smoke.json"

# Place and route
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 \
    --json "$out/smoke.json" --lpf "$lpf" \
    --write "$out/routed.json" --textcfg "$out/smoke.config" \
    --report "$out/report.json" --log "$out/nextpnr.log" --quiet

# Bitstream
ecppack "$out/smoke.config" "$out/smoke.bit"

# Results
python3 "$root/flow/smoke/check_smoke.py" "$out" "$lpf"
