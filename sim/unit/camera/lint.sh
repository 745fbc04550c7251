#!/usr/bin/env bash
# ============================================================================
# lint.sh : verilator lint of every camera module
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${CAMERA_RTL:-$root/rtl/camera}
common=$root/rtl/common
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
out=$root/build/camera/lint
mkdir -p "$out"

failed=0
lint() {
    local top=$1
    shift
    if verilator --lint-only -Wall --top-module "$top" "$@" > "$out/$top.log" 2>&1 \
        && ! grep -q "^%" "$out/$top.log"; then
        echo "lint clean  $top"
    else
        echo "lint FAILED $top (see $out/$top.log)"
        failed=$((failed + 1))
    fi
}

lint crc16         "$rtl/crc16.v"
lint camera_rx     "$rtl/camera_rx.v" "$rtl/crc16.v"
lint camera_fifo   "$rtl/camera_fifo.v"
lint clock_monitor "$rtl/clock_monitor.v" "$common/sync_bit.v" "$common/reset_sync.v"
lint link_check    "$rtl/link_check.v" "$common/sync_bit.v"
lint camera_phy    "$here/lint.vlt" "$cells" "$rtl/camera_phy.v" "$common/sync_bit.v"

[ "$failed" -eq 0 ]
