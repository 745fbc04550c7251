#!/usr/bin/env python3
# ============================================================================
# check_smoke.py : placement and routing results of the pinout smoke test
# ============================================================================

import json
import os
import re
import sys

PLL_SITES = {
    "clock_reset.sys_pll":  "EHXPLL_LL",
    "clock_reset.core_pll": "EHXPLL_LR",
    "camera_a.pll":         "EHXPLL_UL",
    "camera_b.pll":         "EHXPLL_UR",
}
EDGE_CLOCKS = {"cam_a_clk_edge": 7, "cam_b_clk_edge": 2}
LOGIC_CLOCKS = ["clk_sys", "clk_search", "clk_check", "cam_a_clk_word",
                "cam_b_clk_word", "eth_a_rxc", "eth_b_rxc"]

# pin net, wire that proves the dedicated path
DEDICATED_ROUTES = {
    "clk_25m$TRELLIS_IO_IN":     r"X2/Y94/CLKI_PLL$",
    "cam_a_clk_p$TRELLIS_IO_IN": r"X1/Y4/CLKI_PLL$",
    "cam_b_clk_p$TRELLIS_IO_IN": r"X125/Y4/CLKI_PLL$",
    "eth_a_rxc$TRELLIS_IO_IN":   r"/G_JPCLKT0\d$",
    "eth_b_rxc$TRELLIS_IO_IN":   r"/G_JPCLKT1\d$",
}
DEDICATED_WIRE = re.compile(r"/(JPADDI[A-D](_PIO)?|JPADDI|JINCK|JREFCLK\d_\d|REFCLK\d|"
                            r"CLK\d_PLLREFCS|PLLCSOUT_PLLREFCS|CLKI_PLL|G_JPCLK[TC]\d\d|"
                            r"G_\w*DCC\d*CLKI|G_CLKI_\w*DCC\d*)$")


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_smoke: FAIL, {path} not found")
    with open(path) as handle:
        return handle.read()


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_smoke.py <build folder> <lpf>")
    out, lpf = sys.argv[1], sys.argv[2]
    log = read(os.path.join(out, "nextpnr.log"))
    routed = json.loads(read(os.path.join(out, "routed.json")))
    constraints = read(lpf)
    faults = []
    notes = []

    # finished
    if "Program finished normally" not in log:
        faults.append("nextpnr did not finish normally")
    for line in log.splitlines():
        if line.startswith("ERROR"):
            faults.append(f"nextpnr: {line}")

    # clock constraints
    names = re.findall(r'^FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"', constraints, re.M)
    if not names:
        faults.append("no FREQUENCY constraints found in the LPF")
    for name in names:
        if f"constraining clock net '{name}'" not in log:
            faults.append(f"clock {name} was not constrained")
    for match in re.finditer(r"net '([^']+)' does not exist in design", log):
        faults.append(f"clock constraint on missing net {match.group(1)}")

    # PLL sites
    for cell, site in PLL_SITES.items():
        match = re.search(rf"placed PLL '{re.escape(cell)}' at bel '([^']+)'", log)
        if not match:
            faults.append(f"PLL {cell} not reported placed")
        elif not match.group(1).endswith(site):
            faults.append(f"PLL {cell} at {match.group(1)}, {site} expected")
        else:
            notes.append(f"PLL {cell:22s} {match.group(1)}")

    # edge clocks
    for net, bank in EDGE_CLOCKS.items():
        match = re.search(rf"Promoted '{net}' to bank (\d+) ECLK(\d)", log)
        if not match or int(match.group(1)) != bank:
            faults.append(f"edge clock {net} not promoted in bank {bank}")
        else:
            notes.append(f"edge clock {net:14s} bank {bank} ECLK{match.group(2)}")

    # timing after routing
    final = log.rsplit("Info: Routing complete", 1)
    if len(final) != 2:
        faults.append("no post-route timing in the log")
    else:
        results = re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)",
                             final[1])
        for clock in LOGIC_CLOCKS:
            hits = [r for r in results if re.search(rf"\$glbnet\${re.escape(clock)}(\$|$)", r[0])]
            if not hits:
                faults.append(f"no post-route timing for {clock}")
        for name, fmax, verdict, target in results:
            if verdict != "PASS":
                faults.append(f"clock {name}: {fmax} MHz, {target} MHz needed")
            notes.append(f"timing {name:40s} {float(fmax):7.1f} MHz at {float(target):6.1f}")

    # dedicated clock routes
    nets = next(iter(routed["modules"].values()))["netnames"]
    for net, sink in DEDICATED_ROUTES.items():
        if net not in nets:
            faults.append(f"net {net} not in the routed design")
            continue
        routing = nets[net].get("attributes", {}).get("ROUTING", "")
        wires = [w for w in routing.split(";")[0::3] if w]
        general = [w for w in wires if not DEDICATED_WIRE.search(w)]
        if not any(re.search(sink, w) for w in wires):
            faults.append(f"net {net} does not reach {sink}")
        elif general:
            faults.append(f"net {net} uses general routing: {' '.join(general[:4])}")
        else:
            notes.append(f"dedicated {net:26s} {wires[0]} -> {wires[-1]}")

    # cascade
    cascade = nets.get("clock_reset.clk_cascade")
    if cascade is None:
        faults.append("cascade net clock_reset.clk_cascade not in the routed design")
    else:
        wires = [w for w in cascade.get("attributes", {}).get("ROUTING", "").split(";")[0::3] if w]
        if not wires or not wires[0].endswith("/JCLKOS3_PLL") or "X124/Y94/CLKI_PLL" not in wires:
            faults.append("cascade does not run from the lower-left CLKOS3 to the lower-right CLKI")
        else:
            notes.append(f"cascade {wires[0]} -> X124/Y94/CLKI_PLL, {len(wires)} wires")

    # bitstream
    bit = os.path.join(out, "smoke.bit")
    if not os.path.isfile(bit) or os.path.getsize(bit) == 0:
        faults.append("bitstream not packed")

    for note in notes:
        print(f"check_smoke: {note}")
    for fault in faults:
        print(f"check_smoke: FAULT {fault}")
    if faults:
        print(f"check_smoke: FAIL, {len(faults)} faults")
        return 1
    print("check_smoke: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
