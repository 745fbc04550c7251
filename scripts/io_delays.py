#!/usr/bin/env python3
# ============================================================================
# io_delays.py : routed pin delays of every external interface
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

from routed_netlist import CLOCK, CLOCK_PINS, LOGIC, PAD, REGISTER, NetlistError, RoutedDesign

LPF = "constraints/risnjak.lpf"

# Interfaces by pin name, in the order of the budgets. Every pin of the LPF
# must fall in exactly one.
INTERFACES = [
    ("camera A link",       r"^cam_a_(clk|data)_p"),
    ("camera B link",       r"^cam_b_(clk|data)_p"),
    ("camera A sideband",   r"^cam_a_(fsync|scl|sda)$"),
    ("camera B sideband",   r"^cam_b_(fsync|scl|sda)$"),
    ("SDRAM",               r"^sdram_"),
    ("RGMII A receive",     r"^eth_a_(rxc|rxd|rx_ctl)"),
    ("RGMII B receive",     r"^eth_b_(rxc|rxd|rx_ctl)"),
    ("RGMII A transmit",    r"^eth_a_(txc|txd|tx_ctl)"),
    ("RGMII B transmit",    r"^eth_b_(txc|txd|tx_ctl)"),
    ("MDIO A",              r"^eth_a_(mdc|mdio)$"),
    ("MDIO B",              r"^eth_b_(mdc|mdio)$"),
    ("PHY reset",           r"^eth_[ab]_reset_n$"),
    ("LED",                 r"^led$"),
    ("board clock, reset",  r"^(clk_25m|reset_n)$"),
]

# IOLOGIC modes that register the pin, and the clock that samples in each.
# IDDRXN samples on the edge clock and hands words over on CLK.
IOLOGIC_REGISTERS = {
    "IDDRX1_ODDRX1": "CLK",
    "IREG_OREG":     "CLK",
    "IDDRXN":        "ECLK",
    "ODDRXN":        "ECLK",
}
IOLOGIC_PASS = ("NONE",)
CLOCK_INPUTS = ("CLKI", "ECLKI")
IOLOGIC_PAD_INPUTS = ("PADDI", "DI")
IOLOGIC_PAD_OUTPUTS = ("IOLDO", "IOLTO")


class IoError(Exception):
    pass


def read_pins(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
            if match:
                pins.append(match.group(1))
    if not pins:
        raise IoError(f"{path}: no LOCATE statement")
    return pins


def interface_of(pin):
    matches = [name for name, pattern in INTERFACES if re.search(pattern, pin)]
    if len(matches) != 1:
        raise IoError(f"pin {pin} falls in {len(matches)} interfaces")
    return matches[0]


class PinPaths:
    def __init__(self, design):
        self.design = design
        self.netlist = design.netlist
        self.pins_cache = {}
        self.notes = set()

    def register_pins(self, name):
        if name not in self.pins_cache:
            self.pins_cache[name] = self.design.register_pins(name)
        return self.pins_cache[name]

    def iologic_clock(self, name):
        cell = self.netlist.cells[name]
        mode = cell["parameters"].get("MODE", "NONE")
        if mode in IOLOGIC_PASS:
            return None
        if mode not in IOLOGIC_REGISTERS:
            raise IoError(f"{name}: IOLOGIC mode {mode} unknown")
        return IOLOGIC_REGISTERS[mode]

    # Pad to the first register
    def inward(self, pin, delay, ends, depth=0):
        netlist = self.netlist
        if depth > 64:
            raise IoError(f"path from a pad through {pin[0]} is too deep")
        bit = netlist.pin_net.get(pin)
        for sink in netlist.sinks.get(bit, ()):
            net = self.design.net_delay(pin, sink)
            arrival = (delay[0] + net[0], delay[1] + net[1])
            cell, port = sink
            cell_type = netlist.cells[cell]["type"]
            role = netlist.role(cell)
            if cell_type in ("IOLOGIC", "SIOLOGIC") and port in IOLOGIC_PAD_INPUTS:
                clock = self.iologic_clock(cell)
                if clock:
                    self.notes.add("IOLOGIC capture has no setup arc in the SDF; its path ends at the pad input")
                    ends.append((sink, arrival, clock))
                    continue
            if role == CLOCK or port in CLOCK_PINS.get(cell_type, ()):
                clock_input = port in CLOCK_INPUTS or port in CLOCK_PINS.get(cell_type, ())
                ends.append((sink, arrival, "clock" if clock_input else "control"))
            elif role == REGISTER or (cell_type == "TRELLIS_COMB" and port in self.register_pins(cell)[0]):
                inputs = self.register_pins(cell)[0]
                if port not in inputs:
                    raise IoError(f"{cell}/{port}: register input without a clock")
                ends.append((sink, arrival, inputs[port]))
            elif role == LOGIC:
                for (source, output), arc in self.design.sdf.arcs.get(cell, {}).items():
                    if source == port:
                        self.inward((cell, output), (arrival[0] + arc[0], arrival[1] + arc[1]), ends, depth + 1)

    # Last register to the pad
    def outward(self, pin, depth=0):
        """Launch points that reach a cell input pin: [(launch pin, clock pin, (least, greatest))]"""
        netlist = self.netlist
        if depth > 64:
            raise IoError(f"path to a pad through {pin[0]} is too deep")
        bit = netlist.pin_net.get(pin)
        if bit is None or bit not in netlist.driver:
            return []
        source = netlist.driver[bit]
        net = self.design.net_delay(source, pin)
        cell, port = source
        cell_type = netlist.cells[cell]["type"]
        if cell_type in ("IOLOGIC", "SIOLOGIC") and port in IOLOGIC_PAD_OUTPUTS:
            clock = self.iologic_clock(cell)
            if clock:
                self.notes.add("IOLOGIC launch has no clock-to-pad arc in the SDF; its path starts at the IOLOGIC output")
                return [(source, clock, net)]
        launches = []
        if netlist.role(cell) in (REGISTER,) or cell_type == "TRELLIS_COMB":
            outputs = self.register_pins(cell)[1]
            if port in outputs:
                clock, arc = outputs[port]
                return [(source, clock, (net[0] + arc[0], net[1] + arc[1]))]
        if netlist.role(cell) == LOGIC:
            if not any(output == port for _, output in self.design.sdf.arcs.get(cell, {})):
                return [(source, "constant", net)]
            for (input_pin, output), arc in self.design.sdf.arcs.get(cell, {}).items():
                if output != port:
                    continue
                for launch, clock, delay in self.outward((cell, input_pin), depth + 1):
                    launches.append((launch, clock, (delay[0] + arc[0] + net[0], delay[1] + arc[1] + net[1])))
            return launches
        if netlist.role(cell) == PAD:
            return []
        if netlist.role(cell) == CLOCK and port == "LOCK":
            return [(source, None, net)]
        raise IoError(f"{cell}/{port}: output of {cell_type} reaches a pad with no known arc")


def measure(directory, lpf, only_listed=False):
    design = RoutedDesign(directory)
    netlist = design.netlist
    paths = PinPaths(design)
    rows = defaultdict(lambda: {"pins": set(), "path": [], "insertion": []})
    problems = []

    # Pad cells by the port bit on their pad net B, so that pad buffers placed
    # in the RTL under their own names are found as well
    port_bits = {}
    for port, info in netlist.ports.items():
        bits = info.get("bits", [])
        for index, bit in enumerate(bits):
            port_bits[bit] = port if len(bits) == 1 else f"{port}[{index}]"
    pads = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell.get("connections", {}).get("B", []):
                if bit in port_bits:
                    pads[port_bits[bit]] = name

    for pin in read_pins(lpf):
        interface = interface_of(pin)
        pad = pads.get(pin, f"{pin}$tr_io")
        if pad not in netlist.cells or netlist.cells[pad]["type"] != "TRELLIS_IO":
            problems.append(f"{interface}: pin {pin} has no pad cell in the routed netlist")
            continue
        found = 0

        ends = []
        if netlist.cells[pad]["connections"].get("O"):
            paths.inward((pad, "O"), (0.0, 0.0), ends)
        for (cell, port), delay, clock_pin in ends:
            direction = {"clock": "clock in", "control": "to clock"}.get(clock_pin, "in")
            insertion = None
            if clock_pin in ("clock", "control"):
                name = f"{netlist.cells[cell]['type']} {port}"
            else:
                name, _, insertion, _ = design.clock_of(cell, clock_pin)
            key = (interface, direction, name)
            if insertion:
                rows[key]["insertion"].append(insertion)
            rows[key]["pins"].add(pin)
            rows[key]["path"].append(delay)
            found += 1

        for pad_input, direction in (("I", "out"), ("IOLDO", "out"), ("T", "enable"), ("IOLTO", "enable")):
            if not netlist.cells[pad]["connections"].get(pad_input):
                continue
            for (cell, port), clock_pin, delay in paths.outward((pad, pad_input)):
                insertion = None
                if clock_pin is None:
                    name = "PLL lock"
                elif clock_pin == "constant":
                    name = "constant"
                else:
                    name, _, insertion, _ = design.clock_of(cell, clock_pin)
                key = (interface, direction, name)
                rows[key]["pins"].add(pin)
                rows[key]["path"].append(delay)
                if insertion:
                    rows[key]["insertion"].append(insertion)
                found += 1
        if not found:
            problems.append(f"{interface}: pin {pin} has no routed path to or from a register or clock")

    lines = [f"Pin delays of {directory} (ns, least and greatest over the pins and the SDF corners)", ""]
    lines.append(f"{'interface':<20} {'direction':<9} {'pins':>4} {'path min':>9} {'path max':>9} "
                 f"{'clock':<16} {'insertion min':>13} {'insertion max':>13}")
    order = [name for name, _ in INTERFACES]
    for (interface, direction, clock), entry in sorted(rows.items(), key=lambda item: (order.index(item[0][0]),) + item[0][1:]):
        least = min(delay[0] for delay in entry["path"]) / 1000
        greatest = max(delay[1] for delay in entry["path"]) / 1000
        if entry["insertion"]:
            insertion = (f"{min(value[0] for value in entry['insertion']) / 1000:>13.3f} "
                         f"{max(value[1] for value in entry['insertion']) / 1000:>13.3f}")
        else:
            insertion = f"{'-':>13} {'-':>13}"
        lines.append(f"{interface:<20} {direction:<9} {len(entry['pins']):>4} {least:>9.3f} {greatest:>9.3f} "
                     f"{clock:<16} {insertion}")
    for interface in order:
        if not only_listed and not any(key[0] == interface for key in rows):
            problems.append(f"{interface}: no pin measured")
    lines.append("")
    lines.append("Global clock nets carry no delay in the SDF, so the insertion delay covers only the")
    lines.append("routing from the clock source to the global buffer and the edge-clock tree. The pad")
    lines.append("cells carry no arc either, so no figure holds an input or output buffer delay.")
    for note in sorted(paths.notes):
        lines.append(note + ".")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append(f"pin delays: {'pass' if not problems else 'fail'}, {len(problems)} problems")
    return lines, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="folder of one routed run (routed.json, routed.sdf)")
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("--only-listed", action="store_true",
                        help="require only the interfaces that the LPF names (test designs)")
    args = parser.parse_args()
    try:
        lines, problems = measure(args.directory, args.lpf, args.only_listed)
    except (OSError, ValueError, KeyError, IoError, NetlistError) as error:
        sys.exit(f"pin delays: fail, {error}")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
