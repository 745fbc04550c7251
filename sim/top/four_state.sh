#!/bin/sh
# ============================================================================
# four_state.sh : four-state run on the RTL and on an unreset copy
# ============================================================================
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
WORK=$ROOT/build/four_state
rm -rf "$WORK"
mkdir -p "$WORK/tree"

# RTL as checked out
rtl_code=0
TAG=_four_state sh sim/top/run.sh icarus > "$WORK/rtl.log" 2>&1 || rtl_code=$?

# Copy whose frame-sync phase counter is left without reset
PLANTED=rtl/system/frame_sync.v
cp -r rtl sim model tests "$WORK/tree/"
sed -i "/if (rst) begin/,/end else begin/{/phase *<= 32'd0;/d}" "$WORK/tree/$PLANTED"
removed=$(diff "$PLANTED" "$WORK/tree/$PLANTED" | grep -c '^<' || true)
planted_code=0
if [ "$removed" -eq 1 ]; then
    sh "$WORK/tree/sim/top/run.sh" icarus > "$WORK/planted.log" 2>&1 || planted_code=$?
fi

# The RTL passes, the copy fails on an unknown output
grep -E '^FAIL' "$WORK/rtl.log" | head -20 || true
rtl_line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$WORK/rtl.log" | tail -n 1 || true)
echo "RTL: ${rtl_line:-no closing line} (exit $rtl_code)"
caught=$(grep -c '^FAIL bench no unknown' "$WORK/planted.log" 2> /dev/null || true)
echo "$PLANTED without the phase reset: $removed line removed, exit $planted_code, $caught unknown-output checks failed"
grep -E '^@@X' "$WORK/tree/build/simtop/icarus/sim.log" 2> /dev/null | head -3 || true

failed=0
if [ "$rtl_code" -ne 0 ] || [ "${rtl_line#* passed, }" != "0 failed" ]; then
    failed=$((failed + 1))
fi
if [ "$removed" -ne 1 ] || [ "$planted_code" -eq 0 ] || [ "${caught:-0}" -eq 0 ]; then
    echo "FAIL the register left without reset was not caught"
    failed=$((failed + 1))
fi
echo "$((2 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
