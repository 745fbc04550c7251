#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py : checker out-of-context utilization and Fmax table
# ============================================================================
"""Exits non-zero when a report is missing or unreadable, a clock misses its
target, or the unit exceeds its LUT or EBR budget."""

import json
import os
import re
import sys

LUT_BUDGET = 4000
EBR_BUDGET = 24
TARGETS = {"clk": 100.0, "search_clk": 120.0}


def main():
    build = sys.argv[1]
    seeds = sys.argv[2:]
    if not seeds:
        print("FAIL no seeds given")
        return 1
    status = 0

    stat_path = os.path.join(build, "synth_stat.txt")
    try:
        stat = open(stat_path).read()
    except OSError:
        print("FAIL missing " + stat_path)
        return 1
    cells = {}
    for name in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"):
        match = re.search(r"^\s+(\d+)\s+%s\s*$" % name, stat, re.M)
        cells[name] = int(match.group(1)) if match else 0
    # a CCU2C holds two LUT4, a DPR16X4 takes one slice's two LUT4 as RAM
    luts = cells["LUT4"] + 2 * cells["CCU2C"] + 2 * cells["TRELLIS_DPR16X4"]
    print("synthesis: %d LUT4 + %d CCU2C + %d DPR16X4 = %d LUT equivalents, %d FF, %d EBR"
          % (cells["LUT4"], cells["CCU2C"], cells["TRELLIS_DPR16X4"], luts,
             cells["TRELLIS_FF"], cells["DP16KD"]))
    if luts > LUT_BUDGET:
        print("FAIL LUT budget %d exceeded" % LUT_BUDGET)
        status = 1
    if cells["DP16KD"] > EBR_BUDGET or cells["DP16KD"] == 0:
        print("FAIL EBR count %d against budget %d" % (cells["DP16KD"], EBR_BUDGET))
        status = 1

    print("%-6s %-12s %-12s %-10s %-8s %-6s" % ("seed", "clk MHz", "search MHz", "COMB", "FF", "EBR"))
    met = 0
    for seed in seeds:
        path = os.path.join(build, "report_%s.json" % seed)
        try:
            report = json.load(open(path))
            fmax = report["fmax"]
            util = report["utilization"]
            row = [fmax[name]["achieved"] for name in TARGETS]
            constraints = [fmax[name]["constraint"] for name in TARGETS]
            comb = util["TRELLIS_COMB"]["used"]
            ff = util["TRELLIS_FF"]["used"]
            ebr = util["DP16KD"]["used"]
        except (OSError, KeyError, ValueError) as error:
            print("FAIL seed %s: report unreadable (%s)" % (seed, error))
            status = 1
            continue
        wrong = [name for name, value in zip(TARGETS, constraints)
                 if abs(value - TARGETS[name]) > 0.01]
        if wrong:
            print("FAIL seed %s: clock constraint differs from target for %s"
                  % (seed, ",".join(wrong)))
            status = 1
            continue
        misses = [name for name, value in zip(TARGETS, row) if value < TARGETS[name]]
        print("%-6s %-12.2f %-12.2f %-10d %-8d %-6d %s"
              % (seed, row[0], row[1], comb, ff, ebr,
                 "met" if not misses else "MISSED " + ",".join(misses)))
        if misses:
            status = 1
        else:
            met += 1
    print("%d of %d seeds meet clk %.0f MHz and search_clk %.0f MHz"
          % (met, len(seeds), TARGETS["clk"], TARGETS["search_clk"]))
    return status


if __name__ == "__main__":
    sys.exit(main())
