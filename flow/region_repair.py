# ============================================================================
# region_repair.py : move stray placed cells back into their regions
# ============================================================================

import collections
import os
import sys

sys.path.insert(0, os.environ.get("FLOORPLAN_DIR", "flow"))
import floorplan  # noqa: E402

# Nearest sites tried for each stray cell
CANDIDATES = 4000

MOVABLE = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")


def region_of(cell):
    for key, value in cell.attrs:
        if str(key) == "FLOORPLAN_REGION":
            return str(value)
    return None


def site_of(bel):
    # X10/Y20/SLICEB.K1 -> ("X10/Y20/SLICEB", "1")
    slice_name, _, position = bel.rpartition(".")
    return slice_name, position[-1]


def partner(ctx, cell):
    """Cell that shares the slice position through the DI link, or None."""
    if cell.type == "TRELLIS_COMB":
        try:
            net = cell.ports["F"].net
        except KeyError:
            return None
        if net is None:
            return None
        users = net.users.__iter__()
        while True:
            try:
                user = users.__next__()
            except StopIteration:
                return None
            if user.cell.type == "TRELLIS_FF" and user.port == "DI" and user.cell.bel is not None \
                    and site_of(user.cell.bel) == site_of(cell.bel):
                return user.cell
    if cell.type == "TRELLIS_FF":
        try:
            net = cell.ports["DI"].net
        except KeyError:
            return None
        driver = None if net is None else net.driver.cell
        if driver is not None and driver.type == "TRELLIS_COMB" and driver.bel is not None \
                and site_of(driver.bel) == site_of(cell.bel):
            return driver
    return None


def in_carry_chain(cell):
    for port in ("FCI", "FCO"):
        try:
            if cell.ports[port].net is not None:
                return True
        except KeyError:
            pass
    return False


def try_move(ctx, group, targets, strength):
    """Bind each cell of group to its target; keep it only if every slice
    involved stays valid."""
    old = [cell.bel for cell in group]
    if not all(ctx.checkBelAvail(bel) for bel in targets):
        return False
    for cell, bel in zip(group, old):
        ctx.unbindBel(bel)
    for cell, bel in zip(group, targets):
        ctx.bindBel(bel, cell, strength)
    if all(ctx.isBelLocationValid(bel, False) for bel in old + targets):
        return True
    for cell, bel in zip(group, targets):
        ctx.unbindBel(bel)
    for cell, bel in zip(group, old):
        ctx.bindBel(bel, cell, strength)
    return False


def apply(ctx, strength):
    rectangles = {name: boxes for name, _, boxes in floorplan.REGIONS}

    def inside(region, location):
        return any(x0 <= location.x <= x1 and y0 <= location.y <= y1
                   for x0, y0, x1, y1 in rectangles[region])

    # Slices and block RAM sites of each region
    slices = collections.defaultdict(set)
    memories = collections.defaultdict(list)
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind not in ("TRELLIS_COMB", "DP16KD"):
            continue
        location = ctx.getBelLocation(bel)
        for region in floorplan.regions_of_tile(location.x, location.y):
            if kind == "DP16KD":
                memories[region].append(bel)
            else:
                slices[region].add(site_of(bel)[0])

    strays = []
    for name, cell in ctx.cells:
        region = region_of(cell)
        if region in rectangles and cell.bel is not None and not inside(region, ctx.getBelLocation(cell.bel)):
            strays.append((name, cell, region))

    lines = []
    stuck = []
    done = set()
    for name, cell, region in strays:
        if name in done:
            continue
        origin = ctx.getBelLocation(cell.bel)
        mate = partner(ctx, cell)
        group = [cell] if mate is None else [cell, mate]
        if cell.type not in MOVABLE or any(in_carry_chain(member) for member in group) \
                or (mate is not None and region_of(mate) not in (region, None, floorplan.FREE)):
            stuck.append(f"{name} at X{origin.x}/Y{origin.y}, not movable")
            continue

        # Nearest sites of the region first, ties by name, because the order
        # of a set of names changes from one run to the next
        def distance(site):
            x, y = (int(part[1:]) for part in site.split("/")[:2])
            return abs(x - origin.x) + abs(y - origin.y), site

        if cell.type == "DP16KD":
            candidates = ([bel] for bel in sorted(memories[region], key=distance))
        else:
            candidates = ([f"{slice_name}.{'K' if member.type == 'TRELLIS_COMB' else 'FF'}{position}"
                           for member in group]
                          for slice_name in sorted(slices[region], key=distance)[:CANDIDATES]
                          for position in ("0", "1"))
        moved = next((targets for targets in candidates if try_move(ctx, group, targets, strength)), None)
        if moved is None:
            stuck.append(f"{name} at X{origin.x}/Y{origin.y}, no free valid site in {region}")
            continue
        for member, bel in zip(group, moved):
            done.add(member.name)
            lines.append(f"moved {member.name} to {bel}")

    lines.append(f"{len(strays)} cells outside their regions after placement, "
                 f"{len(lines)} moved, {len(stuck)} left")
    lines.extend(f"left {item}" for item in stuck)
    floorplan.write_report("REGION_REPAIR_REPORT", lines)


if "ctx" in globals():
    apply(ctx, STRENGTH_WEAK)
