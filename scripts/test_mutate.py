#!/usr/bin/env python3
# ============================================================================
# test_mutate.py : verdict rules of the planted-fault run
# ============================================================================

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import mutate  # noqa: E402

passed = 0
failed = 0


def expect(name, condition):
    global passed, failed
    if condition:
        passed += 1
        print(f"PASS {name}")
    else:
        failed += 1
        print(f"FAIL {name}")


ROW = {"id": "M900", "check": "bash check.sh"}

# Outcome of one row from the status of its check
expect("failing check is caught", mutate.row_outcome(ROW, 1, "log") == ("caught", None))
outcome, problem = mutate.row_outcome(ROW, 0, "log")
expect("passing check is a miss", outcome == "MISSED" and problem)
outcome, problem = mutate.row_outcome(ROW, "timeout", "log")
expect("time-out is no verdict and fails the run", outcome == "NO VERDICT" and problem)
outcome, problem = mutate.row_outcome(ROW, -9, "log")
expect("check killed by a signal is no verdict", outcome == "NO VERDICT" and problem)


# Second run alone, with a runner that plays given statuses
def runner_of(statuses, calls):
    def runner(root, command, log, limit):
        calls.append(command)
        return statuses.pop(0), 1.0
    return runner


jobs = [("M900", "slow", "tree", "log"), ("M901", "fast", "tree", "log"), ("baseline", "slow", "base", "log")]
outcomes = {("M900", "slow"): ("timeout", 9.0, "log"), ("M901", "fast"): (1, 2.0, "log"),
            ("baseline", "slow"): (0, 3.0, "log")}
calls = []
again = mutate.settle(outcomes, jobs, 10, runner_of([1], calls))
expect("only the job without a verdict runs again", again == ["M900"] and calls == ["slow"])
expect("the second run's verdict is kept", mutate.row_outcome(ROW, outcomes[("M900", "slow")][0], "log")[0] == "caught")

outcomes = {("M900", "slow"): ("timeout", 9.0, "log"), ("M901", "fast"): (1, 2.0, "log"),
            ("baseline", "slow"): ("timeout", 3.0, "log")}
calls = []
mutate.settle(outcomes, jobs, 10, runner_of(["timeout", 0], calls))
expect("a second time-out stays without a verdict",
       mutate.row_outcome(ROW, outcomes[("M900", "slow")][0], "log")[0] == "NO VERDICT")
expect("a baseline without a verdict runs again", outcomes[("baseline", "slow")][0] == 0 and len(calls) == 2)

# The real time limit: a check that sleeps past it gives no verdict
with tempfile.TemporaryDirectory() as folder:
    log = os.path.join(folder, "check.log")
    status, seconds = mutate.run_check(folder, "sleep 5", log, 1)
    expect("run_check stops a check at its limit", status == "timeout" and seconds < 4)
    status, seconds = mutate.run_check(folder, "exit 3", log, 10)
    expect("run_check returns the check's exit", status == 3)

# The script's default limit lies above every wall-clock limit of the benches
# that the table's checks run
limits = []
for folder, _, names in os.walk(os.path.join(ROOT, "sim", "unit")):
    for name in names:
        if name.endswith(".sh"):
            with open(os.path.join(folder, name)) as handle:
                for line in handle:
                    words = line.split()
                    for index, word in enumerate(words[:-1]):
                        if word == "timeout" and words[index + 1].isdigit():
                            limits.append(int(words[index + 1]))
help_text = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "mutate.py"), "run", "--help"],
                           capture_output=True, text=True).stdout
default = mutate.DEFAULT_LIMIT
expect(f"default limit {default} s above the benches' own limits (longest {max(limits)} s)",
       bool(limits) and default > max(limits) and "--limit" in help_text)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
