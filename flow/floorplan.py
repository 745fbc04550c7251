# ============================================================================
# floorplan.py : placement regions that follow the board pins
# ============================================================================

import collections
import os
import re

# Regions, each a rectangle (x0, y0, x1, y1) of tiles, inclusive. Logic tiles
# belong to one region only. Block RAM rows are not logic tiles, so a row
# inside a region can still take a port's blocks. Keep every region a single
# rectangle: a store region made of its block RAM row and a separate band
# stalled the annealing refinement of both placers.
REGIONS = [
    ("camera_a",  ("camera_a",),
                  ((2, 17, 61, 81),)),
    ("camera_b",  ("camera_b",),
                  ((62, 17, 124, 81),)),
    ("store",     ("store", "clocks"),
                  ((2, 82, 124, 93),)),
    ("top",       ("port_a", "port_b", "registers"),
                  ((2, 2, 124, 16),)),
]

# Block RAM regions: block RAM cells held to block RAM row 22, the nearest
# row to the top band. Each entry is a region name, the hierarchical name
# prefixes of its block RAM cells, and its rectangles, which lie in row 22
# only and so hold no logic tile; their sites are shared with the camera
# regions. The top band holds no block RAM, so the blocks of its units (the
# port framer FIFOs and the register domain's counters) go to row 22. Without
# a region, the static placer put port B's framer FIFO blocks in camera A's
# half, where they drew the port's transmit grant (clk_sys, run 14). Regions
# for the camera record FIFOs' blocks by their camera's pins (run 15) moved
# the FIFO's read side away from the link check, and run 17 closed more seeds
# without them.
RAM_REGIONS = [
    ("top_ram",   ("port_a.", "port_b.", "registers."),
                  ((4, 22, 120, 22),)),
]
REGIONS = REGIONS + [(name, (), rectangles) for name, _, rectangles in RAM_REGIONS]

# RTL files of each listed instance. synth_ecp5 names a merged or moved cell
# after a net of any instance it touches, so a cell whose source lies in
# none of its instance's files is left free.
SOURCES = {
    "camera_a": ("rtl/camera_path.v", "rtl/camera/", "rtl/search/", "rtl/checker/", "rtl/common/"),
    "camera_b": ("rtl/camera_path.v", "rtl/camera/", "rtl/search/", "rtl/checker/", "rtl/common/"),
    "store":    ("rtl/store/", "rtl/common/"),
    "clocks":   ("rtl/system/clock_reset.v", "rtl/common/"),
    "port_a":   ("rtl/net/", "rtl/common/"),
    "port_b":   ("rtl/net/", "rtl/common/"),
    "registers": ("rtl/system/", "rtl/common/"),
}

# Cells with a fixed site (pins, I/O registers, PLLs, clock buffers) are never
# constrained.
FABRIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# Region mark of a listed cell that is left free on purpose
FREE = "none"

# Longest walk along a carry chain
CHAIN_STEPS = 256


def regions_of_tile(x, y):
    return [name for name, _, rectangles in REGIONS
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)]


def instance_of_name(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.lstrip("\\").split(".", 1)[0])


def ram_region_of_name(name):
    bare = name.lstrip("\\")
    for region, prefixes, _ in RAM_REGIONS:
        if any(bare.startswith(prefix) for prefix in prefixes):
            return region
    return None


def rule_of_name(name):
    instance = instance_of_name(name)
    for region, instances, _ in REGIONS:
        if instance in instances:
            return region
    return None


def rule_of_cell(name, source):
    region = rule_of_name(name)
    files = [part.split(":")[0] for part in (source or "").split("|") if part.startswith("rtl/")]
    allowed = SOURCES.get(instance_of_name(name), ())
    if region is not None and files and not any(f.startswith(allowed) for f in files):
        return None
    return region


def rule_of_logic(name, source, sink_names):
    """Region of a cell, also given the names of the cells its F and OFX
    outputs drive. A cell mapped by synthesis with no source of its own
    (a LUT of merged logic) is left free when it drives a cell of another
    instance's rule, because its name may be that of a net it only reads."""
    region = rule_of_cell(name, source)
    if region is None or has_source(source):
        return region
    if any(rule_of_name(sink) != region for sink in sink_names):
        return None
    return region


def has_source(source):
    return any(part.startswith("rtl/") for part in (source or "").split("|"))


def logic_regions(cells):
    """Region by name of every logic cell, given each cell's type, source and
    sink names. Mapped logic with no source of its own whose output reaches
    a cell left free is left free as well, to a fixed point, because such a
    LUT belongs to the logic that it feeds, not to the net it is named
    after."""
    regions = {name: (ram_region_of_name(name) if kind == "DP16KD" else None)
               or rule_of_logic(name, source, sinks)
               for name, (kind, source, sinks) in cells.items() if kind in FABRIC_TYPES}
    pending = [name for name, region in regions.items()
               if region is not None and not has_source(cells[name][1])]
    changed = True
    while changed:
        changed = False
        for name in pending:
            region = regions[name]
            if region is None:
                continue
            for sink in cells[name][2]:
                if (regions[sink] if sink in regions else rule_of_name(sink)) != region:
                    regions[name] = None
                    changed = True
                    break
    return regions


def sinks_of(cell):
    names = []
    for port in ("F", "OFX"):
        try:
            net = cell.ports[port].net
        except KeyError:
            continue
        if net is None:
            continue
        # The user list's iterator has __next__ but no __iter__, and its
        # index skips removed entries, so it is stepped by hand.
        users = net.users.__iter__()
        while True:
            try:
                names.append(users.__next__().cell.name)
            except StopIteration:
                break
    return names


def source_of(cell):
    for key, value in cell.attrs:
        if str(key) == "src":
            return str(value)
    return ""


def port_driver(cell, port):
    try:
        net = cell.ports[port].net
    except KeyError:
        return None
    return None if net is None else net.driver.cell


def in_carry_chain(cell):
    return port_driver(cell, "FCI") is not None or carry_neighbour(cell, "FCO") is not None


def carry_neighbour(cell, port):
    if port == "FCI":
        return port_driver(cell, "FCI")
    try:
        net = cell.ports["FCO"].net
    except KeyError:
        return None
    return net.users[0].cell if net is not None and len(net.users) == 1 else None


def write_report(variable, lines):
    text = "\n".join(lines) + "\n"
    path = os.environ.get(variable)
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    else:
        print(text, end="")


def apply(ctx):

    # Regions
    capacity = collections.defaultdict(collections.Counter)
    shared = set()
    for name, _, _ in REGIONS:
        ctx.createRectangularRegion(name, 0, 0, -1, -1)
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind not in FABRIC_TYPES:
            continue
        location = ctx.getBelLocation(bel)
        regions = regions_of_tile(location.x, location.y)
        if len(regions) > 1 and kind != "DP16KD":
            shared.add("X%d/Y%d %s" % (location.x, location.y, "+".join(regions)))
        for region in regions:
            ctx.addBelToRegion(region, bel)
            capacity[region][kind] += 1
    if shared:
        raise RuntimeError("floorplan: logic tiles in two regions: " + ", ".join(sorted(shared)[:5]))

    # The cell map's iterator is not itself iterable, so no comprehension
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell

    # Members by name
    unplaced = {name: (str(cell.type) if cell.bel is None else "placed", source_of(cell), sinks_of(cell))
                for name, cell in cells.items()}
    members = {name: region for name, region in logic_regions(unplaced).items() if region is not None}
    unpaired = []

    # A carry chain must lie in one region, so the feed-in and feed-out cells
    # that the packer adds without a hierarchical name follow the nearest
    # named cell of their chain.
    for name, cell in cells.items():
        if name in members or cell.type != "TRELLIS_COMB":
            continue
        for port in ("FCI", "FCO"):
            current = cell
            for _ in range(CHAIN_STEPS):
                current = carry_neighbour(current, port)
                if current is None or current.name in members:
                    break
            if current is not None:
                members[name] = members[current.name]
                break

    # The packer pairs a flip-flop with the cell that drives its DI input in
    # one slice. Logic merged across instances can pair cells of two regions,
    # which no placement satisfies, so such a flip-flop is left free. A free
    # driver outside any carry chain joins its flip-flop instead.
    for name, cell in cells.items():
        if cell.type != "TRELLIS_FF":
            continue
        driver = port_driver(cell, "DI")
        if driver is None or members.get(driver.name) == members.get(name):
            continue
        if driver.name not in members and name in members and not in_carry_chain(driver):
            members[driver.name] = members[name]
        elif name in members:
            del members[name]
            unpaired.append(name)

    # Every instance of the table must still exist
    found = {instance_of_name(name) for name in members}
    missing = [instance for _, instances, _ in REGIONS for instance in instances if instance not in found]
    found = set(members.values())
    missing += [region for region, _, _ in RAM_REGIONS if region not in found]
    if missing:
        raise RuntimeError("floorplan: no cell of instance or block RAM region " + ", ".join(missing))

    # Constraints
    used = collections.defaultdict(collections.Counter)
    for name, region in members.items():
        ctx.constrainCellToRegion(name, region)
        cells[name].setAttr("FLOORPLAN_REGION", region)
        used[region][cells[name].type] += 1
    for name in unpaired:
        cells[name].setAttr("FLOORPLAN_REGION", FREE)
    free = collections.Counter(cell.type for name, cell in cells.items()
                               if cell.type in FABRIC_TYPES and name not in members)

    # Utilization
    lines = ["%-10s %-13s %7s %7s %6s" % ("region", "type", "cells", "bels", "fill")]
    overfull = []
    for region, _, _ in REGIONS:
        for kind in FABRIC_TYPES:
            if used[region][kind] == 0:
                continue
            fill = 100.0 * used[region][kind] / max(capacity[region][kind], 1)
            lines.append("%-10s %-13s %7d %7d %5.1f%%" % (region, kind, used[region][kind],
                                                         capacity[region][kind], fill))
            if used[region][kind] > capacity[region][kind]:
                overfull.append("%s %s" % (region, kind))
    for kind in FABRIC_TYPES:
        lines.append("%-10s %-13s %7d" % ("free", kind, free[kind]))
    lines.append("%d flip-flops left free, paired with a cell of another region" % len(unpaired))
    write_report("FLOORPLAN_REPORT", lines)
    if overfull:
        raise RuntimeError("floorplan: region over capacity: " + ", ".join(overfull))


if "ctx" in globals():
    apply(ctx)
