#!/usr/bin/env python3
# ============================================================================
# wrapper.py : parameter shell around the synthesized netlist
# ============================================================================

import argparse
import re
import sys

PORT = re.compile(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?\\?([A-Za-z_][\w$]*)\s*;")


def netlist_ports(path, module):
    """Ports of MODULE in header order, with their declared direction and width."""
    header = ""
    declared = {}
    with open(path) as handle:
        for line in handle:
            if not header:
                if re.match(r"module %s\s*\(" % re.escape(module), line):
                    header = line
                continue
            if ")" not in header:
                header += line
                continue
            match = PORT.fullmatch(line.rstrip("\n"))
            if match:
                declared[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
            names = re.findall(r"[\w$]+", header.split("(", 1)[1].split(")", 1)[0])
            if names and all(name in declared for name in names):
                return [(*declared[name], name) for name in names]
    raise ValueError(f"{path}: ports of module {module} not found or not all declared")


def main():
    parser = argparse.ArgumentParser(description="Writes a shell with the top's parameters.")
    parser.add_argument("netlist")
    parser.add_argument("--module", default="risnjak_netlist", help="netlist module")
    parser.add_argument("--top", default="risnjak_top", help="name the bench instantiates")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                        help="value the netlist was synthesized with")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    try:
        ports = netlist_ports(options.netlist, options.module)
    except (OSError, ValueError) as error:
        print(error)
        return 1
    parameters = [setting.split("=", 1) for setting in options.parameter]
    if any(len(pair) != 2 or not pair[1].isdigit() for pair in parameters):
        print("--parameter takes NAME=VALUE with a whole number")
        return 1

    lines = [
        "// " + "=" * 76,
        f"// {options.output.rsplit('/', 1)[-1]} : written by sim/gate/wrapper.py, not edited",
        "// " + "=" * 76,
        f"module {options.top} #(",
        ",\n".join(f"    parameter {name} = {value}" for name, value in parameters),
        ") (",
        ",\n".join(f"    {direction} wire {width + ' ' if width else ''}{name}"
                   for direction, width, name in ports),
        ");",
        "",
        f"    {options.module} netlist (",
        ",\n".join(f"        .{name} ({name})" for _, _, name in ports),
        "    );",
        "",
        "    // The netlist holds its parameters as constants",
        "    initial begin",
    ]
    for name, value in parameters:
        lines += [
            f"        if ({name} != {value}) begin",
            f"            $display(\"MODEL ERROR netlist built with {name} = {value}, bench sets %0d\", {name});",
            "            $finish;",
            "        end",
        ]
    lines += ["    end", "", "endmodule", ""]
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{options.output}: {len(ports)} ports, {len(parameters)} parameters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
