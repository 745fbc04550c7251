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

# Missing file, a cut line, every count zero, an always block or a function
# built nowhere, a block hidden by its line, and a failing bench log
fault missing_file "coverage file missing" "$work/none.dat"

head -c 3000 "$good" > "$work/cut.dat"
fault cut_line "unparsed line" "$work/cut.dat"

sed -E 's/ [0-9]+$/ 0/' "$good" > "$work/zero.dat"
fault zero_counts "under 90.0%" "$work/zero.dat"

# A file of the RTL copy that the bench never built: name, file, Verilog
unbuilt() {
    local name=$1 file=$2
    rm -f "$work/rtl/unused_"*.v
    printf '%b' "$3" > "$work/rtl/$file"
    python3 "$root/scripts/coverage_report.py" --rtl "$work/rtl" "$work/moved.dat" > "$work/$name.log" 2>&1
    if [ $? -ne 0 ] && grep -qF "$file: no coverage points" "$work/$name.log"; then
        echo "ok    $name: $(grep -F -m1 "$file" "$work/$name.log")"
    else
        echo "FAIL  $name: $file outside the bench was not reported"
        failures=$((failures + 1))
    fi
}

mkdir -p "$work/rtl"
cp -r "$root/rtl/." "$work/rtl/"
sed "s|$root/rtl/|$work/rtl/|g" "$good" > "$work/moved.dat"
unbuilt extra_file unused_block.v \
    'module unused_block (input wire clk, output reg q);\n    always @(posedge clk) q <= !q;\nendmodule\n'
unbuilt function_file unused_function.v \
    'module unused_function (input wire [3:0] a, output wire [3:0] q);\n    function [3:0] twice(input [3:0] value);\n        twice = value << 1;\n    endfunction\n    assign q = twice(a);\nendmodule\n'

# A one-line if that never ran, on a line that another block covers: the
# first such if of the good data is set to zero
python3 - "$good" "$work/hidden.dat" > "$work/hidden.expect" <<'EOF'
import re
import sys

lines = open(sys.argv[1], errors="replace").read().splitlines()
points = []
for line in lines[1:]:
    match = re.fullmatch(r"C '\x01([^']*)' (\d+)", line)
    points.append((dict(field.split("\x02", 1) for field in match.group(1).split("\x01")), int(match.group(2))))
ran = set()
for fields, count in points:
    if count > 0 and fields.get("o") != "if":
        ran.add((fields["f"], fields["l"]))
target = next(fields for fields, count in points
              if fields.get("o") == "if" and count > 0 and "/rtl/" in fields["f"]
              and fields.get("S") == fields["l"] and (fields["f"], fields["l"]) in ran)
with open(sys.argv[2], "w") as out:
    out.write(lines[0] + "\n")
    for line, (fields, count) in zip(lines[1:], points):
        same = all(fields.get(key) == target.get(key) for key in ("f", "l", "n", "S", "o"))
        out.write((re.sub(r" \d+$", " 0", line) if same else line) + "\n")
print(target["f"].split("/rtl/", 1)[1] + ": " + target["l"] + " (if)")
EOF
expect=$(cat "$work/hidden.expect")
python3 "$root/scripts/coverage_report.py" --rtl "$root/rtl" "$work/hidden.dat" > "$work/hidden_block.log" 2>&1
if [ -n "$expect" ] && sed -n '/^Blocks not run on covered lines/,/^$/p' "$work/hidden_block.log" | grep -qF -- "$expect"; then
    echo "ok    hidden_block: listed $expect"
else
    echo "FAIL  hidden_block: a block that never ran on a covered line was not listed (${expect:-no such if})"
    failures=$((failures + 1))
fi

printf '873 passed, 1 failed\n' > "$work/bench.log"
fault failed_bench "bench.log: 873 passed, 1 failed" "$good" --bench-log "$work/bench.log"

echo "$failures faults not rejected"
[ $failures -eq 0 ]
