#!/usr/bin/env python3
# ============================================================================
# plant.py : netlist copy with one LUT output inverted
# ============================================================================

import argparse
import re
import sys

CELL = re.compile(r"  LUT4 #\(\n    \.INIT\(16'h([0-9a-f]{4})\)\n  \) [^\n]*\(\n((?:    \.[A-Z]\([^\n]*\n)+)  \);\n")


def main():
    parser = argparse.ArgumentParser(description="Inverts the LUT4 output that drives one net.")
    parser.add_argument("netlist")
    parser.add_argument("--net", required=True, help="net name as written by write_verilog")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    wanted = "    .Z(%s)\n" % options.net
    found = [match for match in CELL.finditer(text) if wanted in match.group(2)]
    if len(found) != 1:
        print(f"{options.netlist}: {len(found)} LUT4 cells drive {options.net}, expected one")
        return 1

    match = found[0]
    inverted = "%04x" % (~int(match.group(1), 16) & 0xFFFF)
    start = match.start(1)
    with open(options.output, "w") as handle:
        handle.write(text[:start] + inverted + text[start + 4:])
    print(f"{options.output}: LUT4 driving {options.net}, INIT {match.group(1)} -> {inverted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
