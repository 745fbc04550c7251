#!/usr/bin/env python3
# ============================================================================
# test_region_check.py : planted placement faults the region check must reject
# ============================================================================

import copy
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "region_check.py")
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")

sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan  # noqa: E402


def tile_of(region):
    for name, _, rectangles in floorplan.REGIONS:
        if name != region:
            continue
        for x0, y0, x1, y1 in rectangles:
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    if floorplan.regions_of_tile(x, y) == [region]:
                        return x, y
    raise SystemExit(f"test_region_check: region {region} has no tile of its own")


def good_design():
    cells = {}
    for region, prefixes, rectangles in floorplan.RAM_REGIONS:
        x0, y0, _, _ = rectangles[0]
        cells[f"{prefixes[0]}memory.0.0"] = {
            "type": "DP16KD",
            "attributes": {"NEXTPNR_BEL": f"X{x0}/Y{y0}/EBR", "FLOORPLAN_REGION": region},
        }
    for region, instances, _ in floorplan.REGIONS:
        if not instances:
            continue
        x, y = tile_of(region)
        for instance in instances:
            for kind in ("TRELLIS_COMB", "TRELLIS_FF"):
                cells[f"{instance}.logic_{kind}"] = {
                    "type": kind,
                    "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA", "FLOORPLAN_REGION": region},
                }
    x, y = tile_of("camera_a")
    cells["$nextpnr_CCU2C_1$CCU2_COMB0"] = {
        "type": "TRELLIS_COMB",
        "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEB", "FLOORPLAN_REGION": "camera_a"},
    }
    x, y = tile_of("camera_a")
    cells["camera_a.link.count_LUT4_Z"] = {
        "type": "TRELLIS_COMB",
        "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEC", "FLOORPLAN_REGION": "camera_a"},
        "port_directions": {"F": "output"}, "connections": {"F": [100]},
    }
    cells["camera_b.link.count_TRELLIS_FF_Q"] = {
        "type": "TRELLIS_FF",
        "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEC", "FLOORPLAN_REGION": floorplan.FREE},
        "port_directions": {"DI": "input"}, "connections": {"DI": [100]},
    }
    cells["led_LUT4_Z"] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X64/Y50/SLICEC"}}
    cells["clk_25m$tr_io"] = {"type": "TRELLIS_IO", "attributes": {"NEXTPNR_BEL": "X0/Y92/PIOA"}}
    return {"modules": {"risnjak_top": {"cells": cells}}}


def moved(design):
    x, y = tile_of("camera_b")
    design["modules"]["risnjak_top"]["cells"]["camera_a.logic_TRELLIS_FF"]["attributes"]["NEXTPNR_BEL"] = \
        f"X{x}/Y{y}/SLICEA"


def unconstrained(design):
    del design["modules"]["risnjak_top"]["cells"]["clocks.logic_TRELLIS_COMB"]["attributes"]["FLOORPLAN_REGION"]


def wrong_region(design):
    attributes = design["modules"]["risnjak_top"]["cells"]["store.logic_TRELLIS_FF"]["attributes"]
    attributes["FLOORPLAN_REGION"] = "camera_a"


def unplaced(design):
    del design["modules"]["risnjak_top"]["cells"]["clocks.logic_TRELLIS_FF"]["attributes"]["NEXTPNR_BEL"]


def unparsed_bel(design):
    attributes = design["modules"]["risnjak_top"]["cells"]["camera_b.logic_TRELLIS_COMB"]["attributes"]
    attributes["NEXTPNR_BEL"] = "R40C80_SLICEA"


def unknown_region(design):
    attributes = design["modules"]["risnjak_top"]["cells"]["$nextpnr_CCU2C_1$CCU2_COMB0"]["attributes"]
    attributes["FLOORPLAN_REGION"] = "camera_c"


def instance_gone(design):
    cells = design["modules"]["risnjak_top"]["cells"]
    for name in [name for name in cells if name.startswith("clocks.")]:
        del cells[name]


def no_floorplan_run(design):
    for cell in design["modules"]["risnjak_top"]["cells"].values():
        cell["attributes"].pop("FLOORPLAN_REGION", None)


def free_without_partner(design):
    attributes = design["modules"]["risnjak_top"]["cells"]["camera_a.link.count_LUT4_Z"]["attributes"]
    attributes["FLOORPLAN_REGION"] = "camera_b"


def ram_of(design, region):
    prefix = next(prefixes[0] for name, prefixes, _ in floorplan.RAM_REGIONS if name == region)
    return design["modules"]["risnjak_top"]["cells"][f"{prefix}memory.0.0"]


def ram_moved(design):
    # a port's block in a block RAM row below row 22
    ram_of(design, "top_ram")["attributes"]["NEXTPNR_BEL"] = "X70/Y46/EBR"


def ram_in_instance_region(design):
    ram_of(design, "top_ram")["attributes"]["FLOORPLAN_REGION"] = "top"


def ram_gone(design):
    cells = design["modules"]["risnjak_top"]["cells"]
    prefix = next(prefixes[0] for name, prefixes, _ in floorplan.RAM_REGIONS if name == "top_ram")
    del cells[f"{prefix}memory.0.0"]


def two_modules(design):
    design["modules"]["other"] = {"cells": {}}


FAULTS = [
    ("moved",            moved,                "placed outside its region: 1"),
    ("unconstrained",    unconstrained,        "not constrained to the region of its instance: 1"),
    ("wrong_region",     wrong_region,         "not constrained to the region of its instance: 1"),
    ("unplaced",         unplaced,             "not placed, or its BEL cannot be parsed: 1"),
    ("unparsed_bel",     unparsed_bel,         "not placed, or its BEL cannot be parsed: 1"),
    ("unknown_region",   unknown_region,       "constrained to an unknown region: 1"),
    ("instance_gone",    instance_gone,        "instance of the floorplan with no cell: 1"),
    ("no_floorplan_run", no_floorplan_run,     "no cell carries a floorplan region"),
    ("free_no_partner",  free_without_partner, "left free without a partner in another region: 1"),
    ("two_modules",      two_modules,          "holds 2 modules, expected one"),
    ("ram_moved",        ram_moved,            "placed outside its region: 1"),
    ("ram_in_instance",  ram_in_instance_region, "not constrained to the region of its instance: 1"),
    ("ram_gone",         ram_gone,             "block RAM region with no cell: 1"),
]


def run(path, floorplan_path=FLOORPLAN):
    result = subprocess.run([sys.executable, CHECK, path, "--floorplan", floorplan_path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        good = good_design()
        path = os.path.join(work, "good.json")
        with open(path, "w") as handle:
            json.dump(good, handle)
        status, output = run(path)
        if status == 0 and "region_check: pass" in output:
            print("ok    original: passes")
        else:
            print(f"FAIL  original rejected, exit {status}")
            print(output)
            failures += 1

        # Planted faults
        cases = []
        for name, plant, expect in FAULTS:
            design = copy.deepcopy(good)
            plant(design)
            path = os.path.join(work, f"{name}.json")
            with open(path, "w") as handle:
                json.dump(design, handle)
            cases.append((name, path, FLOORPLAN, expect))
        cases.append(("no_netlist", os.path.join(work, "absent.json"), FLOORPLAN, "cannot read"))
        cases.append(("no_floorplan", os.path.join(work, "good.json"), os.path.join(work, "absent.py"),
                      "cannot load the floorplan"))

        for name, path, floorplan_path, expect in cases:
            status, output = run(path, floorplan_path)
            if status == 0:
                print(f"FAIL  {name}: check passed a faulty placement")
                failures += 1
            elif expect not in output:
                print(f"FAIL  {name}: exit {status} without '{expect}'")
                print(output)
                failures += 1
            else:
                print(f"ok    {name}: exit {status}, {expect}")

    if failures:
        sys.exit(f"test_region_check: FAIL, {failures} cases")
    print("test_region_check: PASS")


if __name__ == "__main__":
    main()
