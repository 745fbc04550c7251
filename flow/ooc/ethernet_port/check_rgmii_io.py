#!/usr/bin/env python3
# ============================================================================
# check_rgmii_io.py : RGMII pins meet their DDR cells at the pad
# ============================================================================
# Reads a netlist written by yosys (write_json) or by nextpnr (--write).
# Every receive pin must feed exactly one IDDRX1F, and every transmit pin
# must be driven by an ODDRX1F, with no other cell on either net. In a
# packed netlist the DDR cell is the I/O logic of the same site as the pad.
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--pins", default=r"(rgmii|eth_[ab])_(rxd\[\d\]|rx_ctl|txd\[\d\]|tx_ctl|txc)$",
                    help="regular expression of the pins to check")
parser.add_argument("--ports", type=int, default=1, help="number of RGMII ports expected")
arguments = parser.parse_args()

try:
    design = json.load(open(arguments.netlist))
except (OSError, ValueError) as error:
    print(f"FAIL cannot read {arguments.netlist} ({error})")
    sys.exit(1)

modules = design.get("modules", {})
tops = [name for name, module in modules.items() if "1" in str(module.get("attributes", {}).get("top", ""))]
if not tops and len(modules) == 1:
    tops = list(modules)
if len(tops) != 1:
    print(f"FAIL no single top module in {arguments.netlist}")
    sys.exit(1)
module = modules[tops[0]]
cells = module["cells"]

# Net users
users = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        for bit in bits:
            if isinstance(bit, int):
                users.setdefault(bit, []).append((name, port))


def others(net, exclude):
    return [user for user in users.get(net, []) if user not in exclude]


def site(name):
    bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")
    found = re.match(r"(X\d+/Y\d+)/\D+([A-D])$", bel)
    return found.groups() if found else None


def iologic_mode(name):
    return str(cells[name].get("parameters", {}).get("MODE", ""))


def connected(name, port):
    return any(isinstance(bit, int) for bit in cells[name]["connections"].get(port, []))


def check_iologic(cell, pad, mode, data):
    if mode not in iologic_mode(cell) or not (connected(cell, data + "0") and connected(cell, data + "1")):
        return f"I/O logic {cell} is not an {mode}F (MODE {iologic_mode(cell)})"
    if pad and site(pad) and site(pad) != site(cell):
        return f"I/O logic {cell} at {site(cell)}, pad at {site(pad)}"
    return None


def check_receive(pin, net):
    pads = [user for user in users.get(net, []) if cells[user[0]]["type"] == "TRELLIS_IO"]
    if pads:
        if len(users[net]) != 1:
            return f"pin net has {len(users[net])} users, not one pad"
        pad = pads[0][0]
        capture = cells[pad]["connections"].get("O", [])
        if len(capture) != 1 or not isinstance(capture[0], int):
            return f"pad {pad} output not connected"
        net = capture[0]
        sinks = others(net, [(pad, "O")])
    else:
        pad = None
        sinks = users.get(net, [])
    if len(sinks) != 1:
        return f"{len(sinks)} cells on the input net: " + ", ".join(f"{cells[c]['type']} {c}.{p}" for c, p in sinks)
    cell, port = sinks[0]
    kind = cells[cell]["type"]
    if kind == "IDDRX1F" and port == "D":
        return None
    if kind in ("IOLOGIC", "SIOLOGIC") and port in ("PADDI", "DI"):
        return check_iologic(cell, pad, "IDDRX1", "RXDATA")
    return f"input net reaches {kind} {cell}.{port}"


def check_transmit(pin, net):
    driver = [user for user in users.get(net, []) if cells[user[0]]["type"] != "TRELLIS_IO"]
    pads = [user for user in users.get(net, []) if cells[user[0]]["type"] == "TRELLIS_IO"]
    if pads:
        if driver or len(pads) != 1:
            return f"pin net has {len(users.get(net, []))} users, not one pad"
        pad = pads[0][0]
        if connected(pad, "IOLDO"):
            source = others(cells[pad]["connections"]["IOLDO"][0], [(pad, "IOLDO")])
            if connected(pad, "I"):
                return f"pad {pad} driven from the fabric as well"
        else:
            data = cells[pad]["connections"].get("I", [])
            if len(data) != 1 or not isinstance(data[0], int):
                return f"pad {pad} input not connected"
            source = others(data[0], [(pad, "I")])
    else:
        pad = None
        source = driver
    if len(source) != 1:
        return f"{len(source)} cells on the output net: " + ", ".join(f"{cells[c]['type']} {c}.{p}" for c, p in source)
    cell, port = source[0]
    kind = cells[cell]["type"]
    if kind == "ODDRX1F" and port == "Q":
        return None
    if kind in ("IOLOGIC", "SIOLOGIC") and port == "IOLDO":
        return check_iologic(cell, pad, "ODDRX1", "TXDATA")
    return f"output net driven by {kind} {cell}.{port}"


# Pins
pins = []
for name, port in sorted(module["ports"].items()):
    bits = port["bits"]
    for index, bit in enumerate(bits):
        pin = f"{name}[{index}]" if len(bits) > 1 else name
        if re.match(arguments.pins, pin):
            pins.append((pin, bit))

failures = 0
receive = transmit = 0
for pin, net in pins:
    if not isinstance(net, int):
        result = "tied to a constant"
    elif re.search(r"_rx", pin):
        receive += 1
        result = check_receive(pin, net)
    else:
        transmit += 1
        result = check_transmit(pin, net)
    print(f"{pin:<16} {'in ' if '_rx' in pin else 'out'}  {'ok' if result is None else 'FAIL ' + result}")
    failures += result is not None

expected_receive = 5 * arguments.ports
expected_transmit = 6 * arguments.ports
if receive != expected_receive or transmit != expected_transmit:
    print(f"FAIL found {receive} receive and {transmit} transmit pins, "
          f"expected {expected_receive} and {expected_transmit}")
    failures += 1
print(f"rgmii io: {len(pins)} pins, {failures} failed")
sys.exit(1 if failures else 0)
