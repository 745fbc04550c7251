#!/usr/bin/env python3
# ============================================================================
# test_timing_report.py : committed seed of the seed summary
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPORT = os.path.join(ROOT, "scripts", "timing_report.py")
MAKEFILE = os.path.join(ROOT, "Makefile")


def makefile_setting(name):
    with open(MAKEFILE) as handle:
        values = re.findall(rf"^{name}\s*\?=\s*(.*?)\s*$", handle.read(), re.MULTILINE)
    if len(values) != 1:
        raise SystemExit(f"test_timing_report: {len(values)} settings of {name} in the Makefile, 1 expected")
    return values[0]


def plant(folder, verdicts):
    for seed, verdict in verdicts.items():
        os.makedirs(os.path.join(folder, f"seed{seed}"))
        with open(os.path.join(folder, f"seed{seed}", "verdict.txt"), "w") as handle:
            handle.write(f"seed {seed}: {verdict}, worst setup slack +0.100 ns, worst hold slack +0.050 ns\n")


def summary(folder, seeds, committed=None):
    command = [sys.executable, REPORT, "--seeds", folder]
    if committed is not None:
        command += ["--committed", str(committed)]
    result = subprocess.run(command + [str(seed) for seed in seeds], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def main():
    committed = int(makefile_setting("SEED"))
    seeds = [int(seed) for seed in makefile_setting("SEEDS").split()]
    others = [seed for seed in seeds if seed != committed]
    if committed not in seeds or not others:
        raise SystemExit(f"test_timing_report: committed seed {committed} not among the seeds {seeds}, "
                         "or no other seed")
    failures = 0

    # Planted verdicts: the committed seed alone closing or alone failing
    cases = [
        ("committed seed and one other close", {seed: "pass" if seed in (committed, others[-1]) else "fail"
                                                for seed in seeds}, 0, "seeds close"),
        ("committed seed fails, the others close", {seed: "fail" if seed == committed else "pass"
                                                     for seed in seeds},
         1, f"FAIL committed seed {committed} does not close"),
    ]
    with tempfile.TemporaryDirectory() as work:
        for index, (name, verdicts, expected_exit, expected_line) in enumerate(cases):
            folder = os.path.join(work, f"case{index}")
            plant(folder, verdicts)
            for flag in (committed, None):
                label = f"{name}, {'--committed ' + str(flag) if flag is not None else 'default committed seed'}"
                status, output = summary(folder, seeds, flag)
                header = f"committed seed {committed}"
                if status != expected_exit or expected_line not in output or header not in output.splitlines()[0]:
                    print(f"FAIL  {label}: exit {status}, {expected_exit} expected, with '{expected_line}' "
                          f"and '{header}' in the heading")
                    for line in output.splitlines():
                        print(f"      {line}")
                    failures += 1
                else:
                    print(f"ok    {label}: exit {status}")

    print(f"timing report self-test: {'pass' if failures == 0 else f'{failures} failed'} "
          f"(committed seed {committed} of {' '.join(map(str, seeds))} from the Makefile)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
