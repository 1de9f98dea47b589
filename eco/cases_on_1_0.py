#!/usr/bin/env python3
# Reads a gate-level sign-off report of the release 1.1 cases and passes only when the runs that carry a K above
# HYPS fail and every other run passes, on both netlists.
import argparse
import json
import sys

CLAMPED = ("config", "malformed", "pruning")
RUNS = ("workload", "reset_core", "reset_min", "backpressure", "malformed", "config", "windows", "pruning",
        "reset_framing", "symbol_mix", "prune_stall", "config_stall")

parser = argparse.ArgumentParser()
parser.add_argument("report")
options = parser.parse_args()

try:
    items = {item["name"]: item for item in json.load(open(options.report))["checks"]["gatesim"]["items"]}
except (OSError, KeyError, ValueError) as error:
    print("FAIL  no gate-level results in %s (%s)" % (options.report, error))
    sys.exit(1)

failures = 0
for netlist in ("synth", "final"):
    for run in RUNS:
        name = "%s/test=%s" % (netlist, run)
        expected = "fail" if run in CLAMPED else "pass"
        item = items.get(name)
        if item is None:
            print("FAIL  %s was not run" % name)
            failures += 1
        elif item["status"] != expected:
            print("FAIL  %s: %s, expected to %s (%s)" % (name, item["status"], expected, item["text"]))
            failures += 1
        else:
            print("ok    %s: %s (%s)" % (name, item["status"], item["text"]))
print("cases_on_1_0: %s" % ("FAILED" if failures else "passed"))
sys.exit(1 if failures else 0)
