#!/usr/bin/env python3
# ============================================================================
# test_synth_summary.py : block RAM budget and capacity on planted stats
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUMMARY = os.path.join(ROOT, "scripts", "synth_summary.py")
SPECIFICATION = os.path.join(ROOT, "doc", "specification.rst")
TOP = "risnjak_top"


def specification_budget():
    with open(SPECIFICATION) as handle:
        text = handle.read()
    section = re.search(r"^1\. Design\n=+\n(.*?)^2\. ", text, re.MULTILINE | re.DOTALL)
    totals = re.findall(r"^Total\s+[\d,]+\s+(\d+)\s*$", section.group(1) if section else "", re.MULTILINE)
    if len(totals) != 1:
        raise SystemExit(f"test_synth_summary: {len(totals)} Total rows in section 1 of the specification, 1 expected")
    return int(totals[0])


# Same layout as the yosys stat command, with a fixed set of other cells
def stat_text(cells):
    cells = {"LUT4": 30000, "CCU2C": 4500, "TRELLIS_FF": 50000, "EHXPLLL": 4, "TRELLIS_IO": 106, **cells}
    lines = ["", "42. Printing statistics.", "", f"=== {TOP} ===", "",
             "        +----------Local Count, excluding submodules.", "        | ",
             f"   {120000:>6} wires", f"   {400000:>6} wire bits", f"   {9000:>6} public wires",
             f"   {60000:>6} public wire bits", f"   {40:>6} ports", f"   {106:>6} port bits",
             f"   {sum(cells.values()):>6} cells"]
    lines += [f"   {count:>6}   {name}" for name, count in sorted(cells.items()) if count]
    return "\n".join(lines) + "\n"


def main():
    budget = specification_budget()
    cases = [
        ("at the budget", {"DP16KD": budget}, 0, f"{budget} DP16KD and PDPW16KD against the budget of {budget}"),
        ("under the budget", {"DP16KD": budget - 20, "PDPW16KD": 4}, 0,
         f"{budget - 16} DP16KD and PDPW16KD against the budget of {budget}"),
        ("one block over", {"DP16KD": budget + 1}, 1,
         f"{budget + 1} DP16KD and PDPW16KD over the budget of {budget}"),
        ("over with PDPW16KD", {"DP16KD": budget - 2, "PDPW16KD": 3}, 1,
         f"{budget + 1} DP16KD and PDPW16KD over the budget of {budget}"),
        ("over the device LUTs", {"DP16KD": budget, "LUT4": 83641 - 9000}, 1, "LUT4 83641 over the 83640 of the device"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for index, (name, cells, expected_exit, expected_line) in enumerate(cases):
            path = os.path.join(work, f"stat{index}.txt")
            with open(path, "w") as handle:
                handle.write(stat_text(cells))
            result = subprocess.run([sys.executable, SUMMARY, path, "--top", TOP],
                                    capture_output=True, text=True, cwd=ROOT)
            output = result.stdout + result.stderr
            if result.returncode != expected_exit or expected_line not in output:
                print(f"FAIL  {name}: exit {result.returncode}, {expected_exit} expected, with '{expected_line}'")
                for line in output.splitlines():
                    print(f"      {line}")
                failures += 1
            else:
                print(f"ok    {name}: exit {result.returncode}")

    print(f"synthesis summary self-test: {'pass' if failures == 0 else f'{failures} failed'} "
          f"(budget {budget} EBR from the specification)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
