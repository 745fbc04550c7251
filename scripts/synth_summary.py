#!/usr/bin/env python3
# ============================================================================
# synth_summary.py : utilization summary from the yosys statistics
# ============================================================================

import argparse
import re
import sys

# LFE5U-85F resources
AVAILABLE = {
    "LUT4": 83640,
    "TRELLIS_FF": 83640,
    "DP16KD": 208,
    "EHXPLLL": 4,
    "I/O": 259,
}

# Block RAM budget of the whole design (risnjak-of Specification, section 1)
EBR_BUDGET = 152

# Cell types a flat -nowidelut ECP5 netlist may hold. PFUMX and L6MUX21 are
# left out on purpose, because they only appear when -nowidelut is lost.
KNOWN_CELLS = {
    "LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4",
    "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "DCSC", "ECLKBRIDGECS",
    "IDDR71B", "IDDRX1F", "IDDRX2F", "ODDR71B", "ODDRX1F", "ODDRX2F",
    "DELAYF", "DELAYG", "TRELLIS_IO", "BB", "IB", "OB", "OBZ",
    "MULT18X18D", "ALU54B", "OSCG", "GSR", "USRMCLK", "$scopeinfo", "$_TBUF_",
}

SIZE_LABELS = {
    "wires", "wire bits", "public wires", "public wire bits", "ports",
    "port bits", "memories", "memory bits", "processes", "cells", "submodules",
}


class ParseError(Exception):
    pass


def parse(text):
    sections = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped == "|" or stripped.startswith("+---"):
            continue
        if re.fullmatch(r"\d+\. Printing statistics\.", stripped):
            continue
        match = re.fullmatch(r"=== (.+) ===", stripped)
        if match:
            current = {"sizes": {}, "cells": {}, "modules": {}}
            sections[match.group(1)] = current
            continue
        if current is None:
            raise ParseError(f"line {number}: text before the first section: {stripped!r}")
        match = re.fullmatch(r"(\d+|-)\s+(\S.*)", stripped)
        if not match:
            raise ParseError(f"line {number}: unparsed line: {stripped!r}")
        count = 0 if match.group(1) == "-" else int(match.group(1))
        label = match.group(2)
        indented = re.match(r"\s*(\d+|-)   \S", line) is not None
        if label in SIZE_LABELS and not indented:
            current["sizes"][label] = count
        elif indented:
            current["cells"][label] = current["cells"].get(label, 0) + count
        elif re.fullmatch(r"[A-Za-z_$\\][\w$\\.]*", label):
            current["modules"][label] = count
        else:
            raise ParseError(f"line {number}: unparsed line: {stripped!r}")
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="output of the yosys stat command")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        with open(args.stat) as handle:
            sections = parse(handle.read())
    except (OSError, ParseError) as error:
        sys.exit(f"synth_summary: {args.stat}: {error}")

    if args.top not in sections:
        sys.exit(f"synth_summary: no statistics section for {args.top}")
    top = sections[args.top]
    for label in ("cells", "port bits"):
        if label not in top["sizes"]:
            sys.exit(f"synth_summary: section {args.top} has no '{label}' count")
    cells = top["cells"]
    unknown = sorted(set(cells) - KNOWN_CELLS)
    if unknown:
        sys.exit(f"synth_summary: unexpected cell types in {args.top}: {', '.join(unknown)}")
    if sum(cells.values()) != top["sizes"]["cells"]:
        sys.exit(f"synth_summary: cell types add up to {sum(cells.values())}, "
                 f"the section gives {top['sizes']['cells']}")

    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
    rows = [
        ("LUT4", luts, f"{cells.get('LUT4', 0)} logic, {2 * cells.get('CCU2C', 0)} in carry chains"),
        ("TRELLIS_FF", cells.get("TRELLIS_FF", 0), ""),
        ("DP16KD", cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0), ""),
        ("EHXPLLL", cells.get("EHXPLLL", 0), ""),
        ("I/O", top["sizes"]["port bits"], "top-level port bits"),
    ]
    print(f"Synthesis utilization of {args.top} on the LFE5U-85F")
    print()
    print(f"{'resource':<12} {'used':>7} {'of':>7} {'share':>7}  note")
    for name, used, note in rows:
        share = 100.0 * used / AVAILABLE[name]
        print(f"{name:<12} {used:>7} {AVAILABLE[name]:>7} {share:>6.1f}%  {note}")
    print()
    others = {name: count for name, count in cells.items()
              if name not in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "PDPW16KD", "EHXPLLL", "$scopeinfo")}
    for name in sorted(others):
        print(f"{name:<12} {others[name]:>7}")

    # Device capacity and the block RAM budget
    failures = [f"{name} {used} over the {AVAILABLE[name]} of the device"
                for name, used, _ in rows if used > AVAILABLE[name]]
    ebr = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
    print()
    print(f"Block RAM: {ebr} DP16KD and PDPW16KD against the budget of {EBR_BUDGET}")
    if ebr > EBR_BUDGET:
        failures.append(f"{ebr} DP16KD and PDPW16KD over the budget of {EBR_BUDGET} "
                        "(risnjak-of Specification, section 1)")
    if failures:
        for failure in failures:
            print(f"synth_summary: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
