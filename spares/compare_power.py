#!/usr/bin/env python3
"""Leakage and total power at TT of 1.2 sign-off runs against their starts' runs."""
import argparse
import json
import sys

FIGURES = ("leakage_power_mw", "power_mw")


def power_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        sys.exit("compare_power: %s has no passing power check" % path)
    figures = power.get("figures", {})
    values = {}
    for name in FIGURES:
        if name not in figures:
            sys.exit("compare_power: %s has no %s" % (path, name))
        values[name] = figures[name]["value"]
    corner = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not corner or "corner TT" not in corner[0]:
        sys.exit("compare_power: %s does not give its total at TT" % path)
    return values


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("pairs", nargs="+", help="LEVEL=START_REPORT,NEW_REPORT")
arguments = parser.parse_args()

for pair in arguments.pairs:
    level, _, paths = pair.partition("=")
    start_path, _, new_path = paths.partition(",")
    if not level or not start_path or not new_path:
        sys.exit("compare_power: %s is not LEVEL=START,NEW" % pair)
    start = power_figures(start_path)
    new = power_figures(new_path)
    for name in FIGURES:
        change = new[name] - start[name]
        print("power: %s %s %.4f mW, start %.4f mW, change %+.4f mW (%+.2f%%)"
              % (level, name.replace("_mw", ""), new[name], start[name], change, 100.0 * change / start[name]))
