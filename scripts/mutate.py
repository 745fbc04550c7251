#!/usr/bin/env python3
# ============================================================================
# mutate.py : planted-fault table, draws and runs
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = "tests/cases/mutations.tsv"
DEFAULT_LIMIT = 3600
COLUMNS = ["id", "file", "line", "original", "operator", "mutated", "check", "status"]

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
# Each operator returns every mutated version of one line that it can make.
# A draw picks one operator among those that apply, then one of its sites.


def verilog_code(line):
    """Line without its comment, and the bracket depth at each character."""
    code = line.split("//", 1)[0]
    paren, square = [], []
    depth_paren = depth_square = 0
    for char in code:
        if char == ")":
            depth_paren -= 1
        if char == "]":
            depth_square -= 1
        paren.append(depth_paren)
        square.append(depth_square)
        if char == "(":
            depth_paren += 1
        if char == "[":
            depth_square += 1
    return code, paren, square


def relational_swap(line):
    code, paren, square = verilog_code(line)
    swaps = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "=="}
    results = []
    for match in re.finditer(r"<=|>=|==|!=|<|>", code):
        start, end = match.span()
        before = code[start - 1] if start else " "
        after = code[end] if end < len(code) else " "
        if before in "<>=!" or after in "<>=":
            continue
        if paren[start] < 1 or square[start] > 0:
            continue
        results.append(line[:start] + swaps[match.group()] + line[end:])
    return results


# A digit after a wildcard or unknown digit belongs to a casez pattern and is
# left alone, so that no step gives a literal that does not parse.
LITERAL = re.compile(r"(?<![\w$'.?])(?:(\d+)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)|(\d+))(?![\w.'{?])")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def constant_step(line, step):
    code, paren, square = verilog_code(line)
    if re.match(r"\s*`", code):
        return []
    results = []
    for match in LITERAL.finditer(code):
        start, end = match.span()
        if square[start] > 0:
            continue
        width, signed, base, digits, plain = match.groups()
        if plain is not None:
            value = int(plain) + step
            if value < 0:
                continue
            text = str(value)
        else:
            radix = BASES[base.lower()]
            value = int(digits.replace("_", ""), radix) + step
            if value < 0 or (width and value >= 1 << int(width)):
                continue
            body = {2: format(value, "b"), 8: format(value, "o"), 10: str(value), 16: format(value, "x")}[radix]
            text = f"{width or ''}'{signed}{base}{body}"
        results.append(line[:start] + text + line[end:])
    return results


def constant_increment(line):
    return constant_step(line, 1)


def constant_decrement(line):
    return constant_step(line, -1)


def if_conditions(line):
    """Spans of the conditions of every 'if' whose parentheses close on this line."""
    code, _, _ = verilog_code(line)
    spans = []
    for match in re.finditer(r"\bif\s*\(", code):
        depth = 1
        for index in range(match.end(), len(code)):
            if code[index] == "(":
                depth += 1
            elif code[index] == ")":
                depth -= 1
                if depth == 0:
                    spans.append((match.end(), index))
                    break
    return spans


def inverted_condition(line):
    return [line[:start] + "!(" + line[start:end] + ")" + line[end:] for start, end in if_conditions(line)]


def stuck_enable(line):
    results = []
    for start, end in if_conditions(line):
        if re.fullmatch(r"\s*[A-Za-z_]\w*(\s*\[[^\]]*\])?\s*", line[start:end]):
            results.append(line[:start] + "1'b1" + line[end:])
    return results


OPERAND = r"[A-Za-z_]\w*(?:\[[^\]]*\])?|\d+'[bBoOdDhH][0-9a-fA-F_]+|\d+"


def swapped_subtraction(line):
    code, paren, square = verilog_code(line)
    results = []
    for match in re.finditer(rf"(?<![\w'\]])({OPERAND})\s*-\s*({OPERAND})(?![\w\[(])", code):
        start, end = match.span()
        if square[start] > 0 or code[end:end + 1] == ":":
            continue
        left, right = match.group(1), match.group(2)
        if left == right:
            continue
        results.append(line[:start] + right + " - " + left + line[end:])
    return results


def dropped_else(line):
    code, _, _ = verilog_code(line)
    return [line[:match.end()] + " if (1'b0)" + line[match.end():]
            for match in re.finditer(r"\belse\b(?!\s*if\b)", code)]


def lpf_code(line):
    return line.split("#", 1)[0]


def frequency_change(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHz)", lpf_code(line))
    if not match:
        return []
    value = float(match.group(2)) * 0.9
    return [line[:match.start(2)] + f"{value:.1f}" + line[match.end(2):]]


def pin_moved(line):
    match = re.search(r"LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"([A-Z]+)(\d+)\"", lpf_code(line))
    if not match:
        return []
    number = int(match.group(2))
    number = number + 1 if number < 26 else number - 1
    return [line[:match.start(2)] + str(number) + line[match.end(2):]]


IO_TYPES = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25"}


def io_type_changed(line):
    match = re.search(r"IO_TYPE=(\w+)", lpf_code(line))
    if not match or match.group(1) not in IO_TYPES:
        return []
    return [line[:match.start(1)] + IO_TYPES[match.group(1)] + line[match.end(1):]]


def locate_removed(line):
    return [""] if re.match(r"\s*LOCATE\s+COMP\b", lpf_code(line)) else []


NEXTPNR_CHANGES = [
    (r"--speed 7\b", "--speed 8"),
    (r"--package CABGA554\b", "--package CABGA381"),
    (r"--85k\b", "--45k"),
    (r" --lpf \$\(LPF\)", ""),
]


def nextpnr_option_changed(line):
    return [re.sub(pattern, change, line, count=1) for pattern, change in NEXTPNR_CHANGES
            if re.search(pattern, line)]


def yosys_option_changed(line):
    return [line.replace(" -nowidelut", "", 1)] if " -nowidelut" in line else []


OPERATORS = {
    "rtl": [relational_swap, constant_increment, constant_decrement, inverted_condition,
            swapped_subtraction, stuck_enable, dropped_else],
    "constraints": [frequency_change, pin_moved, io_type_changed, locate_removed],
    "flow": [nextpnr_option_changed, yosys_option_changed],
}
OPERATOR_BY_NAME = {function.__name__: function for functions in OPERATORS.values() for function in functions}

# ----------------------------------------------------------------------------
# Classes and checks
# ----------------------------------------------------------------------------
# A flow row is drawn only on the settings lines of the stages that CI runs.
FLOW_SETTINGS = {"DEVICE": "make pack", "PACK_OPTIONS": "make pack", "SYNTH_OPTIONS": "make synth"}

# Unit bench arguments that keep a mutant run short
QUICK_ARGUMENTS = {
    "sim/unit/camera/run_tests.sh": "'clean|crc_error|tag_error|sequence_error|dropped_frame|loss_mid_frame'",
    "sim/unit/checker/run_checker_tests.sh": "verilator reset pan holes",
}

# Rough cost in seconds, used to pick the fastest check that covers a file
UNIT_COST = 300
TOP_BENCH = "sim/top/run.sh"
TOP_COST = 900


def class_of(path):
    if path.startswith("rtl/") and path.endswith(".v"):
        return "rtl"
    if path.startswith("constraints/") and path.endswith(".lpf"):
        return "constraints"
    if path == "Makefile":
        return "flow"
    return None


def class_files(kind):
    patterns = {"rtl": "rtl/**/*.v", "constraints": "constraints/*.lpf", "flow": "Makefile"}
    return sorted(os.path.relpath(path, ROOT)
                  for path in glob.glob(os.path.join(ROOT, patterns[kind]), recursive=True))


def unit_benches():
    scripts = glob.glob(os.path.join(ROOT, "sim/unit/*/run.sh"))
    scripts += glob.glob(os.path.join(ROOT, "sim/unit/*/run_*tests.sh"))
    return sorted(os.path.relpath(path, ROOT) for path in scripts)


def check_for(path, line_text):
    """Fastest check that covers a line, or None."""
    kind = class_of(path)
    if kind == "constraints":
        return "python3 scripts/check_pins.py"
    if kind == "flow":
        match = re.match(r"(\w+)\s*:?=", line_text)
        return FLOW_SETTINGS.get(match.group(1)) if match else None
    candidates = []
    for bench in unit_benches():
        with open(os.path.join(ROOT, bench)) as handle:
            if path in handle.read():
                command = f"bash {bench} {QUICK_ARGUMENTS.get(bench, '')}".strip()
                candidates.append((UNIT_COST, command))
    if os.path.exists(os.path.join(ROOT, TOP_BENCH)):
        candidates.append((TOP_COST, f"bash {TOP_BENCH}"))
    return min(candidates)[1] if candidates else None


def drawable(kind, text, in_block_comment):
    stripped = text.strip()
    if not stripped or in_block_comment:
        return False
    if kind == "rtl":
        return not stripped.startswith("//") and "/*" not in stripped
    if kind == "constraints":
        return not stripped.startswith("#")
    return re.match(r"(\w+)\s*:?=", stripped) is not None and stripped.split()[0].rstrip(":=") in FLOW_SETTINGS

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda match: "\t" if match.group(1) == "t" else match.group(1), text)


def read_table():
    path = os.path.join(ROOT, TABLE)
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"mutate: {TABLE}: the first line must name the columns {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutate: {TABLE}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        row["original"] = unescape(row["original"])
        row["mutated"] = unescape(row["mutated"])
        row["line"] = int(row["line"])
        if row["operator"] not in OPERATOR_BY_NAME:
            sys.exit(f"mutate: {TABLE}:{number}: unknown operator {row['operator']}")
        if not (row["status"] == "planted" or row["status"].startswith("equivalent:")):
            sys.exit(f"mutate: {TABLE}:{number}: status must be 'planted' or 'equivalent: reason'")
        rows.append(row)
    return rows


def row_text(row):
    fields = dict(row, line=str(row["line"]), original=escape(row["original"]), mutated=escape(row["mutated"]))
    return "\t".join(fields[column] for column in COLUMNS)


def write_table(rows):
    path = os.path.join(ROOT, TABLE)
    with open(path + ".new", "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write(row_text(row) + "\n")
    os.replace(path + ".new", path)


def locate(row, lines):
    """Line index of a row's original text now, or None when the line is gone."""
    index = row["line"] - 1
    if 0 <= index < len(lines) and lines[index] == row["original"]:
        return index
    found = [number for number, text in enumerate(lines) if text == row["original"]]
    return min(found, key=lambda number: abs(number - index)) if found else None


def read_lines(root, path):
    with open(os.path.join(root, path)) as handle:
        return handle.read().split("\n")

# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["original"]) for row in rows}
    numbers = [int(row["id"][1:]) for row in rows]
    next_number = max(numbers, default=0) + 1
    generator = random.Random(args.seed)

    # A draw may be held to one file of the class, and to its lines that
    # match a pattern. The line is still drawn at random among those.
    files = class_files(args.kind)
    if args.file is not None:
        if args.file not in files:
            sys.exit(f"mutate: {args.file} is not a file of class {args.kind}")
        files = [args.file]
    pattern = re.compile(args.match) if args.match is not None else None

    candidates = []
    for path in files:
        in_comment = False
        for number, text in enumerate(read_lines(ROOT, path), 1):
            starts_comment = "/*" in text and "*/" not in text
            if drawable(args.kind, text, in_comment) and (path, text) not in taken \
                    and (pattern is None or pattern.search(text)):
                candidates.append((path, number, text))
            if starts_comment:
                in_comment = True
            if "*/" in text:
                in_comment = False
    if not candidates:
        where = args.file or f"class {args.kind}"
        sys.exit(f"mutate: no lines to draw in {where}" + (f" matching {args.match!r}" if pattern else ""))

    added = []
    attempts = 0
    while len(added) < args.count and attempts < 10000:
        attempts += 1
        path, number, text = generator.choice(candidates)
        if (path, text) in taken:
            continue
        check = check_for(path, text)
        if check is None:
            continue
        operators = [function for function in OPERATORS[args.kind] if function(text)]
        if not operators:
            continue
        operator = generator.choice(operators)
        mutated = generator.choice(operator(text))
        row = {"id": f"M{next_number:03d}", "file": path, "line": number, "original": text,
               "operator": operator.__name__, "mutated": mutated, "check": check, "status": "planted"}
        added.append(row)
        taken.add((path, text))
        next_number += 1
    if len(added) < args.count:
        sys.exit(f"mutate: only {len(added)} of {args.count} rows could be drawn from {len(candidates)} lines")
    write_table(rows + added)
    for row in added:
        print(f"{row['id']}  {row['file']}:{row['line']}  {row['operator']}  check: {row['check']}")
        print(f"      - {row['original'].strip()}")
        print(f"      + {row['mutated'].strip()}")

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------


def tree_files():
    listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard", "-z"], cwd=ROOT,
                             capture_output=True, check=True).stdout.decode()
    return [path for path in listing.split("\0") if path and not path.startswith("build/")]


def copy_tree(target, files, build):
    if os.path.exists(target):
        shutil.rmtree(target)
    for path in files:
        source = os.path.join(ROOT, path)
        if os.path.isfile(source) and not os.path.islink(source):
            os.makedirs(os.path.dirname(os.path.join(target, path)), exist_ok=True)
            shutil.copy2(source, os.path.join(target, path))
    os.makedirs(os.path.join(target, "build"), exist_ok=True)

    # Synthesis output is reused where its content stamp still matches
    synthesis = os.path.join(ROOT, build, "synth")
    if os.path.isdir(synthesis):
        shutil.copytree(synthesis, os.path.join(target, build, "synth"), symlinks=False)


def builds(root, row):
    """None when the mutated copy still builds, else the reason."""
    path = os.path.join(root, row["file"])
    kind = class_of(row["file"])
    if kind == "rtl":
        command = ["yosys", "-q", "-p", f"read_verilog {path}"]
    elif kind == "flow":
        command = ["make", "-n", "-C", root, "pack", "synth"]
    else:
        return None
    result = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    if result.returncode != 0:
        return (result.stderr or result.stdout).strip().splitlines()[-1:] or ["no message"]
    return None


def run_check(root, command, log, limit):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["bash", "-c", command], cwd=root, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=limit)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.time() - start


def verdict(status):
    """pass or fail by the check's own exit, or None when it gave none."""
    if status == 0:
        return "pass"
    if isinstance(status, int) and status > 0:
        return "fail"
    return None


# A check that ran out of time, or was killed by a signal, shows nothing
# about the fault. Each such job runs again alone, after the others, and keeps
# the outcome of that second run.
def settle(outcomes, jobs, limit, runner=run_check):
    again = [(name, command, root, log) for name, command, root, log in jobs
             if verdict(outcomes[(name, command)][0]) is None]
    for name, command, root, log in again:
        first = outcomes[(name, command)][0]
        print(f"{name:<9} no verdict ({first}), run again alone: {command}")
        outcomes[(name, command)] = runner(root, command, log, limit) + (log,)
    return [name for name, command, root, log in again]


def prepare(row, base, files, build):
    """Copy the tree and plant one row's fault, or give the reason it cannot be run."""
    lines = read_lines(ROOT, row["file"]) if os.path.exists(os.path.join(ROOT, row["file"])) else None
    index = locate(row, lines) if lines is not None else None
    if index is None:
        return None, f"line gone from {row['file']}"
    root = os.path.join(base, row["id"], "tree")
    copy_tree(root, files, build)
    planted = read_lines(root, row["file"])
    if planted[index] != row["original"] or row["mutated"] == row["original"]:
        return None, "the planted line does not match the table"
    planted[index] = row["mutated"]
    with open(os.path.join(root, row["file"]), "w") as handle:
        handle.write("\n".join(planted))
    reason = builds(root, row)
    if reason:
        return None, f"does not build: {' '.join(reason)}"
    return root, f"planted at {row['file']}:{index + 1}"


def row_outcome(row, status, log):
    """A row is caught only when its check ends and fails by its own verdict."""
    result = verdict(status)
    if result == "fail":
        return "caught", None
    if result == "pass":
        return "MISSED", f"{row['id']}: '{row['check']}' passed with the fault planted, see {log}"
    return "NO VERDICT", (f"{row['id']}: '{row['check']}' gave no verdict twice ({status}), "
                          f"the second time alone, see {log}")


def run(args):
    rows = read_table()
    planted = [row for row in rows if row["status"] == "planted"]
    equivalent = [row for row in rows if row["status"] != "planted"]
    if args.rows:
        unknown = set(args.rows) - {row["id"] for row in rows}
        if unknown:
            sys.exit(f"mutate: no row {' '.join(sorted(unknown))} in {TABLE}")
    base = os.path.join(ROOT, "build", "mutation")
    os.makedirs(base, exist_ok=True)
    files = tree_files()
    problems = []

    if len(planted) < 3:
        problems.append(f"{len(planted)} planted rows, at least three are needed")
    if not any(class_of(row["file"]) in ("constraints", "flow") for row in planted):
        problems.append("no planted row in the constraints or the flow settings")

    # Pristine copies give each check's baseline, which must pass
    jobs = []
    baselines = {}
    # --rows runs the named rows alone, with the baselines of their checks
    if args.rows:
        planted = [row for row in planted if row["id"] in args.rows]
    for number, command in enumerate(sorted({row["check"] for row in planted})):
        root = os.path.join(base, f"baseline{number}", "tree")
        copy_tree(root, files, args.build)
        baselines[command] = root
        jobs.append(("baseline", command, root, os.path.join(base, f"baseline{number}", "check.log")))
    prepared = {}
    for row in planted:
        root, note = prepare(row, base, files, args.build)
        prepared[row["id"]] = note
        if root is None:
            problems.append(f"{row['id']}: {note}; prune the row and draw another")
        else:
            jobs.append((row["id"], row["check"], root, os.path.join(base, row["id"], "check.log")))

    print(f"mutation: {len(planted)} planted rows, {len(equivalent)} equivalent, "
          f"{len(baselines)} baseline checks, {args.jobs} at a time")
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_check, root, command, log, args.limit): (name, command, log)
                   for name, command, root, log in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, command, log = futures[future]
            outcomes[(name, command)] = future.result() + (log,)
    settle(outcomes, jobs, args.limit)

    for command in sorted(baselines):
        status, seconds, log = outcomes[("baseline", command)]
        shown = "pass" if status == 0 else f"FAIL ({status})"
        print(f"baseline  {shown:<12} {seconds:6.0f} s  {command}")
        if status != 0:
            problems.append(f"baseline of '{command}' fails on the unchanged tree, see {log}")

    results = []
    print(f"{'id':<6} {'outcome':<10} {'time':>7}  {'operator':<22} {'place':<40} check")
    for row in rows:
        if args.rows and row["id"] not in args.rows:
            continue
        place = f"{row['file']}:{row['line']}"
        if row["status"] != "planted":
            outcome, seconds = "equivalent", 0.0
        elif (row["id"], row["check"]) not in outcomes:
            outcome, seconds = "not run", 0.0
        else:
            status, seconds, log = outcomes[(row["id"], row["check"])]
            outcome, problem = row_outcome(row, status, log)
            if problem:
                problems.append(problem)
        print(f"{row['id']:<6} {outcome:<10} {seconds:6.0f} s  {row['operator']:<22} {place:<40} {row['check']}")
        if row["status"] != "planted":
            print(f"       {row['status']}")
        results.append(f"{row['id']}\t{outcome}\t{seconds:.0f}\t{prepared.get(row['id'], row['status'])}")
    with open(os.path.join(base, "results.tsv"), "w") as handle:
        handle.write("id\toutcome\tseconds\tnote\n" + "\n".join(results) + "\n")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"mutation: all {len(planted)} planted faults caught")

# ----------------------------------------------------------------------------
# Prune
# ----------------------------------------------------------------------------


def prune(args):
    rows = read_table()
    base = os.path.join(ROOT, "build", "mutation", "prune")
    files = tree_files()
    kept = []
    for row in rows:
        root, note = prepare(row, base, files, args.build)
        if root is None and (note.startswith("line gone") or note.startswith("does not build")):
            print(f"{row['id']}: removed, {note}")
            continue
        kept.append(row)
    shutil.rmtree(base, ignore_errors=True)
    write_table(kept)
    print(f"prune: {len(rows) - len(kept)} rows removed, {len(kept)} kept")


def main():
    parser = argparse.ArgumentParser(prog="mutate.py")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="append seeded rows to the table")
    drawing.add_argument("--class", dest="kind", choices=sorted(OPERATORS),
                         help="class of the lines; taken from --file when left out")
    drawing.add_argument("--file", help="draw from this file only, a path from the top of the tree")
    drawing.add_argument("--match", help="draw only lines in which this regular expression is found")
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, required=True)
    running = commands.add_parser("run", help="plant each row in a copy and run its check")
    running.add_argument("--jobs", type=int, default=4)
    running.add_argument("--limit", type=int, default=DEFAULT_LIMIT,
                         help="time limit of one check in seconds, above every bench's own limit")
    running.add_argument("--build", default="build/flow")
    running.add_argument("--rows", nargs="+", metavar="ID", help="run these rows only")
    pruning = commands.add_parser("prune", help="remove rows whose line is gone or that do not build")
    pruning.add_argument("--build", default="build/flow")
    args = parser.parse_args()
    if args.command == "draw" and args.kind is None:
        if args.file is None or class_of(args.file) is None:
            parser.error("draw needs --class, or a --file of a known class")
        args.kind = class_of(args.file)
    {"draw": draw, "run": run, "prune": prune}[args.command](args)


if __name__ == "__main__":
    main()
