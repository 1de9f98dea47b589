#!/usr/bin/env python3
# Endpoint slack of a 1.3 top against its 1.2 start. The used spares' pins
# were unconstrained behind their tie cell and are constrained now, and the
# old gates whose outputs the change left open are new endpoints, so both
# leave the tables before spares/compare_slack.py compares the rest. The slack
# of the endpoints that the change touched is listed, and the largest loss at
# an endpoint with less than 30 ps of slack.

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def plan_names(path):
    text = Path(path).read_text()
    cells = re.search(r"set metal_cells \{(.*?)\}", text, re.S)
    splices = re.search(r"set metal_splices \{(.*?)\n\}", text, re.S)
    if not cells or not splices:
        sys.exit(f"compare_slack: {path} has no metal_cells or metal_splices")
    used = cells.group(1).split()[1::2]
    touched = []
    for line in splices.group(1).strip().splitlines():
        fields = re.findall(r"\{([^}]*)\}", line)
        if len(fields) != 4:
            sys.exit(f"compare_slack: unreadable splice in {path}: {line}")
        touched.append(fields[2])
    return used, touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("new")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--touched", action="append", default=[], help="a register or port the change rewired")
    parser.add_argument("--open", action="append", default=[], help="an output pin that the change left open")
    arguments = parser.parse_args()

    used, touched = plan_names(arguments.plan)
    touched += arguments.touched
    with tempfile.TemporaryDirectory() as folder:
        filtered = []
        listed = []
        for side in (arguments.start, arguments.new):
            lines = Path(side).read_text().splitlines()
            kept = [line for line in lines if line.startswith("#") or
                    (line.split("\t")[0].split("/")[0] not in used and line.split("\t")[0] not in arguments.open)]
            if side == arguments.new:
                listed = [line for line in lines if not line.startswith("#") and
                          (line.split("\t")[0].split("/")[0] in used + touched or line.split("\t")[0] in touched)]
            copy = Path(folder) / Path(side).name.replace(".tsv", f".{len(filtered)}.tsv")
            copy.write_text("\n".join(kept) + "\n")
            filtered.append(str(copy))
        result = subprocess.run([sys.executable, str(Path(__file__).parent.parent / "spares/compare_slack.py")] + filtered,
                                capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    if not listed:
        print("FAIL  no endpoint of the change in the new table")
        return 1
    start = dict(line.split("\t") for line in Path(arguments.start).read_text().splitlines() if not line.startswith("#"))
    new = dict(line.split("\t") for line in Path(arguments.new).read_text().splitlines() if not line.startswith("#"))
    near = [(float(new[pin]) - float(start[pin]), pin) for pin in start if pin in new and
            "inf" not in (start[pin], new[pin]) and min(float(start[pin]), float(new[pin])) < 30.0]
    if near:
        change, pin = min(near)
        print(f"near: {len(near)} endpoints under 30 ps, largest loss {max(0.0, -change):.3f} ps at {pin}"
              f" ({float(start[pin]):.3f} -> {float(new[pin]):.3f})")
    else:
        print("near: no endpoint under 30 ps")
    for line in sorted(listed):
        pin, slack = line.split("\t")
        print(f"path: {pin} {slack} ps")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
