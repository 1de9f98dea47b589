#!/usr/bin/env python3
import argparse
import math
import re
import sys

HEADER = re.compile(r"^# (\w+) (\S.*)$")
SLACK = re.compile(r"^-?\d+(\.\d+)?$")
KEYS = ("level", "corner", "mode", "check")
LOSS_COUNTED = 1.0  # ps


class Unreadable(Exception):
    pass


def read_table(path):
    header = {}
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                header[match.group(1)] = match.group(2)
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not (SLACK.match(fields[1]) or fields[1] == "inf"):
                raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
            pin, slack = fields
            if pin in slacks:
                raise Unreadable(f"{path}:{number}: {pin} is listed twice")
            slacks[pin] = math.inf if slack == "inf" else float(slack)
    if not slacks:
        raise Unreadable(f"{path}: no endpoints")
    missing = [key for key in KEYS if key not in header]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)} in the header")
    return header, slacks


def is_spare(pin):
    instance, divider, _ = pin.rpartition("/")
    return bool(divider) and instance.startswith("spare_")


def worst(slacks):
    pin = min(slacks, key=slacks.get)
    return slacks[pin], pin


def show(value):
    return "inf" if math.isinf(value) else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Endpoint slack of a new database against its start.")
    parser.add_argument("start", help="endpoint_slack.tcl table of the start database")
    parser.add_argument("new", help="endpoint_slack.tcl table of the new database")
    parser.add_argument("--max-loss", type=float, metavar="PS",
                        help="fail when an endpoint loses more than PS")
    arguments = parser.parse_args()

    try:
        start_header, start = read_table(arguments.start)
        new_header, new = read_table(arguments.new)
    except Unreadable as error:
        print(f"compare_slack: {error}")
        print("compare_slack: FAILED")
        return 1

    differing = [key for key in KEYS if start_header[key] != new_header[key]]
    for key in differing:
        print(f"compare_slack: {key} is {start_header[key]} in the start and {new_header[key]} in the new table")
    if differing:
        print("compare_slack: FAILED")
        return 1
    level, corner, mode, check = (start_header[key] for key in KEYS)
    failures = []

    # ENDPOINTS
    print(f"{level} {corner} {mode} {check}")
    for name, header, slacks in (("start", start_header, start), ("new", new_header, new)):
        print(f"{name:6s} {len(slacks)} endpoints  {header.get('netlist', '?')}  {header.get('spef', '?')}")

    only_start = sorted(set(start) - set(new))
    only_new = sorted(set(new) - set(start))
    for pin in only_start:
        print(f"only in start  {pin}")
    spares = 0
    for pin in only_new:
        if is_spare(pin):
            spares += 1
            print(f"only in new    {pin}  (spare)")
        else:
            print(f"only in new    {pin}")
    if only_start:
        failures.append(f"{len(only_start)} endpoints of the start are missing in the new table")
    if len(only_new) > spares:
        failures.append(f"{len(only_new) - spares} endpoints only in the new table are not spare pins")

    # An endpoint that becomes constrained or unconstrained has lost or gained a
    # timing check, which a metal-only change must never do.
    common = sorted(set(start) & set(new))
    switched = [pin for pin in common if math.isinf(start[pin]) != math.isinf(new[pin])]
    for pin in switched:
        print(f"constraint changed  {pin}  {show(start[pin])} -> {show(new[pin])}")
    if switched:
        failures.append(f"{len(switched)} endpoints are constrained in one table only")

    # SLACK
    changes = {pin: round(new[pin] - start[pin], 3) for pin in common
               if not math.isinf(start[pin]) and not math.isinf(new[pin])}
    if not changes:
        failures.append("no constrained endpoint in both tables")
        worst_change, worst_pin = math.nan, "-"
    else:
        # Among equal changes, the endpoint with the least slack is named.
        worst_pin = min(changes, key=lambda pin: (changes[pin], new[pin]))
        worst_change = changes[worst_pin]
        best_pin = max(changes, key=changes.get)
        losing = [pin for pin, change in changes.items() if change < -LOSS_COUNTED]
        start_worst, start_pin = worst(start)
        new_worst, new_pin = worst(new)
        print(f"worst slack    start {show(start_worst)} ps at {start_pin}")
        print(f"               new   {show(new_worst)} ps at {new_pin}")
        if worst_change < 0:
            print(f"largest loss   {-worst_change:.3f} ps at {worst_pin} "
                  f"({start[worst_pin]:.3f} -> {new[worst_pin]:.3f})")
        else:
            print("largest loss   none")
        if changes[best_pin] > 0:
            print(f"largest gain   {changes[best_pin]:.3f} ps at {best_pin} "
                  f"({start[best_pin]:.3f} -> {new[best_pin]:.3f})")
        else:
            print("largest gain   none")
        print(f"changed        {sum(1 for change in changes.values() if change != 0)} of {len(changes)} "
              f"constrained endpoints, {len(losing)} lost more than {LOSS_COUNTED:g} ps")
        for pin in sorted(losing, key=changes.get)[:20]:
            print(f"  {changes[pin]:9.3f} ps  {pin}  ({start[pin]:.3f} -> {new[pin]:.3f})")
        if arguments.max_loss is not None and -worst_change > arguments.max_loss:
            over = sum(1 for change in changes.values() if -change > arguments.max_loss)
            failures.append(f"{over} endpoints lost more than {arguments.max_loss:g} ps")

    print(f"endpoint_slack: {level} {corner} {mode} worst change {worst_change:+.3f} ps at {worst_pin}, "
          f"{len(only_start)} missing, {len(only_new)} added ({spares} spare), {len(switched)} constraint changes")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("compare_slack: FAILED")
        return 1
    print("compare_slack: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
