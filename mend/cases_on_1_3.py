#!/usr/bin/env python3
# Reads a bench report of the release 1.4 cases on release 1.3's RTL. It passes only when each new run fails on the
# bench's own comparison and every released run passes.
import argparse
import json
import sys

NEW = ("abandon_stall", "random_stall", "table_reset")
RELEASED = ("workload", "reset_core", "reset_min", "backpressure", "malformed", "config", "windows", "pruning",
            "reset_framing,symbol_mix,prune_stall,config_stall")

parser = argparse.ArgumentParser()
parser.add_argument("report")
options = parser.parse_args()

try:
    items = {item["name"]: item for item in json.load(open(options.report))["checks"]["bench"]["items"]}
except (OSError, KeyError, ValueError) as error:
    print("FAIL  no bench results in %s (%s)" % (options.report, error))
    sys.exit(1)

failures = 0
for run in NEW + RELEASED:
    name = "run/test=%s" % run
    expected = "fail" if run in NEW else "pass"
    item = items.get(name)
    if item is None:
        print("FAIL  %s was not run" % name)
        failures += 1
    elif item["status"] != expected:
        print("FAIL  %s: %s, expected to %s (%s)" % (name, item["status"], expected, item["text"][:160]))
        failures += 1
    elif expected == "fail" and not item["text"].startswith("BENCH FAIL test=%s " % run):
        print("FAIL  %s failed without the bench's verdict (%s)" % (name, item["text"][:160]))
        failures += 1
    else:
        print("ok    %s: %s (%s)" % (name, item["status"], item["text"][:160]))
print("cases_on_1_3: %s" % ("FAILED" if failures else "passed"))
sys.exit(1 if failures else 0)
