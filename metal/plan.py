#!/usr/bin/env python3
# Plans release 1.3's metal-only change on a 1.2 top: which spare cells build
# the refused flag, which existing nets they read, which pins move, and where
# each new flop joins the clock and a scan chain. The nets are found by their
# function: the netlist is simulated on random register states and every net
# is compared with the RTL's signals. The planned netlist is simulated again
# and its four changed registers are compared with the patched RTL's
# next-state functions before the plan is written.

import argparse
import csv
import gzip
import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
WIDTH = 4096
TIE_CELL = "TIELOx1_ASAP7_75t_L"

# REGISTERS OF THE RTL, AS NAMED IN THE NETLIST
REGISTERS = {
    "reset": "core_reset_p3_reg",
    "port_reset": "core_reset_p2_reg",
    "commit": "config_commit_reg",
    "type0": "config_type[0]_reg",
    "type1": "config_type[1]_reg",
    "check_active": "u_config_parser.check_active_reg",
    "output_header": "u_result_formatter.output_header_reg",
    "skid_valid": "u_result_formatter.skid_valid_reg",
    "tvalid": "m_axis_tvalid_reg",
    "skid_bit": "u_result_formatter.skid_data[62]_reg",
    "output_bit": "m_axis_tdata[62]_reg",
}
TREADY_PORT = "m_axis_tready"

# SPARE GATES
# group, role, kind, pins (pin: signal), output signal. A signal is a role of
# SIGNALS (an existing net), the output of another gate, or a new flop's QN.
GATES = [
    ("parser", "commit_type0", "nor", {"A": "commit_n", "B": "type0_n"}, "commit_type0"),
    ("parser", "type1_ok_n", "nor", {"A": "type1", "B": "commit_ok"}, "type1_ok_n"),
    ("parser", "control_refused_n", "nand", {"A": "commit_type0", "B": "type1_ok_n"}, "control_refused_n"),
    ("parser", "checking_n", "nand", {"A": "check_active", "B": "reset_n"}, "checking_n"),
    ("parser", "refused_next", "oai", {"A1": "reset", "A2": "control_refused_n", "B1": "checking_n",
                                       "B2": "check_clear"}, "refused_next"),
    ("parser", "refused", "flop", {"D": "refused_next"}, "refused_n"),
    ("header", "header_fire", "nor", {"A": "fire_n", "B": "output_header_n"}, "header_fire"),
    ("header", "flag_hold", "oai", {"A1": "refused_n", "A2": "refused_n", "B1": "flag_n", "B2": "header_fire"},
     "flag_hold"),
    ("header", "flag_hold_n", "inv", {"A": "flag_hold"}, "flag_hold_n"),
    ("header", "flag_next", "nor", {"A": "reset", "B": "flag_hold_n"}, "flag_next"),
    ("header", "flag", "flop", {"D": "flag_next"}, "flag_n"),
    ("header", "flag_true", "inv", {"A": "flag_n"}, "flag_true"),
    ("header", "header_bit_n", "nand", {"A": "output_header", "B": "flag_true"}, "header_bit_n"),
    ("output", "skid_valid_local", "inv", {"A": "skid_valid_n"}, "skid_valid_local"),
    ("output", "skid_next", "oai", {"A1": "skid_valid_n", "A2": "skid_bit_n", "B1": "skid_valid_local",
                                    "B2": "header_bit_n"}, "skid_next"),
    ("output", "output_data_n", "nand", {"A": "load_enable", "B": "skid_next"}, "output_data_n"),
]
MASTERS = {"nor": "NOR2x1", "nand": "NAND2x1", "oai": "OAI22x1", "aoi": "AOI22x1", "inv": "INVx2",
           "buf": "BUFx4", "flop": "SDFHx1"}


def parse_liberty(folder):
    functions = {}
    for path in sorted(Path(folder).glob("*_TT_*")):
        if "SRAM" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                    outputs[pin.group(1)] = function.group(1) if function else None
            functions[match.group(1)] = outputs
    if not functions:
        sys.exit(f"plan: no Liberty cell under {folder}")
    return functions


def parse_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        sys.exit(f"plan: no instance in {path}")
    return instances


class Simulation:
    def __init__(self, instances, functions, seed):
        self.instances = instances
        self.functions = functions
        self.random = random.Random(seed)
        self.mask = (1 << WIDTH) - 1
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.code = {}
        self.unknown_masters = set()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.code:
            text = self.functions.get(master, {}).get(pin)
            if text is None or text in ("IQ", "IQN") or master.startswith(("SDF", "DFF", "ICG")):
                self.code[key] = None
            else:
                python = text.replace("!", "~").replace("*", "&").replace("+", "|")
                python = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda match: f'v["{match.group(1)}"]', python)
                self.code[key] = compile(python.strip(), text, "eval")
            if master not in self.functions and not master.startswith(("fakeram", "pca_slice")):
                self.unknown_masters.add(master)
        return self.code[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            code = None
            if driver:
                master, pins = self.instances[driver[0]]
                code = self.function(master, driver[1])
            if code is None:
                self.values[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            inputs = {pin: pin_net for pin, pin_net in pins.items() if pin not in OUTPUT_PINS}
            missing = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {pin: self.values[pin_net] for pin, pin_net in inputs.items()}
            self.values[current] = eval(code) & self.mask
            stack.pop()
        return self.values[net]

    def state(self, register):
        return ~self.value(self.instances[register][1]["QN"]) & self.mask

    def next_state(self, register):
        return self.value(self.instances[register][1]["D"])


def per_vector(test):
    result = 0
    for vector in range(WIDTH):
        if test(vector):
            result |= 1 << vector
    return result


def field(values, vector):
    return sum(((value >> vector) & 1) << bit for bit, value in enumerate(values))


def rtl_signals(simulation):
    mask = simulation.mask
    state = {key: simulation.state(name) for key, name in REGISTERS.items()}
    payload = [simulation.state(f"config_payload[{bit}]_reg") for bit in range(48)]
    length_ok = per_vector(lambda vector: 2 <= field(payload[0:9], vector) <= 256)
    keep_ok = per_vector(lambda vector: field(payload[16:21], vector) != 0)
    control_commit = state["commit"] & state["type0"] & ~state["type1"] & mask

    # Set words 0 to 71 carry the output's name, initial_write_set.
    words = [simulation.state(f"initial_write_set[{bit}]_reg" if bit < 72 else f"u_config_parser.set_words[{bit}]_reg")
             for bit in range(96)]
    seen = [simulation.state(f"u_config_parser.seen[{bit}]_reg") for bit in range(64)]
    slot = [simulation.state(f"u_config_parser.check_slot[{bit}]_reg") for bit in range(5)]
    slot_valid = per_vector(lambda vector: field(slot, vector) < 16)

    def duplicate_at(vector):
        position = field(slot, vector)
        if position >= 16:
            return False
        return (seen[field(words[6 * position:6 * position + 6], vector)] >> vector) & 1 == 1

    duplicate = per_vector(duplicate_at)

    # Fire is read from the output sequence registers: a header that fires
    # clears output_header, a result beat that fires steps output_slot.
    header_next = simulation.next_state(REGISTERS["output_header"])
    output_slot = [simulation.state(f"u_result_formatter.output_slot[{bit}]_reg") for bit in range(5)]
    slot_next = [simulation.next_state(f"u_result_formatter.output_slot[{bit}]_reg") for bit in range(5)]
    slot_step = 0
    for old, new in zip(output_slot, slot_next):
        slot_step |= old ^ new
    header = state["output_header"]
    fire = ((header & ~header_next) | (~header & slot_step)) & mask
    tready = simulation.value(TREADY_PORT)
    load = (~state["tvalid"] | tready) & mask
    load_enable = load & (state["skid_valid"] | fire)
    running = ~state["reset"] & mask
    both_resets = state["reset"] | state["port_reset"]

    signals = {
        # role: (function, vectors on which it must hold)
        "commit_n": (~state["commit"] & mask, mask),
        "type0_n": (~state["type0"] & mask, mask),
        "type1": (state["type1"], mask),
        "commit_ok": (control_commit & length_ok & keep_ok, mask),
        "check_active": (state["check_active"], mask),
        "reset_n": (running, mask),
        "reset": (state["reset"], mask),
        "check_clear": (state["check_active"] & running & ~duplicate & mask, slot_valid),
        "fire_n": (~fire & mask, running),
        "output_header_n": (~header & mask, mask),
        "output_header": (header, mask),
        "skid_valid_n": (~state["skid_valid"] & mask, mask),
        "skid_bit_n": (~state["skid_bit"] & mask, mask),
        "load_enable": (load_enable, ~both_resets & mask),
        "scan_enable": (simulation.value("scan_en"), mask),
    }
    reference = {
        "state": state, "control_commit": control_commit, "length_ok": length_ok, "keep_ok": keep_ok,
        "duplicate": duplicate, "slot_valid": slot_valid, "fire": fire, "load": load, "load_enable": load_enable,
        "running": running, "both_resets": both_resets,
    }
    return signals, reference


def read_locations(path):
    locations = {}
    with open(path) as handle:
        for line in handle:
            name, master, x, y = line.split()
            locations[name.replace("\\", "")] = (master, float(x), float(y))
    return locations


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--locations", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    instances = parse_netlist(arguments.netlist)
    functions = parse_liberty(arguments.liberty)
    locations = read_locations(arguments.locations)
    for name in REGISTERS.values():
        if name not in instances:
            sys.exit(f"plan: no register {name} in {arguments.netlist}")
    report = []
    failures = []

    def say(text):
        report.append(text)
        print(text)

    simulation = Simulation(instances, functions, arguments.seed)
    signals, reference = rtl_signals(simulation)
    for net in list(simulation.driver):
        simulation.value(net)
    if simulation.unknown_masters:
        sys.exit(f"plan: no function for {sorted(simulation.unknown_masters)[:5]}")
    mask = simulation.mask

    # EXISTING NETS OF EACH SIGNAL
    def pin_points(net):
        points = []
        for name, _ in [simulation.driver.get(net, (None, None))] + simulation.loads.get(net, []):
            if name and name in locations:
                points.append(locations[name][1:])
        return points

    candidates = {}
    for role, (function, care) in signals.items():
        found = []
        for net, value in simulation.values.items():
            if net not in simulation.driver or net in ("1'b0", "1'b1"):
                continue
            if (value ^ function) & care == 0:
                found.append(net)
        if not found:
            failures.append(f"no net carries {role}")
        candidates[role] = found
        say(f"signal {role}: {len(found)} nets ({', '.join(found[:6])}{' ...' if len(found) > 6 else ''})")

    # FIXED PINS THAT MOVE
    skid_register = REGISTERS["skid_bit"]
    output_register = REGISTERS["output_bit"]
    state = reference["state"]
    old_data = (reference["load_enable"] & state["skid_valid"] & state["skid_bit"]) & mask
    old_term = None
    frontier = [instances[output_register][1]["D"]]
    for depth in range(3):
        following = []
        for net in frontier:
            driver = simulation.driver.get(net)
            if not driver:
                continue
            for pin, pin_net in instances[driver[0]][1].items():
                if pin in OUTPUT_PINS:
                    continue
                if old_term is None and (~simulation.value(pin_net) ^ old_data) & ~reference["both_resets"] & mask == 0:
                    old_term = (driver[0], pin, pin_net)
                following.append(pin_net)
        frontier = following
    if old_term is None:
        failures.append(f"no term (skid_valid & skid bit & load) found in the cone of {output_register}/D")
    else:
        say(f"output bit: {old_term[0]}/{old_term[1]} reads the old data term {old_term[2]}"
            f" ({len(simulation.loads.get(old_term[2], []))} loads)")

    # CLUSTERS
    spares = {}
    with open(arguments.spares) as handle:
        for row in csv.DictReader(handle):
            spares.setdefault(row["cluster"], []).append(row)
    centres = {}
    for cluster, rows in spares.items():
        centres[cluster] = (sum(float(row["x"]) for row in rows) / len(rows),
                            sum(float(row["y"]) for row in rows) / len(rows))

    # A net that takes a new load is routed again whole, so each of its loads
    # counts as 2 um: a net with few loads moves little wire. In r24's first
    # base route, ~skid_valid with 27 loads and a scan enable with 40 met held
    # neighbours that mending may not move.
    def nearest_net(role, point):
        best = None
        for net in candidates.get(role, []):
            points = pin_points(net)
            if not points:
                continue
            reach = min(distance(point, other) for other in points)
            fanout = len(simulation.loads.get(net, []))
            key = (reach + 2.0 * fanout, net)
            if best is None or key < best[0]:
                best = (key, net, reach, fanout)
        return best

    groups = []
    for group, *_ in GATES:
        if group not in groups:
            groups.append(group)
    anchors = {
        "output": [skid_register, old_term[0] if old_term else output_register],
    }
    chosen_cluster = {}
    for group in groups:
        roles = sorted({signal for gate in GATES if gate[0] == group for signal in gate[3].values()
                        if signal in signals})
        kinds = {}
        for gate in GATES:
            if gate[0] == group:
                kinds[gate[2]] = kinds.get(gate[2], 0) + 1
        best = None
        for cluster, centre in centres.items():
            if cluster in chosen_cluster.values():
                continue
            available = {}
            for row in spares[cluster]:
                kind = re.sub(r"\d+$", "", row["name"].rsplit("_", 1)[1])
                available[kind] = available.get(kind, 0) + 1
            if any(available.get(kind, 0) < count for kind, count in kinds.items()):
                continue
            cost = 0.0
            for role in roles:
                near = nearest_net(role, centre)
                cost += near[2] if near else 1e6
            for name in anchors.get(group, []):
                cost += distance(centre, locations[name][1:])
            if best is None or cost < best[0]:
                best = (cost, cluster)
        chosen_cluster[group] = best[1]
        say(f"group {group}: cluster {best[1]} at {centres[best[1]][0]:.1f} {centres[best[1]][1]:.1f},"
            f" {best[0]:.1f} um to its inputs")

    # CELLS AND NETS
    used = {}
    cells = {}
    for group, role, kind, pins, output in GATES:
        cluster = chosen_cluster[group]
        taken = used.setdefault(cluster, set())
        options = sorted(row["name"] for row in spares[cluster]
                         if re.sub(r"\d+$", "", row["name"].rsplit("_", 1)[1]) == kind and row["name"] not in taken)
        if not options:
            failures.append(f"cluster {cluster} has no {kind} left for {role}")
            continue
        taken.add(options[0])
        cells[role] = options[0]

    outputs = {gate[4]: gate[1] for gate in GATES}
    nets = {}
    connections = []
    for group, role, kind, pins, output in GATES:
        cell = cells[role]
        point = locations[cell][1:]
        for pin, signal in pins.items():
            if signal in outputs:
                net = f"metal_{signal}"
            else:
                near = nearest_net(signal, point)
                if near is None:
                    failures.append(f"{role}/{pin}: no net for {signal}")
                    continue
                net = near[1]
                say(f"{cell}/{pin} ({role}) reads {signal} on {net}: {near[2]:.1f} um to its nearest pin,"
                    f" fanout {near[3]}")
            connections.append((cell, pin, net))
        output_pin = "QN" if kind == "flop" else "Y"
        nets[output] = f"metal_{output}"
        connections.append((cell, output_pin, f"metal_{output}"))
    connections.append((skid_register, "D", "metal_skid_next"))
    if old_term:
        connections.append((old_term[0], old_term[1], "metal_output_data_n"))

    # OLD GATES LEFT WITHOUT A LOAD
    # The gates that drove the skid bit's data and the output bit's old term
    # drive nothing now and stay in place. Their inputs on nets that the change
    # routes again move to the skid bit's QN net, which both already read, so
    # that those nets no longer run to a dead gate (r24's first base route met
    # a held neighbour there).
    rerouted = {net for _, _, net in connections}
    skid_bit_net = instances[skid_register][1]["QN"]
    old_nets = [instances[skid_register][1]["D"]] + ([old_term[2]] if old_term else [])
    for old_net in old_nets:
        if len(simulation.loads.get(old_net, [])) != 1:
            continue
        dead = simulation.driver[old_net][0]
        for pin, net in sorted(instances[dead][1].items()):
            if pin in OUTPUT_PINS or net == skid_bit_net or net not in rerouted:
                continue
            connections.append((dead, pin, skid_bit_net))
            say(f"dead gate {dead}: {pin} leaves {net} for {skid_bit_net}")

    # CLOCK LEAF AND SCAN SPLICE OF EACH NEW FLOP
    # Two consecutive chain flops on one clk_core leaf, nearest the new flop:
    # the new flop takes that leaf and goes between them.
    flops = {name: pins for name, (master, pins) in instances.items() if master.startswith("SDFH")}
    qn_of = {pins["QN"]: name for name, pins in flops.items() if "QN" in pins}
    splices = []
    for group, role, kind, pins, output in GATES:
        if kind != "flop":
            continue
        cell = cells[role]
        point = locations[cell][1:]
        best = None
        for name, flop_pins in flops.items():
            if name.startswith("spare_") or "SI" not in flop_pins:
                continue
            before = qn_of.get(flop_pins["SI"])
            if before is None or before.startswith("spare_"):
                continue
            leaf = flop_pins.get("CLK", "")
            if leaf != flops[before].get("CLK") or "clk_core" not in leaf:
                continue
            reach = distance(point, locations[name][1:]) + distance(point, locations[before][1:])
            if best is None or reach < best[0]:
                best = (reach, before, name, leaf)
        if best is None:
            failures.append(f"no chain link on a clk_core leaf for {cell}")
            continue
        reach, before, after, leaf = best
        enable = nearest_net("scan_enable", point)
        if enable is None:
            failures.append(f"no scan enable net for {cell}")
            continue
        enable = enable[1]
        chain_net = flops[after]["SI"]
        connections += [(cell, "CLK", leaf), (cell, "SE", enable), (cell, "SI", chain_net),
                        (after, "SI", f"metal_{output}")]
        splices.append((cell, before, after, leaf, reach))
        say(f"{cell} ({role}): clock {leaf} ({len(simulation.loads.get(leaf, []))} sinks), scan between"
            f" {before} and {after} ({reach:.1f} um to both), enable {enable}")

    # CHECK OF THE PLANNED NETLIST
    # The planned connections applied to a copy, simulated on the same states
    # and compared with the patched RTL's next state of the four registers.
    planned = {name: (master, dict(pins)) for name, (master, pins) in instances.items()}
    for cell, pin, net in connections:
        master, pins = planned[cell]
        pins[pin] = net
    check = Simulation(planned, functions, arguments.seed)
    for net, value in simulation.values.items():
        driver = simulation.driver.get(net)
        if driver is None or simulation.function(instances[driver[0]][0], driver[1]) is None:
            check.values[net] = value
    refused = check.state(cells["refused"])
    flag = check.state(cells["flag"])
    running = reference["running"]
    header_fire = state["output_header"] & reference["fire"]
    expected = {
        cells["refused"]: (running & ((reference["control_commit"] & ~(reference["length_ok"] & reference["keep_ok"]))
                                      | (state["check_active"] & reference["duplicate"])), reference["slot_valid"]),
        cells["flag"]: (running & ((header_fire & refused) | (~header_fire & (flag | refused))), mask),
        skid_register: ((state["skid_valid"] & state["skid_bit"]) | (~state["skid_valid"] & state["output_header"] & flag),
                        mask),
        output_register: (~reference["both_resets"] & ((reference["load_enable"] &
                          ((state["skid_valid"] & state["skid_bit"]) | (~state["skid_valid"] & state["output_header"] & flag)))
                          | (~reference["load_enable"] & state["output_bit"])), mask),
    }
    for register, (function, care) in expected.items():
        got = check.next_state(register)
        wrong = (got ^ function) & care & mask
        say(f"check {register}: next state {'equals' if wrong == 0 else 'DIFFERS from'} the patched RTL's"
            f" on {bin(care & mask).count('1')} random states")
        if wrong:
            failures.append(f"{register}: planned next state differs from the RTL")

    # PLAN
    changed = sorted({net for _, _, net in connections} |
                     {instances[cell][1].get(pin) for cell, pin, _ in connections if cell in instances} -
                     {None})
    ties = sorted({f"spare_{cell.split('_')[1]}_tie" for cell in cells.values()})
    with open(arguments.plan, "w") as handle:
        handle.write(f"# Written by metal/plan.py from {arguments.netlist}\n")
        handle.write("set metal_cells {\n" + "".join(f"  {role} {cell}\n" for role, cell in cells.items()) + "}\n")
        handle.write("set metal_connections {\n" +
                     "".join(f"  {{{cell}}} {pin} {{{net}}}\n" for cell, pin, net in connections) + "}\n")
        handle.write("set metal_splices {\n" +
                     "".join(f"  {{{cell}}} {{{before}}} {{{after}}} {{{leaf}}}\n"
                             for cell, before, after, leaf, _ in splices) + "}\n")
        handle.write("set metal_nets {\n" + "".join(f"  {{{net}}}\n" for net in changed + ties) + "}\n")
    say(f"plan: {len(cells)} spares in {len(set(chosen_cluster.values()))} clusters, {len(connections)} pin"
        f" connections, {len(changed) + len(ties)} nets whose pins change ({len(ties)} tie nets)")
    for failure in failures:
        say(f"FAIL  {failure}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
