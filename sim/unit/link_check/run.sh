#!/usr/bin/env bash
# ============================================================================
# run.sh : link check against release 1.0, cycle by cycle
# ============================================================================
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${LINK_CHECK_SIM:-$root/build/link_check/sim}
cycles=${CYCLES:-300000}
jobs=${JOBS:-4}
mkdir -p "$out"
rm -f "$out"/*.log

# reference from the release 1.0 commit
release=4747b51
if ! git -C "$root" show "$release:rtl/camera/link_check.v" \
        | sed 's/^module link_check /module link_check_release /' > "$out/link_check_release.v" \
        || ! grep -q "^module link_check_release " "$out/link_check_release.v"; then
    echo "FAIL  no release $release link check"
    exit 1
fi

# builds, the second without the line number check, which the comparison must find
build() {
    iverilog -g2005 -Wall -Wno-timescale -s tb_link_check -o "$out/$1.vvp" \
        "$here/tb_link_check.v" "$out/link_check_release.v" "$2" \
        "$root/rtl/common/sync_bit.v" > "$out/build_$1.log" 2>&1
}

sed 's/start_ok    = !line_open \&\& judge_frame_tag \&\& judge_line_next;/start_ok    = !line_open \&\& judge_frame_tag;/' \
    "$root/rtl/camera/link_check.v" > "$out/link_check_planted.v"
status=0
if ! build tb "$root/rtl/camera/link_check.v" || ! build planted "$out/link_check_planted.v" \
        || cmp -s "$root/rtl/camera/link_check.v" "$out/link_check_planted.v"; then
    echo "FAIL  build (see $out/build_*.log), or the fault was not planted"
    exit 1
fi

# seeds with fault rates from 1 to 1/40 of the base rates
runs=""
for seed in 1 2 3 4 5 6 7 8; do
    quiet=$(( seed % 4 == 1 ? 1 : seed % 4 == 2 ? 3 : seed % 4 == 3 ? 10 : 40 ))
    runs="$runs tb:$seed:$quiet"
done
runs="$runs planted:1:3"

run_one() {
    IFS=: read -r image seed quiet <<< "$1"
    vvp -n "$2/$image.vvp" +seed="$seed" +quiet="$quiet" +cycles="$3" \
        > "$2/${image}_$seed.log" 2>&1
}
export -f run_one
echo $runs | tr ' ' '\n' | xargs -P "$jobs" -I{} bash -c 'run_one "$1" "$2" "$3"' _ {} "$out" "$cycles"

# every run equal, with clean and faulty frames among them
totals=(0 0 0 0 0)
for seed in 1 2 3 4 5 6 7 8; do
    log="$out/tb_$seed.log"
    summary=$(grep -E '^cycles ' "$log")
    if grep -q '^EQUIVALENT$' "$log" && [[ $summary =~ starts\ ([0-9]+).*missed\ ([0-9]+)\ tag\ ([0-9]+)\ sequence\ ([0-9]+)\ good\ ([0-9]+)\ flagged\ ([0-9]+) ]] \
            && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
        echo "PASS  seed $seed: $summary"
        for index in 0 1 2 3 4; do
            totals[index]=$(( totals[index] + BASH_REMATCH[index + 2] ))
        done
    else
        echo "FAIL  seed $seed: $(grep -E '^(MISMATCH|DIFFERENT)' "$log" | head -2 | tr '\n' ' ')${summary:-no result line}"
        status=1
    fi
done
if [ "${totals[0]}" -gt 0 ] && [ "${totals[1]}" -gt 0 ] && [ "${totals[2]}" -gt 0 ] \
        && [ "${totals[3]}" -gt 0 ] && [ "${totals[4]}" -gt 0 ]; then
    echo "PASS  missed, tag, sequence, good and flagged frames all seen"
else
    echo "FAIL  some kind of frame never seen: missed tag sequence good = ${totals[*]:0:4}"
    status=1
fi

if grep -q '^DIFFERENT' "$out/planted_1.log"; then
    echo "PASS  planted fault found"
else
    echo "FAIL  planted fault not found"
    status=1
fi

exit $status
