#!/usr/bin/env bash
# ============================================================================
# run_tests.sh : build and run the camera unit tests
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${CAMERA_RTL:-$root/rtl/camera}
out=${CAMERA_SIM_OUT:-$root/build/camera/sim}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp

sources=(
    "$here/camera_tb.v" "$here/camera_head.v"
    "$here/EHXPLLL.v" "$here/ECLKSYNCB.v" "$here/CLKDIVF.v" "$here/IDDR71B.v"
    "$rtl/camera_phy.v" "$rtl/camera_rx.v" "$rtl/crc16.v" "$rtl/camera_fifo.v"
    "$rtl/clock_monitor.v" "$rtl/link_check.v"
    "$root/rtl/common/sync_bit.v" "$root/rtl/common/reset_sync.v"
    "$root/rtl/common/gray_sync.v"
)

# Short lines for most tests, full-length lines for the timing limits
iverilog -g2005 -Wall -Wno-timescale -s camera_tb -o "$out/short.vvp" "${sources[@]}" \
    || { echo "0 passed, 1 failed (build)"; exit 1; }
iverilog -g2005 -Wall -Wno-timescale -s camera_tb -o "$out/full.vvp" \
    -P camera_tb.FRAME_LINES=10 -P camera_tb.LINE_PIXELS=1280 -P camera_tb.LINE_WORDS=1600 \
    -P camera_tb.LINE_TIMEOUT=3200 -P camera_tb.SYNC_PERIOD=50000 "${sources[@]}" \
    || { echo "0 passed, 1 failed (build)"; exit 1; }

# Camera FIFO alone, at 2,048 and 4,096 entries
for depth in 11 12; do
    iverilog -g2005 -Wall -Wno-timescale -s camera_fifo_tb -o "$out/fifo$depth.vvp" \
        -P camera_fifo_tb.DEPTH_LOG2=$depth "$here/camera_fifo_tb.v" "$rtl/camera_fifo.v" \
        || { echo "0 passed, 1 failed (build)"; exit 1; }
done

short_tests="clean crc_error tag_error sequence_error dropped_line short_line bad_code
    stray_code dropped_frame line_timeout pad_refused loss_mid_line loss_mid_frame
    loss_lock loss_window loss_blanking loss_after_last_line soft_reset search_reset head_reboot missed_sync"

{
    for test in $short_tests; do
        echo "short $test $test"
    done
    # Head and receiver bit orders
    echo "short clean_reversed clean +head_order=1 +bit_order=1"
    echo "short loss_mid_line_reversed loss_mid_line +head_order=1 +bit_order=1"
    echo "short order_mismatch_head order_mismatch +head_order=1"
    echo "short order_mismatch_rx order_mismatch +bit_order=1"
    echo "short order_switch order_switch +head_order=1"
    echo "short order_switch_back order_switch +bit_order=1"
    echo "short order_upset order_upset"
    echo "short order_upset_reversed order_upset +head_order=1 +bit_order=1"
    echo "full late_early_limit late_early_limit +latency_us=20"
    echo "full late_late_limit late_late_limit +latency_us=670"
    echo "full timeout_full timeout_full"
    # Camera FIFO read resets
    for depth in 11 12; do
        echo "fifo$depth fifo${depth}_resets fifo_resets"
        echo "fifo$depth fifo${depth}_short fifo_short +resets=200 +reset_max=3 +seed=5"
        echo "fifo$depth fifo${depth}_stall fifo_stall +stall=20 +seed=3"
        echo "fifo$depth fifo${depth}_reg fifo_reg +reg_resets=4 +resets=8 +seed=7"
        echo "fifo$depth fifo${depth}_drift fifo_drift +write_period=24987 +seed=11"
    done
} | grep -E "${1:-.}" > "$out/list"

run_one() {
    read -r image log test extra <<< "$1"
    vvp -n "$2/$image.vvp" "+test=$test" $extra > "$2/$log.log" 2>&1
}
export -f run_one

tr '\n' '\0' < "$out/list" | xargs -0 -P "${JOBS:-$(nproc)}" -I{} bash -c 'run_one "$1" "$2"' _ {} "$out"

passed=0
failed=0
while read -r image log test extra; do
    # A line beginning with ERROR is an assertion of the RTL (the camera
    # FIFO's pointer compare), and fails the test that printed it.
    if grep -q "^PASS $test\$" "$out/$log.log" && ! grep -q "^ERROR" "$out/$log.log"; then
        passed=$((passed + 1))
        echo "PASS $log"
    else
        failed=$((failed + 1))
        echo "FAIL $log (see $out/$log.log)"
    fi
done < "$out/list"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
