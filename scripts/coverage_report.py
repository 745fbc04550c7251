#!/usr/bin/env python3
# ============================================================================
# coverage_report.py : RTL line coverage from Verilator coverage files
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile


class CoverageError(Exception):
    pass


def read_points(path):
    """Points of one coverage.dat file as (fields, count), failing on any odd line."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: coverage file missing")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "# SystemC::Coverage-3":
        raise CoverageError(f"{path}: not a Verilator coverage file")
    points = []
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"C '\x01([^']*)' (\d+)", line)
        pairs = [field.split("\x02", 1) for field in match.group(1).split("\x01")] if match else []
        if not match or any(len(pair) != 2 for pair in pairs):
            raise CoverageError(f"{path}: line {number}: unparsed line: {line[:80]!r}")
        fields = dict(pairs)
        if "f" not in fields or not re.fullmatch(r"\d+(-\d+)?(,\d+(-\d+)?)*", fields.get("S", "0")):
            raise CoverageError(f"{path}: line {number}: unparsed line: {line[:80]!r}")
        points.append((fields, int(match.group(2))))
    if not points:
        raise CoverageError(f"{path}: no coverage points")
    return points


def merged_info(paths):
    with tempfile.TemporaryDirectory() as folder:
        info = os.path.join(folder, "merged.info")
        command = ["verilator_coverage", "--write-info", info] + paths
        try:
            run = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            raise CoverageError(f"verilator_coverage did not run: {error}")
        if run.returncode != 0 or not os.path.isfile(info):
            raise CoverageError("verilator_coverage failed: " + (run.stderr or run.stdout).strip()[:400])
        with open(info) as handle:
            return handle.read()


def parse_info(text):
    """Line counts per source file from an lcov tracefile."""
    files = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("TN:"):
            continue
        if line.startswith("SF:"):
            current = files.setdefault(line[3:], {})
            continue
        if current is None:
            raise CoverageError(f"info line {number}: record before SF: {line[:80]!r}")
        match = re.fullmatch(r"DA:(\d+),(\d+)(,\S+)?", line)
        if match:
            row = int(match.group(1))
            current[row] = current.get(row, 0) + int(match.group(2))
        elif line == "end_of_record":
            current = None
        elif not re.fullmatch(r"(BRDA:\d+,\d+,\d+,(\d+|-)|BRF:\d+|BRH:\d+|LF:\d+|LH:\d+|"
                              r"FN:\d+,\S+|FNDA:\d+,\S+|FNF:\d+|FNH:\d+)", line):
            raise CoverageError(f"info line {number}: unparsed line: {line[:80]!r}")
    return files


def procedural(path):
    """True when a source holds a block that carries line points."""
    with open(path, errors="replace") as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    return re.search(r"\b(always\w*|initial|function|task)\b", text) is not None


def line_span(spec):
    rows = []
    for part in spec.split(","):
        first, _, last = part.partition("-")
        rows += range(int(first), int(last or first) + 1)
    return rows


def hidden_blocks(points, measured):
    """Statement blocks that never ran, on lines that other blocks cover.

    Arms of a ?: expression are not blocks, and an else without statements
    carries no lines, so neither is listed."""
    totals = {}
    for fields, count in points:
        if "S" not in fields or fields.get("o", "").startswith("cond_"):
            continue
        key = (os.path.realpath(fields["f"]), fields["S"], fields.get("o", ""),
               fields.get("l", ""), fields.get("n", ""))
        totals[key] = totals.get(key, 0) + count
    hidden = set()
    for (path, spec, kind, _, _), count in totals.items():
        counts = measured.get(path)
        if count or counts is None:
            continue
        rows = line_span(spec)
        if all(counts.get(row, 0) > 0 for row in rows):
            hidden.add((path, rows[0], rows[-1], kind))
    return sorted(hidden)


def uncovered_blocks(counts):
    """Runs of uncovered lines with no covered line between them."""
    blocks = []
    open_run = False
    for row in sorted(counts):
        if counts[row] > 0:
            open_run = False
        elif open_run:
            blocks[-1][1] = row
        else:
            blocks.append([row, row])
            open_run = True
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL per file.")
    parser.add_argument("data", nargs="+", help="coverage.dat files, merged")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--minimum", type=float, default=90.0, help="total line coverage needed, %%")
    parser.add_argument("--bench-log", action="append", default=[],
                        help="bench log whose closing line must show no failure")
    options = parser.parse_args()

    failures = []
    points = []
    try:
        for path in options.data:
            file_points = read_points(path)
            points += file_points
            print(f"{path}: {len(file_points)} points")
        files = parse_info(merged_info(options.data))
    except CoverageError as error:
        print(f"coverage could not be measured: {error}")
        return 1

    # RTL files only, every one of them present
    rtl = os.path.realpath(options.rtl)
    sources = set()
    for folder, _, names in os.walk(rtl):
        sources.update(os.path.join(folder, name) for name in names if name.endswith(".v"))
    measured = {}
    for name, counts in files.items():
        path = os.path.realpath(name)
        if path.startswith(rtl + os.sep):
            lines = measured.setdefault(path, {})
            for row, count in counts.items():
                lines[row] = lines.get(row, 0) + count
    structural = []
    for path in sorted(sources - set(measured)):
        name = os.path.join(options.rtl, os.path.relpath(path, rtl))
        if procedural(path):
            failures.append(f"{name}: no coverage points, so not built into the bench")
        else:
            structural.append(name)
    if not measured:
        print(f"coverage could not be measured: no line of {options.rtl} in the coverage data")
        return 1

    total = 0
    covered = 0
    blocks = []
    print()
    print(f"{'File':<44} {'Lines':>6} {'Covered':>8} {'Share':>7}")
    for path in sorted(measured):
        counts = measured[path]
        name = os.path.join(options.rtl, os.path.relpath(path, rtl))
        hit = sum(1 for count in counts.values() if count > 0)
        total += len(counts)
        covered += hit
        print(f"{name:<44} {len(counts):>6} {hit:>8} {100.0 * hit / len(counts):>6.1f}%")
        blocks += [(name, first, last) for first, last in uncovered_blocks(counts)]
    share = 100.0 * covered / total
    print(f"{'Total':<44} {total:>6} {covered:>8} {share:>6.1f}%")
    if structural:
        print()
        print("No procedural code, so no line points: " + ", ".join(structural))

    print()
    print(f"Uncovered blocks: {len(blocks)}")
    for name, first, last in blocks:
        print(f"  {name}: {first}" + (f"-{last}" if last != first else ""))

    # A block on a line shared with a block that ran counts as covered
    hidden = hidden_blocks(points, measured)
    print()
    print(f"Blocks not run on covered lines: {len(hidden)}")
    for path, first, last, kind in hidden:
        name = os.path.join(options.rtl, os.path.relpath(path, rtl))
        print(f"  {name}: {first}" + (f"-{last}" if last != first else "") + f" ({kind})")

    # Bench runs that produced the data
    for log in options.bench_log:
        closing = None
        if os.path.isfile(log):
            with open(log, errors="replace") as handle:
                for line in handle:
                    if re.fullmatch(r"\d+ passed, \d+ failed\n?", line):
                        closing = line.strip()
        if closing is None:
            failures.append(f"{log}: no closing line")
        elif not closing.endswith(" 0 failed"):
            failures.append(f"{log}: {closing}")

    if share < options.minimum:
        failures.append(f"line coverage {share:.1f}% under {options.minimum:.1f}%")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"line coverage {share:.1f}% against {options.minimum:.1f}%: " + ("fail" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
