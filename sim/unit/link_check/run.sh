#!/usr/bin/env bash
# ============================================================================
# run.sh : link check against release 1.0, and directed cases
# ============================================================================
set -uo pipefail

for tool in git iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL  $tool not found"
        exit 1
    fi
done

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${LINK_CHECK_SIM:-$root/build/link_check/sim}
cycles=${CYCLES:-300000}
jobs=${JOBS:-4}
limit=${RUN_LIMIT:-900}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.exit

# reference from the release 1.0 commit
release=4747b51
if ! git -C "$root" show "$release:rtl/camera/link_check.v" \
        | sed 's/^module link_check /module link_check_release /' > "$out/link_check_release.v" \
        || ! grep -q "^module link_check_release " "$out/link_check_release.v"; then
    echo "FAIL  no release $release link check"
    exit 1
fi

# builds, the second without the line number check, which the comparison must find.
# The directed bench runs on the link check, on a copy that keeps the previous
# frame over a missed step and on release 1.0, and the last two must fail it.
build() {
    iverilog -g2005 -Wall -Wno-timescale -s tb_link_check -o "$out/$1.vvp" \
        "$here/tb_link_check.v" "$out/link_check_release.v" "$2" \
        "$root/rtl/common/sync_bit.v" > "$out/build_$1.log" 2>&1
}

build_directed() {
    iverilog -g2012 -Wall -Wno-timescale -I "$root/sim/unit/common" -s "$3" \
        -o "$out/$1.vvp" "$here/$3.v" "$2" "$root/rtl/common/sync_bit.v" \
        > "$out/build_$1.log" 2>&1
}

build_wrap() {
    build_directed "$1" "$2" tb_link_wrap
}

# The hold bench must also fail on release 1.0, which neither holds a line
# start on line_ready nor keeps a clock loss for the MISSED record.
build_hold() {
    build_directed "$1" "$2" tb_link_hold
}

sed 's/start_ok    = !line_open \&\& judge_frame_tag \&\& judge_line_next;/start_ok    = !line_open \&\& judge_frame_tag;/' \
    "$root/rtl/camera/link_check.v" > "$out/link_check_planted.v"
sed "/if (missed_step)\$/{N;/previous_valid <= 1'b0;/d}" \
    "$root/rtl/camera/link_check.v" > "$out/link_check_keep.v"
git -C "$root" show "$release:rtl/camera/link_check.v" > "$out/link_check_1_0.v"
status=0
if ! build tb "$root/rtl/camera/link_check.v" || ! build planted "$out/link_check_planted.v" \
        || ! build_wrap wrap "$root/rtl/camera/link_check.v" \
        || ! build_wrap wrap_keep "$out/link_check_keep.v" \
        || ! build_wrap wrap_release "$out/link_check_1_0.v" \
        || ! build_hold hold "$root/rtl/camera/link_check.v" \
        || ! build_hold hold_release "$out/link_check_1_0.v" \
        || cmp -s "$root/rtl/camera/link_check.v" "$out/link_check_planted.v" \
        || cmp -s "$root/rtl/camera/link_check.v" "$out/link_check_keep.v"; then
    echo "FAIL  build (see $out/build_*.log), or a fault was not planted"
    exit 1
fi

# seeds with fault rates from 1 to 1/40 of the base rates
runs="wrap:0:1 wrap_keep:0:1 wrap_release:0:1 hold:0:1 hold_release:0:1"
for seed in 1 2 3 4 5 6 7 8; do
    quiet=$(( seed % 4 == 1 ? 1 : seed % 4 == 2 ? 3 : seed % 4 == 3 ? 10 : 40 ))
    runs="$runs tb:$seed:$quiet"
done
runs="$runs planted:1:3"

run_one() {
    IFS=: read -r image seed quiet <<< "$1"
    timeout -k 10 "$4" vvp -n "$2/$image.vvp" +seed="$seed" +quiet="$quiet" +cycles="$3" \
        > "$2/${image}_$seed.log" 2>&1
    echo $? > "$2/${image}_$seed.exit"
}
export -f run_one
echo $runs | tr ' ' '\n' | xargs -P "$jobs" -I{} bash -c 'run_one "$1" "$2" "$3" "$4"' _ {} "$out" "$cycles" "$limit"

# every run equal, with clean and faulty frames among them
totals=(0 0 0 0 0 0)
for seed in 1 2 3 4 5 6 7 8; do
    log="$out/tb_$seed.log"
    summary=$(grep -E '^cycles ' "$log")
    if grep -q '^EQUIVALENT$' "$log" && [[ $summary =~ starts\ ([0-9]+).*missed\ ([0-9]+)\ tag\ ([0-9]+)\ sequence\ ([0-9]+)\ good\ ([0-9]+)\ flagged\ ([0-9]+)\ lost\ ([0-9]+) ]] \
            && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
        echo "PASS  seed $seed: $summary"
        for index in 0 1 2 3 4 5; do
            totals[index]=$(( totals[index] + BASH_REMATCH[index + 2] ))
        done
    else
        echo "FAIL  seed $seed: $(grep -E '^(MISMATCH|DIFFERENT)' "$log" | head -2 | tr '\n' ' ')${summary:-no result line}"
        status=1
    fi
done
if [ "${totals[0]}" -gt 0 ] && [ "${totals[1]}" -gt 0 ] && [ "${totals[2]}" -gt 0 ] \
        && [ "${totals[3]}" -gt 0 ] && [ "${totals[4]}" -gt 0 ] && [ "${totals[5]}" -gt 0 ]; then
    echo "PASS  missed, tag, sequence, good and flagged frames and missed periods with a clock loss all seen"
else
    echo "FAIL  some kind of frame never seen: missed tag sequence good flagged lost = ${totals[*]}"
    status=1
fi

if [[ $(grep -m1 '^DIFFERENT' "$out/planted_1.log") =~ ^DIFFERENT\ in\ ([0-9]+)\ cycles,\ ([0-9]+)\ pop ]] \
        && [ $(( BASH_REMATCH[1] + BASH_REMATCH[2] )) -gt 0 ]; then
    echo "PASS  planted fault found"
else
    echo "FAIL  planted fault not found"
    status=1
fi

# directed cases, and the wrap case alone failing without the fix
exit_code() {
    cat "$out/$1_0.exit" 2> /dev/null || echo none
}
if [ "$(exit_code wrap)" = 0 ] && grep -qx '3 passed, 0 failed' "$out/wrap_0.log"; then
    echo "PASS  directed: $(grep -E '^PASS ' "$out/wrap_0.log" | cut -c6- | paste -sd, - | sed 's/,/, /g')"
else
    echo "FAIL  directed, exit $(exit_code wrap): $(grep -E '^ *FAIL ' "$out/wrap_0.log" | head -3 | tr -s ' ' | tr '\n' ' ')"
    status=1
fi
for image in wrap_keep wrap_release; do
    code=$(exit_code $image)
    if [ "$code" = 1 ] && grep -qx '2 passed, 1 failed' "$out/${image}_0.log" \
            && grep -q '^FAIL unpaired_after_65536_missed_periods ' "$out/${image}_0.log"; then
        echo "PASS  $image fails: $(grep -m1 'paired with frame' "$out/${image}_0.log" | sed 's/^ *FAIL //')"
    else
        echo "FAIL  $image, exit $code, does not fail the wrap case alone (see $out/${image}_0.log)"
        status=1
    fi
done

# line starts held on line_ready and the MISSED status, passing on the link
# check and failing every case but two on release 1.0
if [ "$(exit_code hold)" = 0 ] && grep -qx '8 passed, 0 failed' "$out/hold_0.log"; then
    echo "PASS  directed: $(grep -E '^PASS ' "$out/hold_0.log" | cut -c6- | paste -sd, - | sed 's/,/, /g')"
else
    echo "FAIL  directed, exit $(exit_code hold): $(grep -E '^ *FAIL ' "$out/hold_0.log" | head -4 | tr -s ' ' | tr '\n' ' ')"
    status=1
fi
release_misses=0
for case in early_broken_line_1_at_pixel_2 early_broken_line_5_at_pixel_0 frame_behind_last_line_step_in_line \
        frame_behind_last_line_step_after_close missed_period_with_clock_loss missed_period_beginning_with_clock_loss; do
    grep -q "^FAIL $case " "$out/hold_release_0.log" || release_misses=$((release_misses + 1))
done
if [ "$(exit_code hold_release)" = 1 ] && grep -qx '2 passed, 6 failed' "$out/hold_release_0.log" \
        && [ $release_misses -eq 0 ]; then
    echo "PASS  hold_release fails: $(grep -m1 'while line_ready was low' "$out/hold_release_0.log" | sed 's/^ *//')"
else
    echo "FAIL  hold_release, exit $(exit_code hold_release), does not fail the hold and MISSED cases (see $out/hold_release_0.log)"
    status=1
fi

exit $status
