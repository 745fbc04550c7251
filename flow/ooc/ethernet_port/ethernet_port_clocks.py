# ============================================================================
# ethernet_port_clocks.py : RGMII pins and clock targets for one port
# ============================================================================
# The pins take the balls and I/O settings of port B in the board
# constraints. Each clock is timed a third above its running frequency.
import os
import re

port = os.environ.get("ETH_PORT", "b")
sites = {}
settings = {}
for line in open(os.environ["LPF"]):
    found = re.match(rf'\s*LOCATE\s+COMP\s+"eth_{port}_(\S+)"\s+SITE\s+"(\w+)"\s*;', line)
    if found:
        sites["rgmii_" + found.group(1)] = found.group(2)
    found = re.match(rf'\s*IOBUF\s+PORT\s+"eth_{port}_(\S+)"\s+(.*?)\s*;', line)
    if found:
        settings["rgmii_" + found.group(1)] = dict(item.split("=") for item in found.group(2).split())

# Pads
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    pin = cell.ports["B"].net.name
    if pin not in sites:
        raise SystemExit(f"pin {pin} has no LOCATE for eth_{port}")
    cell.setAttr("LOC", sites[pin])
    for key, value in settings[pin].items():
        cell.setAttr(key, value)
    cell.setParam("DIR", "OUTPUT" if pin.startswith("rgmii_tx") else "INPUT")

# PHY receive clock, 125 MHz
ctx.addClock("rgmii_rxc", 166.7)

# sys domain and the shifted transmit clock, 125 MHz
ctx.addClock("clk", 166.7)
ctx.addClock("clk_shifted", 166.7)

# check domain, 75 MHz
ctx.addClock("check_clk", 100.0)

# reg domain, 50 MHz
ctx.addClock("reg_clk", 66.7)
