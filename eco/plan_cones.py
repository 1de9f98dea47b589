#!/usr/bin/env python3

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|pca_slice)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")


# NETLIST READING
def read_lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$.]*|\[[^\]]*\]|[().,;]|'[^ ]*|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    """The routed database keeps a bracket of an escaped Verilog name behind a backslash."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """Cells of one module: name -> (master, {pin: net})."""

    def __init__(self, path, module):
        self.cells = {}
        self.module_directions = collections.defaultdict(dict)
        words = tokens(open(path).read())
        position = 0
        inside = False
        current = None
        while position < len(words):
            word = words[position]
            if word == "module":
                current = plain(words[position + 1])
                inside = current == module
                position += 1
                continue
            if word in ("input", "output", "inout") and current:
                position += 1
                while words[position] != ";":
                    if words[position] not in (",",) and not words[position].startswith("["):
                        self.module_directions[current][plain(words[position])] = word.upper()
                    position += 1
                continue
            if word == "endmodule":
                inside = False
            elif inside and word not in ("input", "output", "wire", "inout", "assign") and \
                    position + 2 < len(words) and words[position + 2] == "(" and \
                    re.match(r"[\\A-Za-z_]", words[position + 1]):
                master = plain(word)
                name = plain(words[position + 1])
                position, pins = self._pins(words, position + 3)
                self.cells[name] = (master, pins)
                continue
            elif inside and word == "assign":
                raise SystemExit("%s: assign statements are not handled" % path)
            position += 1
        if not self.cells:
            raise SystemExit("%s: no cells in module %s" % (path, module))
        self.drivers = {}
        self.loads = collections.defaultdict(list)

    @staticmethod
    def _pins(words, position):
        pins = {}
        while words[position] != ")":
            if words[position] == ".":
                pin = words[position + 1]
                position += 3
                net = []
                depth = 1
                while True:
                    word = words[position]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    net.append(word)
                    position += 1
                pins[pin] = plain("".join(net)) if net else None
            position += 1
        return position + 2, pins

    def index(self, directions):
        directions = dict(directions)
        directions.update(self.module_directions)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit("no LEF pin directions for %s (%s)" % (master, name))
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cone(self, register, pin="D"):
        """Combinational cells in the fan-in of a register pin, and the sequential sources at its edge."""
        cells = set()
        sources = set()
        pending = [self.cells[register][1][pin]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.drivers:
                raise SystemExit("net %s in the cone of %s has no cell driver (port or constant)" % (net, register))
            cell, _ = self.drivers[net]
            master, pins = self.cells[cell]
            if SEQUENTIAL.match(master):
                sources.add(cell)
                continue
            cells.add(cell)
            for input_pin, input_net in pins.items():
                if input_net is not None and (cell, input_pin) in self.loads[input_net]:
                    pending.append(input_net)
        return cells, sources


# PLAN
def buffered_copies(netlist, source, cells):
    """Nets that carry a source register's output through buffers inside a cone."""
    master, pins = netlist.cells[source]
    start = [net for pin, net in pins.items() if pin in ("Q", "QN") and net]
    copies = set(start)
    pending = list(start)
    while pending:
        net = pending.pop()
        for cell, pin in netlist.loads[net]:
            if cell in cells and BUFFER.match(netlist.cells[cell][0]):
                output = [n for p, n in netlist.cells[cell][1].items() if netlist.drivers.get(n) == (cell, p)]
                for copy in output:
                    if copy not in copies:
                        copies.add(copy)
                        pending.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True, help="file of register instance names, one a line")
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--edits", required=True)
    options = parser.parse_args()

    directions = read_lef_directions(options.lef)
    old = Netlist(options.old, options.top)
    new = Netlist(options.new, options.top)
    old.index(directions)
    new.index(directions)
    registers = [line.strip() for line in open(options.registers) if line.strip() and not line.startswith("#")]

    old_cells, new_cells, old_sources, new_sources = set(), set(), set(), set()
    per_register = []
    for register in registers:
        for netlist in (old, new):
            if register not in netlist.cells:
                raise SystemExit("register %s is missing from %s" % (register, "old" if netlist is old else "new"))
        cells, sources = old.cone(register)
        added, added_sources = new.cone(register)
        old_cells |= cells
        new_cells |= added
        old_sources |= sources
        new_sources |= added_sources
        per_register.append((register, len(cells), len(added), sorted(added_sources)))

    missing = sorted(source for source in new_sources if source not in old.cells)
    if missing:
        raise SystemExit("sources of the new cones are missing from the routed netlist: %s" % missing)

    # Old cone cells that feed nothing once the registers take the new cones
    rewired = {(register, "D") for register in registers}
    live_loads = {}
    for cell in old_cells:
        outputs = [net for pin, net in old.cells[cell][1].items() if old.drivers.get(net) == (cell, pin)]
        live_loads[cell] = outputs
    dead = set()
    changed = True
    while changed:
        changed = False
        for cell in sorted(old_cells - dead):
            alive = False
            for net in live_loads[cell]:
                for load in old.loads[net]:
                    if load in rewired or load[0] in dead:
                        continue
                    alive = True
            if not alive:
                dead.add(cell)
                changed = True

    # Source nets: the buffered copy that the old cone already read, else the register's output
    source_net = {}
    for source in sorted(new_sources):
        copies = buffered_copies(old, source, old_cells)
        read = [net for net in copies if any(load[0] in old_cells for load in old.loads[net])]
        master, pins = old.cells[source]
        output = [net for pin, net in pins.items() if pin in ("Q", "QN") and net]
        if len(output) != 1:
            raise SystemExit("register %s has %d outputs in the routed netlist" % (source, len(output)))
        new_master, new_pins = new.cells[source]
        new_output = [pin for pin, net in new_pins.items() if pin in ("Q", "QN") and net]
        old_output = [pin for pin, net in pins.items() if pin in ("Q", "QN") and net]
        if new_output != old_output:
            raise SystemExit("register %s drives %s in the new netlist and %s in the old" %
                             (source, new_output, old_output))
        chosen = sorted(read)[0] if read else output[0]
        # A buffered copy carries the same value as the register pin.
        source_net[new_pins[new_output[0]]] = chosen

    # Nets of the new cones: those driven by a copied cell get new names
    new_net_name = {}
    for cell in sorted(new_cells):
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if net is not None and new.drivers.get(net) == (cell, pin):
                new_net_name[net] = "%snet_%d" % (options.prefix, len(new_net_name))

    def reference(net):
        if net in new_net_name:
            return "new %s" % new_net_name[net]
        if net in source_net:
            return "old {%s}" % database_name(source_net[net])
        raise SystemExit("net %s of the new cones has no source" % net)

    # Targets of each new cell, for its placement
    targets = collections.defaultdict(set)
    for register in registers:
        cells, _ = new.cone(register)
        for cell in cells & new_cells:
            targets[cell].add(register)

    cell_name = {cell: "%scell_%d" % (options.prefix, number) for number, cell in enumerate(sorted(new_cells))}
    with open(options.edits, "w") as handle:
        handle.write("# Written by eco/plan_cones.py from %s and %s\n" % (options.old, options.new))
        for cell in sorted(new_cells):
            master, pins = new.cells[cell]
            connections = " ".join("{%s %s}" % (pin, reference(net)) for pin, net in sorted(pins.items())
                                   if net is not None)
            near = " ".join("{%s}" % database_name(register) for register in sorted(targets[cell]))
            handle.write("eco_add_cell %s %s {%s} {%s}\n" % (cell_name[cell], master, connections, near))
        for register in registers:
            handle.write("eco_connect {%s} D %s\n" % (database_name(register),
                                                       reference(new.cells[register][1]["D"])))
        handle.write("eco_sweep {%s}\n" % " ".join("{%s}" % database_name(cell) for cell in sorted(old_cells)))

    # Nets whose pins change: the new ones, the sources that gain loads, and the surviving nets that lose the
    # removed cells or the registers' D pins.
    changed = set(source_net.values())
    for cell in dead:
        for pin, net in old.cells[cell][1].items():
            if net is not None and old.drivers.get(net, (None,))[0] not in dead:
                changed.add(net)
    for register in registers:
        net = old.cells[register][1]["D"]
        if old.drivers.get(net, (None,))[0] not in dead:
            changed.add(net)

    masters = collections.Counter(new.cells[cell][0] for cell in new_cells)
    removed_masters = collections.Counter(old.cells[cell][0] for cell in dead)
    source_loads = sum(1 for net in set(source_net.values()))
    with open(options.plan, "w") as handle:
        handle.write("ECO PLAN\n")
        handle.write("routed netlist  %s\nnew netlist     %s\n\n" % (options.old, options.new))
        handle.write("%-50s %10s %10s  %s\n" % ("register", "old cone", "new cone", "new cone sources"))
        for register, old_count, new_count, sources in per_register:
            handle.write("%-50s %10d %10d  %d registers\n" % (register, old_count, new_count, len(sources)))
        handle.write("\nold cones: %d cells, %d sources; new cones: %d cells, %d sources\n" %
                     (len(old_cells), len(old_sources), len(new_cells), len(new_sources)))
        handle.write("cells to add: %d (%s)\n" % (len(new_cells), ", ".join(
            "%d %s" % (count, master) for master, count in sorted(masters.items()))))
        handle.write("cells to remove: %d (%s)\n" % (len(dead), ", ".join(
            "%d %s" % (count, master) for master, count in sorted(removed_masters.items()))))
        kept = sorted(old_cells - dead)
        handle.write("old cone cells kept, as other logic reads them: %d\n" % len(kept))
        handle.write("nets to route: %d new, %d kept nets whose pins change (%d sources that gain loads); "
                     "%d in all\n" % (len(new_net_name), len(changed), source_loads,
                                       len(new_net_name) + len(changed)))
        handle.write("\nsource nets\n")
        for net, chosen in sorted(source_net.items()):
            handle.write("  %s -> %s\n" % (net, chosen))
        handle.write("\ncells to remove\n")
        for cell in sorted(dead):
            handle.write("  %s %s\n" % (old.cells[cell][0], cell))
    print("plan: %d cells to add, %d to remove, %d nets to route" %
          (len(new_cells), len(dead), len(new_net_name) + len(changed)))


if __name__ == "__main__":
    sys.exit(main())
