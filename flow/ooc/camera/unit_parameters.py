#!/usr/bin/env python3
# ============================================================================
# unit_parameters.py : camera unit parameters as instanced in camera_path
# ============================================================================

import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
TOP = os.path.join(ROOT, "rtl", "risnjak_top.v")
CAMERA_PATH = os.path.join(ROOT, "rtl", "camera_path.v")
CAMERA_OOC = os.path.join(HERE, "camera_ooc.v")
UNITS = ["camera_rx", "camera_fifo", "clock_monitor", "link_check"]


def fail(message):
    sys.exit(f"unit_parameters: {message}")


def elaborate(sources, commands):
    with tempfile.TemporaryDirectory() as work:
        path = os.path.join(work, "design.json")
        script = f"read_verilog {' '.join(sources)}; {commands}proc; write_json {path}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(path):
            fail(f"yosys could not elaborate {', '.join(sources)}:\n{result.stdout}{result.stderr}")
        with open(path) as handle:
            return json.load(handle)["modules"]


def integer(value, where):
    if isinstance(value, str) and value and set(value) <= {"0", "1"} and int(value, 2) < 2 ** 31:
        return int(value, 2)
    fail(f"{where} is {value!r}, not a non-negative integer")


def instances(modules, parent, unit):
    if parent not in modules:
        fail(f"module {parent} not found")
    return {name: {key: integer(value, f"parameter {key} of {parent}.{name}")
                   for key, value in cell["parameters"].items()}
            for name, cell in modules[parent]["cells"].items() if cell["type"] == unit}


def main():
    # Camera path as the top level instances it
    paths = instances(elaborate([TOP, CAMERA_PATH], ""), "risnjak_top", "camera_path")
    if not paths:
        fail("risnjak_top instances no camera_path")
    settings = list(paths.values())
    if any(setting != settings[0] for setting in settings):
        fail(f"the camera_path instances of risnjak_top differ: {paths}")
    path_commands = "".join(f"chparam -set {key} {value} camera_path; " for key, value in settings[0].items())

    # Units as camera_path instances them
    modules = elaborate([CAMERA_PATH, CAMERA_OOC], path_commands)
    lines = []
    for unit in UNITS:
        built = instances(modules, "camera_path", unit)
        if len(built) != 1:
            fail(f"camera_path instances {unit} {len(built)} times, once expected")
        (name, parameters), = built.items()

        # The out-of-context top must not override what camera_path sets
        ooc = instances(modules, "camera_ooc", unit)
        if len(ooc) != 1:
            fail(f"camera_ooc instances {unit} {len(ooc)} times, once expected")
        for key, value in next(iter(ooc.values())).items():
            if parameters.get(key) != value:
                fail(f"camera_ooc sets {key} = {value} on {unit}, camera_path sets {parameters.get(key)}")

        lines.append(f"# {unit}: instance {name} of camera_path")
        lines.append(f"select -assert-mod-count 1 {unit}")
        if parameters:
            settings_text = " ".join(f"-set {key} {value}" for key, value in sorted(parameters.items()))
            lines.append(f"chparam {settings_text} {unit}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
