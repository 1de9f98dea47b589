#!/usr/bin/env python3
# Reads a gate-level sign-off report of the release 1.3 cases on release 1.2's netlists. It passes only when every
# run that carries a refused packet fails on both netlists from every start, on the R check alone and with at least
# one refusal never reported, and every other run passes.
import argparse
import json
import os
import sys

REFUSING = ("reset_core", "backpressure", "malformed", "config_stall")
RUNS = ("workload", "reset_core", "reset_min", "backpressure", "malformed", "config", "windows", "pruning",
        "reset_framing", "symbol_mix", "prune_stall", "config_stall")
STARTS = ("seed1", "seed2", "seed3", "ones")

parser = argparse.ArgumentParser()
parser.add_argument("report")
options = parser.parse_args()

try:
    items = {item["name"]: item for item in json.load(open(options.report))["checks"]["gatesim"]["items"]}
except (OSError, KeyError, ValueError) as error:
    print("FAIL  no gate-level results in %s (%s)" % (options.report, error))
    sys.exit(1)
folder = os.path.join(os.path.dirname(os.path.abspath(options.report)), "gatesim")


def refusal_problems(netlist, run):
    """What is wrong with the logs of a run that must fail on unreported refusals alone."""
    problems = []
    for start in STARTS:
        path = os.path.join(folder, netlist, "run.test=%s.%s.log" % (run, start))
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            problems.append("no log from %s (%s)" % (start, error))
            continue
        errors = [line for line in lines if line.startswith("ERROR")]
        missing = [line for line in errors if ": R missing: " in line]
        others = [line for line in errors if ": R missing: " not in line]
        if not any(line.startswith("BENCH FAIL") for line in lines):
            problems.append("%s: no BENCH FAIL line" % start)
        if not missing:
            problems.append("%s: no refusal reported missing" % start)
        if others:
            problems.append("%s: %d other errors, first: %s" % (start, len(others), others[0]))
    return problems


failures = 0
for netlist in ("synth", "final"):
    for run in RUNS:
        name = "%s/test=%s" % (netlist, run)
        expected = "fail" if run in REFUSING else "pass"
        item = items.get(name)
        if item is None:
            print("FAIL  %s was not run" % name)
            failures += 1
            continue
        if item["status"] != expected:
            print("FAIL  %s: %s, expected to %s (%s)" % (name, item["status"], expected, item["text"]))
            failures += 1
            continue
        problems = refusal_problems(netlist, run) if expected == "fail" else []
        for problem in problems:
            print("FAIL  %s: %s" % (name, problem))
        failures += len(problems)
        if not problems:
            print("ok    %s: %s (%s)" % (name, item["status"], item["text"][:160]))
print("cases_on_1_2: %s" % ("FAILED" if failures else "passed"))
sys.exit(1 if failures else 0)
