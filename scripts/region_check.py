#!/usr/bin/env python3
# ============================================================================
# region_check.py : routed cells against their floorplan regions
# ============================================================================

import argparse
import collections
import importlib.util
import json
import re
import sys

EXAMPLES = 10


class CheckError(Exception):
    pass


def load_floorplan(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    if spec is None:
        raise CheckError(f"cannot load the floorplan {path}")
    module = importlib.util.module_from_spec(spec)
    try:
        spec.loader.exec_module(module)
    except OSError as error:
        raise CheckError(f"cannot load the floorplan {path}: {error}")
    for name in ("REGIONS", "RAM_REGIONS", "FABRIC_TYPES", "FREE", "regions_of_tile", "rule_of_name", "logic_regions",
                 "instance_of_name"):
        if not hasattr(module, name):
            raise CheckError(f"{path} defines no {name}")
    return module


def check(routed_path, floorplan):
    try:
        with open(routed_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {routed_path}: {error}")
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        raise CheckError(f"{routed_path} holds {len(modules)} modules, expected one")

    # Region of the cell driving each net bit, and the cells each F or OFX
    # output drives
    cells = modules[0].get("cells", {})
    driver_region = {}
    readers = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    readers[bit].append(name)
    for cell in cells.values():
        region = cell.get("attributes", {}).get("FLOORPLAN_REGION")
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver_region[bit] = region

    # Region by name, with the same rules as the floorplan script
    logic = {}
    for name, cell in cells.items():
        connections = cell.get("connections", {})
        sinks = [reader for port in ("F", "OFX") for bit in connections.get(port, [])
                 for reader in readers[bit]]
        logic[name] = (cell.get("type", ""), cell.get("attributes", {}).get("src", ""), sinks)
    by_rule = floorplan.logic_regions(logic)

    faults = collections.defaultdict(list)
    counts = collections.defaultdict(collections.Counter)
    boxes = {}
    instances = set()
    for name, cell in cells.items():
        kind = cell.get("type", "")
        if kind not in floorplan.FABRIC_TYPES:
            continue
        attributes = cell.get("attributes", {})
        region = attributes.get("FLOORPLAN_REGION")
        by_name = by_rule.get(name)
        if floorplan.rule_of_name(name) is not None:
            instances.add(floorplan.instance_of_name(name))

        # A listed flip-flop may be left free only when its DI partner lies
        # in another region or in none
        if region == floorplan.FREE:
            bits = cell.get("connections", {}).get("DI", [])
            if kind != "TRELLIS_FF" or not bits or driver_region.get(bits[0], "") in (by_name, ""):
                faults["left free without a partner in another region"].append(name)
            else:
                counts["free"][kind] += 1
            continue

        # Every cell of a listed instance carries its region
        if by_name is not None and region != by_name:
            faults["not constrained to the region of its instance"].append(f"{name} ({region or 'no region'})")
            continue
        if region is None:
            counts["free"][kind] += 1
            continue
        if region not in [entry[0] for entry in floorplan.REGIONS]:
            faults["constrained to an unknown region"].append(f"{name} ({region})")
            continue

        # Placement inside the region
        bel = attributes.get("NEXTPNR_BEL", "")
        match = re.fullmatch(r"X(\d+)/Y(\d+)/\S+", bel)
        if not match:
            faults["not placed, or its BEL cannot be parsed"].append(f"{name} ({bel or 'no BEL'})")
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if region not in floorplan.regions_of_tile(x, y):
            faults["placed outside its region"].append(f"{name} in {region} at X{x}/Y{y}")
            continue
        counts[region][kind] += 1
        left, top, right, bottom = boxes.get(region, (x, y, x, y))
        boxes[region] = (min(left, x), min(top, y), max(right, x), max(bottom, y))

    for _, listed, _ in floorplan.REGIONS:
        for instance in listed:
            if instance not in instances:
                faults["instance of the floorplan with no cell"].append(instance)
    for region, _, _ in floorplan.RAM_REGIONS:
        if counts[region]["DP16KD"] == 0:
            faults["block RAM region with no cell"].append(region)
    if not boxes:
        faults["no cell carries a floorplan region"].append(routed_path)
    return counts, boxes, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr")
    parser.add_argument("--floorplan", default="flow/floorplan.py")
    args = parser.parse_args()

    try:
        floorplan = load_floorplan(args.floorplan)
        counts, boxes, faults = check(args.routed, floorplan)
    except CheckError as error:
        sys.exit(f"region_check: FAIL, {error}")

    print(f"Floorplan regions of {args.routed}")
    print()
    print(f"{'region':<10} {'placed box':<22} " + " ".join(f"{kind:>13}" for kind in floorplan.FABRIC_TYPES))
    for region, _, _ in floorplan.REGIONS:
        box = "X{}-{} Y{}-{}".format(*(boxes[region][index] for index in (0, 2, 1, 3))) if region in boxes else "-"
        print(f"{region:<10} {box:<22} " + " ".join(f"{counts[region][kind]:>13}" for kind in floorplan.FABRIC_TYPES))
    print(f"{'free':<10} {'':<22} " + " ".join(f"{counts['free'][kind]:>13}" for kind in floorplan.FABRIC_TYPES))
    print()
    for fault, items in faults.items():
        print(f"FAIL {fault}: {len(items)}")
        for item in items[:EXAMPLES]:
            print(f"     {item}")
    if faults:
        sys.exit(1)
    print("region_check: pass, every constrained cell lies inside its region")


if __name__ == "__main__":
    main()
