#!/usr/bin/env bash
# ============================================================================
# test_coverage_report.sh : bad inputs the coverage report must reject
# ============================================================================
# Usage: scripts/test_coverage_report.sh WORK_FOLDER GOOD_COVERAGE_DAT

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
good=$2
rm -rf "$work"
mkdir -p "$work" || { echo "test_coverage_report: cannot create $work"; exit 1; }
if [ ! -s "$good" ]; then
    echo "FAIL  no coverage file $good to derive the faults from"
    exit 1
fi

failures=0

# name, expected message, report arguments
fault() {
    local name=$1 expect=$2
    shift 2
    python3 "$root/scripts/coverage_report.py" --rtl "$root/rtl" "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL  $name: report passed"
        failures=$((failures + 1))
    elif ! grep -qF -- "$expect" "$work/$name.log"; then
        echo "FAIL  $name: exit $status without '$expect'"
        tail -n 5 "$work/$name.log" | sed 's/^/      /'
        failures=$((failures + 1))
    else
        echo "ok    $name: exit $status, $(grep -F -m1 -- "$expect" "$work/$name.log")"
    fi
}

# Missing file, a cut line, every count zero, a line of RTL code built
# nowhere, and a failing bench log
fault missing_file "coverage file missing" "$work/none.dat"

head -c 3000 "$good" > "$work/cut.dat"
fault cut_line "unparsed line" "$work/cut.dat"

sed -E 's/ [0-9]+$/ 0/' "$good" > "$work/zero.dat"
fault zero_counts "under 90.0%" "$work/zero.dat"

mkdir -p "$work/rtl"
cp -r "$root/rtl/." "$work/rtl/"
printf 'module unused_block (input wire clk, output reg q);\n    always @(posedge clk) q <= !q;\nendmodule\n' \
    > "$work/rtl/unused_block.v"
sed "s|$root/rtl/|$work/rtl/|g" "$good" > "$work/moved.dat"
python3 "$root/scripts/coverage_report.py" --rtl "$work/rtl" "$work/moved.dat" > "$work/extra_file.log" 2>&1
if [ $? -ne 0 ] && grep -qF "unused_block.v: no coverage points" "$work/extra_file.log"; then
    echo "ok    extra_file: $(grep -F -m1 unused_block.v "$work/extra_file.log")"
else
    echo "FAIL  extra_file: a procedural file outside the bench was not reported"
    failures=$((failures + 1))
fi

printf '873 passed, 1 failed\n' > "$work/bench.log"
fault failed_bench "bench.log: 873 passed, 1 failed" "$good" --bench-log "$work/bench.log"

echo "$failures faults not rejected"
[ $failures -eq 0 ]
