#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import time
from pathlib import Path

CORNERS = ("slow", "fast", "typical")
SCAN_PINS = ("scan_in*", "scan_out*", "scan_en")
TOP_TABLES = 5
UNTERMINATED = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}
WORD = re.compile(r"[^\s(){}:;,\"]+")


class ParseError(Exception):
    pass


def rounded(value, digits=3):
    return f"{value:.{digits}f}".rstrip("0").rstrip(".")


# LEF
def lef_statements(path):
    statements = []
    words = []
    start = 0
    for line_number, line in enumerate(path.read_text().split("\n"), 1):
        for part in re.split(r"(;)", line.split("#")[0]):
            if part == ";":
                if not words:
                    raise ParseError(f"{path}:{line_number}: empty statement")
                statements.append((start, words))
                words = []
                continue
            if part.split() and not words:
                start = line_number
            words += part.split()
        # Block openers and END lines carry no semicolon. Other statements may span lines.
        if words and words[0] in UNTERMINATED:
            statements.append((start, words))
            words = []
    if words:
        raise ParseError(f"{path}:{start}: statement not closed by ';'")
    return statements


def read_lef(path, name):
    statements = lef_statements(path)
    header = {}
    macro = None
    dbu = None
    closed = False
    index = 0

    def take():
        nonlocal index
        if index >= len(statements):
            raise ParseError(f"{path}: unexpected end of file")
        statement = statements[index]
        index += 1
        return statement

    def shapes_until_end(owner, line_number):
        layer = None
        shapes = []
        while True:
            number, words = take()
            keyword = words[0]
            if keyword == "END":
                return shapes
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise ParseError(f"{path}:{number}: {keyword} before any LAYER in {owner}")
                shapes.append((layer, shape(words, number)))
            elif keyword == "VIA":
                shapes.append(("VIA " + words[-1], shape(["VIA"] + words[1:-1], number)))
            elif keyword in ("WIDTH", "CLASS"):
                shapes.append((layer, " ".join(words)))
            else:
                raise ParseError(f"{path}:{number}: unexpected {keyword} in {owner} from line {line_number}")

    def shape(words, number):
        tokens = words[1:]
        mask = ""
        if tokens and tokens[0] == "MASK":
            mask = f" MASK {tokens[1]}"
            tokens = tokens[2:]
        try:
            values = [round(float(token) * dbu) for token in tokens]
        except (ValueError, TypeError):
            raise ParseError(f"{path}:{number}: bad coordinates in {' '.join(words)}")
        if words[0] == "RECT":
            if len(values) != 4:
                raise ParseError(f"{path}:{number}: RECT needs 4 coordinates")
            x0, y0, x1, y1 = values
            values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
        elif len(values) % 2:
            raise ParseError(f"{path}:{number}: odd coordinate count in {words[0]}")
        return words[0] + mask + " (" + " ".join(rounded(value / dbu, 4) for value in values) + ")"

    while index < len(statements):
        number, words = take()
        keyword = words[0]
        if keyword == "UNITS":
            while True:
                number, words = take()
                if words[0] == "END":
                    break
                if words[:2] == ["DATABASE", "MICRONS"]:
                    dbu = int(words[2])
        elif keyword == "MACRO":
            if dbu is None:
                raise ParseError(f"{path}:{number}: MACRO before UNITS DATABASE MICRONS")
            macro_name = words[1]
            current = {"line": number, "attributes": {}, "pins": {}, "obs": []}
            while True:
                number, words = take()
                keyword = words[0]
                if keyword == "END":
                    if words[1:] != [macro_name]:
                        raise ParseError(f"{path}:{number}: END {' '.join(words[1:])} closes MACRO {macro_name}")
                    break
                if keyword == "PIN":
                    pin_name = words[1]
                    pin = {"attributes": {}, "shapes": [], "ports": 0}
                    pin_line = number
                    while True:
                        number, words = take()
                        if words[0] == "END":
                            if words[1:] != [pin_name]:
                                raise ParseError(f"{path}:{number}: END {' '.join(words[1:])} closes PIN {pin_name}")
                            break
                        if words[0] == "PORT":
                            pin["ports"] += 1
                            pin["shapes"] += shapes_until_end(f"PIN {pin_name}", number)
                        else:
                            pin["attributes"].setdefault(words[0], []).append(" ".join(words[1:]))
                    if pin_name in current["pins"]:
                        raise ParseError(f"{path}:{pin_line}: PIN {pin_name} given twice")
                    current["pins"][pin_name] = pin
                elif keyword == "OBS":
                    current["obs"] += shapes_until_end("OBS", number)
                else:
                    value = words[1:]
                    if keyword in ("SIZE", "ORIGIN"):
                        try:
                            value = [word if word == "BY" else rounded(float(word), 4) for word in value]
                        except ValueError:
                            raise ParseError(f"{path}:{number}: bad {keyword}")
                    current["attributes"].setdefault(keyword, []).append(" ".join(value))
            if macro_name == name:
                macro = current
        elif keyword == "END" and words[1:] == ["LIBRARY"]:
            closed = True
            break
        elif keyword == "VIA":
            # A top's abstract defines the vias that its pin shapes use.
            via_name = words[1]
            body = []
            while True:
                number, words = take()
                if words[0] == "END" and words[1:] == [via_name]:
                    break
                body.append(" ".join(words))
            header.setdefault("VIA " + via_name, []).append(" ; ".join(body))
        elif keyword in ("PROPERTYDEFINITIONS", "SITE", "LAYER", "VIARULE", "NONDEFAULTRULE"):
            raise ParseError(f"{path}:{number}: {keyword} sections are not expected in a block abstract")
        else:
            header.setdefault(keyword, []).append(" ".join(words[1:]))

    if not closed:
        raise ParseError(f"{path}: no END LIBRARY")
    if macro is None:
        raise ParseError(f"{path}: no MACRO {name}")
    if "SIZE" not in macro["attributes"]:
        raise ParseError(f"{path}: MACRO {name} has no SIZE")
    return header, macro


def multiset_difference(first, second):
    remaining = list(second)
    only = []
    for item in first:
        if item in remaining:
            remaining.remove(item)
        else:
            only.append(item)
    return only


def compare_lef(old_path, new_path, name):
    identical = old_path.read_bytes() == new_path.read_bytes()
    old_header, old = read_lef(old_path, name)
    new_header, new = read_lef(new_path, name)
    print(f"lef: {old_path.name} {'identical' if identical else 'differs'}")

    # Header and macro attributes
    failures = []
    notes = 0
    for label, old_items, new_items in (("header", old_header, new_header),
                                        ("macro", old["attributes"], new["attributes"])):
        for key in sorted(set(old_items) | set(new_items)):
            before = " | ".join(old_items.get(key, ["(none)"]))
            after = " | ".join(new_items.get(key, ["(none)"]))
            if before != after:
                print(f"  {label} {key}: {before} -> {after}")
                if key in ("SIZE", "ORIGIN") or key.startswith("VIA "):
                    failures.append(f"{key} differs")
                else:
                    notes += 1

    # Pins
    pin_differences = 0
    for pin_name in sorted(set(old["pins"]) | set(new["pins"])):
        if pin_name not in new["pins"]:
            print(f"  pin {pin_name}: only in old")
            pin_differences += 1
            continue
        if pin_name not in old["pins"]:
            print(f"  pin {pin_name}: only in new")
            pin_differences += 1
            continue
        before = old["pins"][pin_name]
        after = new["pins"][pin_name]
        for key in sorted(set(before["attributes"]) | set(after["attributes"])):
            old_value = " | ".join(before["attributes"].get(key, ["(none)"]))
            new_value = " | ".join(after["attributes"].get(key, ["(none)"]))
            if old_value != new_value:
                print(f"  pin {pin_name} {key}: {old_value} -> {new_value}")
                pin_differences += 1
        if before["ports"] != after["ports"]:
            print(f"  pin {pin_name}: {before['ports']} ports -> {after['ports']}")
            pin_differences += 1
        for layer, geometry in multiset_difference(before["shapes"], after["shapes"]):
            print(f"  pin {pin_name} {layer} {geometry}: only in old")
            pin_differences += 1
        for layer, geometry in multiset_difference(after["shapes"], before["shapes"]):
            print(f"  pin {pin_name} {layer} {geometry}: only in new")
            pin_differences += 1
    if pin_differences:
        failures.append(f"{pin_differences} pin differences")

    # Obstructions
    obs_differences = 0
    for layer, geometry in multiset_difference(old["obs"], new["obs"]):
        print(f"  OBS {layer} {geometry}: only in old")
        obs_differences += 1
    for layer, geometry in multiset_difference(new["obs"], old["obs"]):
        print(f"  OBS {layer} {geometry}: only in new")
        obs_differences += 1

    print(f"views: lef {len(old['pins'])} pins old, {len(new['pins'])} new, "
          f"{pin_differences} pin differences, {obs_differences} obstruction differences, "
          f"{notes} other differences")
    return [f"lef: {failure}" for failure in failures]


# LIBERTY TOKENS
def liberty_tokens(path):
    text = path.read_text()
    tokens = []
    line = 1
    logical = 1
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\n":
            line += 1
            logical += 1
            position += 1
        elif character in " \t\r":
            position += 1
        elif character == "\\" and re.match(r"\\[ \t\r]*\n", text[position:position + 80]):
            newline = text.index("\n", position)
            line += 1
            position = newline + 1
        elif text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise ParseError(f"{path}:{line}: comment not closed")
            line += text.count("\n", position, end)
            logical += text.count("\n", position, end)
            position = end + 2
        elif character == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise ParseError(f"{path}:{line}: string not closed")
            value = text[position + 1:end]
            tokens.append(("string", value, line, logical))
            line += value.count("\n")
            logical += value.count("\n")
            position = end + 1
        elif character in "(){}:;,":
            tokens.append((character, character, line, logical))
            position += 1
        else:
            match = WORD.match(text, position)
            tokens.append(("word", match.group(0), line, logical))
            position = match.end()
    return tokens


# LIBERTY GROUPS
class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        for key, value, _ in self.simple:
            if key == name:
                return value
        return default

    def complex_attribute(self, name):
        for key, arguments, _ in self.complex:
            if key == name:
                return arguments
        return None

    def label(self):
        return f"{self.kind}({', '.join(self.arguments)})"


def read_liberty(path):
    tokens = liberty_tokens(path)
    position = 0
    opened = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            inside = f", {opened[-1].label()} from line {opened[-1].line} not closed" if opened else ""
            raise ParseError(f"{path}: unexpected end of file{inside}")
        token = tokens[position]
        if expected and token[0] != expected:
            raise ParseError(f"{path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        position += 1
        return token

    def statements(group, closing):
        while True:
            token = peek()
            if token is None:
                if closing:
                    raise ParseError(f"{path}: unexpected end of file, {group.label()} "
                                     f"from line {group.line} not closed")
                return
            if token[0] == "}":
                if not closing:
                    raise ParseError(f"{path}:{token[2]}: unmatched '}}'")
                take()
                return
            name = take("word")
            token = take()
            if token[0] == ":":
                values = []
                while True:
                    following = peek()
                    if following is None or following[0] in ";}" or following[3] != name[3]:
                        break
                    values.append(take()[1])
                if not values:
                    raise ParseError(f"{path}:{name[2]}: attribute {name[1]} has no value")
                if peek() and peek()[0] == ";":
                    take()
                group.simple.append((name[1], " ".join(values), name[2]))
            elif token[0] == "(":
                arguments = []
                while True:
                    following = take()
                    if following[0] == ")":
                        break
                    if following[0] in ("word", "string"):
                        arguments.append(following[1])
                    elif following[0] != ",":
                        raise ParseError(f"{path}:{following[2]}: unexpected '{following[1]}' "
                                         f"in arguments of {name[1]}")
                following = peek()
                if following and following[0] == "{":
                    take()
                    child = Group(name[1], arguments, name[2])
                    opened.append(child)
                    statements(child, True)
                    opened.pop()
                    group.groups.append(child)
                else:
                    if following and following[0] == ";":
                        take()
                    elif following and following[0] != "}" and following[3] == name[3]:
                        raise ParseError(f"{path}:{following[2]}: expected ';' after {name[1]}(...)")
                    group.complex.append((name[1], arguments, name[2]))
            else:
                raise ParseError(f"{path}:{token[2]}: unexpected '{token[1]}' after {name[1]}")

    root = Group("file", [], 1)
    statements(root, False)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.simple or root.complex or len(root.groups) != 1:
        raise ParseError(f"{path}: expected exactly one library group at the top")
    return libraries[0]


# LIBERTY UNITS
def unit_scale(path, text, units):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)?\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise ParseError(f"{path}: unit '{text}' not understood")
    return float(match.group(1) or 1) * units[match.group(2).lower()]


def library_units(path, library):
    time_scale = unit_scale(path, library.attribute("time_unit"), {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6})
    load = library.complex_attribute("capacitive_load_unit")
    if not load or len(load) != 2:
        raise ParseError(f"{path}: no capacitive_load_unit")
    capacitance_scale = unit_scale(path, load[0] + load[1], {"ff": 1.0, "pf": 1e3})
    return time_scale, capacitance_scale


# LIBERTY TABLES
def numbers(path, group, text):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise ParseError(f"{path}:{group.line}: non-numeric entry in {group.label()}")


def read_table(path, group, templates, scale):
    template = group.arguments[0] if group.arguments else "scalar"
    if template == "scalar":
        indices = []
    elif template in templates:
        indices = list(templates[template])
    else:
        raise ParseError(f"{path}:{group.line}: {group.kind} uses unknown template {template}")
    for key, arguments, _ in group.complex:
        match = re.fullmatch(r"index_(\d)", key)
        if match:
            position = int(match.group(1)) - 1
            while len(indices) <= position:
                indices.append(None)
            indices[position] = numbers(path, group, ",".join(arguments))
    rows = group.complex_attribute("values")
    if rows is None:
        raise ParseError(f"{path}:{group.line}: {group.kind} has no values")
    values = [numbers(path, group, row) for row in rows]
    if any(index is None for index in indices) or len(indices) > 2:
        raise ParseError(f"{path}:{group.line}: {group.kind} has indices this script does not read")
    if not indices:
        shape = [(1, 1)]
    elif len(indices) == 1:
        shape = [(1, len(indices[0])), (len(indices[0]), 1)]
    else:
        shape = [(len(indices[0]), len(indices[1]))]
    found = (len(values), len(values[0]) if values else 0)
    if found not in shape or any(len(row) != found[1] for row in values):
        raise ParseError(f"{path}:{group.line}: {group.kind} values do not match its index sizes")
    flat = [value * scale for row in values for value in row]
    return {"indices": indices, "values": flat, "line": group.line}


# LIBERTY CELL
def arc_key(timing):
    parts = [timing.attribute("related_pin", "").strip('"'),
             timing.attribute("timing_type", "combinational"),
             timing.attribute("timing_sense", "")]
    when = timing.attribute("when")
    if when:
        parts.append(f"when {when}")
    return " ".join(part for part in parts if part)


def read_views_cell(path, name):
    library = read_liberty(path)
    time_scale, capacitance_scale = library_units(path, library)
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.arguments:
            templates[group.arguments[0]] = [numbers(path, group, ",".join(arguments))
                                             for key, arguments, _ in sorted(group.complex)
                                             if key.startswith("index_")]
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments[:1] == [name]]
    if len(cells) != 1:
        raise ParseError(f"{path}: expected one cell {name}, found {len(cells)}")
    cell = cells[0]

    tables = {}
    attributes = {}

    def add_table(key, table, unit, pin, related_pins):
        if key in tables:
            raise ParseError(f"{path}:{table['line']}: table {' '.join(key)} given twice")
        table["unit"] = unit
        table["pin"] = pin
        table["related"] = related_pins
        tables[key] = table

    def read_pin(group, kind):
        pin = group.arguments[0] if group.arguments else ""
        if not pin:
            raise ParseError(f"{path}:{group.line}: {group.kind} without a name")
        for key, value, line in group.simple:
            if "capacitance" in key:
                try:
                    capacitance = float(value) * capacitance_scale
                except ValueError:
                    raise ParseError(f"{path}:{line}: {key} of {pin} is not a number")
                add_table((kind, pin, "", key), {"indices": [], "values": [capacitance], "line": line},
                          "fF", pin, [])
            elif key in ("max_transition", "min_pulse_width_high", "min_pulse_width_low", "min_period"):
                try:
                    add_table((kind, pin, "", key), {"indices": [], "values": [float(value) * time_scale],
                                                     "line": line}, "ps", pin, [])
                except ValueError:
                    raise ParseError(f"{path}:{line}: {key} of {pin} is not a number")
            else:
                attributes[(kind, pin, key)] = value
        for key, arguments, _ in group.complex:
            attributes[(kind, pin, key)] = ", ".join(arguments)

        seen = {}
        for child in group.groups:
            if child.kind == "pin" and kind == "bus":
                read_pin(child, "pin")
                continue
            if child.kind != "timing":
                raise ParseError(f"{path}:{child.line}: {child.label()} in {kind} {pin} is not read by this script")
            arc = arc_key(child)
            seen[arc] = seen.get(arc, 0) + 1
            if seen[arc] > 1:
                arc = f"{arc} #{seen[arc]}"
            related_pins = child.attribute("related_pin", "").strip('"').split()
            for key, value, _ in child.simple:
                if key not in ("related_pin", "timing_type", "timing_sense", "when"):
                    attributes[(kind, pin, f"{arc} {key}")] = value
            for table_group in child.groups:
                if table_group.complex_attribute("values") is None:
                    raise ParseError(f"{path}:{table_group.line}: {table_group.label()} in {pin} has no values")
                add_table((kind, pin, arc, table_group.kind),
                          read_table(path, table_group, templates, time_scale), "ps", pin, related_pins)

    for group in cell.groups:
        if group.kind in ("pin", "bus", "bundle"):
            read_pin(group, group.kind)
        else:
            raise ParseError(f"{path}:{group.line}: {group.label()} in cell {name} is not read by this script")
    header = {}
    for key, value, _ in library.simple:
        header[f"library {key}"] = value
    for key, arguments, _ in library.complex:
        header[f"library {key}"] = ", ".join(arguments)
    for key, value, _ in cell.simple:
        header[f"cell {key}"] = value
    return header, attributes, tables


def is_scan(table):
    names = [table["pin"]] + table["related"]
    return any(fnmatch.fnmatch(name, pattern) for name in names for pattern in SCAN_PINS)


def describe(key):
    kind, pin, arc, table = key
    words = [pin] + ([arc] if arc else []) + [table]
    if kind == "bus":
        words[0] = f"bus {pin}"
    return " ".join(words)


def compare_liberty(corner, old_path, new_path, name, top):
    identical = old_path.read_bytes() == new_path.read_bytes()
    old_header, old_attributes, old_tables = read_views_cell(old_path, name)
    new_header, new_attributes, new_tables = read_views_cell(new_path, name)
    print(f"{corner}: {old_path.name} {'identical' if identical else 'differs'}")
    failures = []

    # Library and cell attributes
    for key in sorted(set(old_header) | set(new_header)):
        before = old_header.get(key, "(none)")
        after = new_header.get(key, "(none)")
        if before != after:
            print(f"  {key}: {before} -> {after}")

    # Pin and arc attributes
    attribute_differences = 0
    for key in sorted(set(old_attributes) | set(new_attributes)):
        before = old_attributes.get(key, "(none)")
        after = new_attributes.get(key, "(none)")
        if before != after:
            kind, pin, attribute = key
            print(f"  {kind} {pin} {attribute}: {before} -> {after}")
            attribute_differences += 1
    if attribute_differences:
        failures.append(f"{corner}: {attribute_differences} pin attribute differences")

    # Tables in one file only
    only_old = sorted(set(old_tables) - set(new_tables))
    only_new = sorted(set(new_tables) - set(old_tables))
    for key in only_old:
        print(f"  table only in old: {describe(key)}")
    for key in only_new:
        print(f"  table only in new: {describe(key)}")
    if only_old or only_new:
        failures.append(f"{corner}: {len(only_old)} tables only in old, {len(only_new)} only in new")

    # Matched tables
    largest = {}
    differing = 0
    index_differences = 0
    per_table = []
    common = sorted(set(old_tables) & set(new_tables))
    for key in common:
        before = old_tables[key]
        after = new_tables[key]
        if len(before["values"]) != len(after["values"]) or \
                [len(index) for index in before["indices"]] != [len(index) for index in after["indices"]]:
            print(f"  table {describe(key)}: sizes differ, not comparable")
            failures.append(f"{corner}: table {describe(key)} sizes differ")
            continue
        if before["indices"] != after["indices"]:
            print(f"  table {describe(key)}: index values differ")
            index_differences += 1
        position, difference = max(enumerate(abs(a - b) for a, b in zip(before["values"], after["values"])),
                                   key=lambda item: item[1])
        if difference > 0:
            differing += 1
        entry = (difference, key, position, before["values"][position], after["values"][position])
        per_table.append((before["unit"], entry))
        groups = [before["unit"]]
        if not is_scan(before):
            groups.append(before["unit"] + " outside scan")
        for group in groups:
            if group not in largest or difference > largest[group][0]:
                largest[group] = entry

    def where(entry):
        difference, key, position, before, after = entry
        if difference == 0:
            return "no difference"
        cell = f" entry {position}" if len(old_tables[key]["values"]) > 1 else ""
        return f"{describe(key)}{cell} ({rounded(before, 5)} -> {rounded(after, 5)})"

    print(f"  tables compared {len(common)}, differing {differing}, only in old {len(only_old)}, "
          f"only in new {len(only_new)}, index differences {index_differences}")
    for unit in ("ps", "fF"):
        for group in (unit, unit + " outside scan"):
            if group in largest:
                print(f"  largest {group}: {rounded(largest[group][0], 5)} {unit}, {where(largest[group])}")
    if top:
        ranked = sorted((entry for unit, entry in per_table if unit == "ps" and entry[0] > 0),
                        key=lambda entry: -entry[0])
        for entry in ranked[:top]:
            print(f"    {rounded(entry[0], 5)} ps, {where(entry)}")

    summary = f"views: {corner} {len(common)} tables"
    if "ps" in largest:
        summary += f", largest difference {rounded(largest['ps'][0], 5)} ps"
        if largest["ps"][0]:
            summary += f" at {describe(largest['ps'][1])}"
    else:
        summary += ", no timing tables"
    if "ps outside scan" in largest:
        summary += f", outside scan {rounded(largest['ps outside scan'][0], 5)} ps"
    else:
        summary += ", no timing tables outside scan"
    if "fF" in largest:
        summary += f", capacitance {rounded(largest['fF'][0], 5)} fF"
    print(summary)
    if "ps" not in largest:
        failures.append(f"{corner}: no timing tables compared")
    return failures, largest.get("ps", (None,))[0]


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Compare a hardened block's LEF and Liberty views "
                                                 "between two view folders.")
    parser.add_argument("--old", required=True, type=Path)
    parser.add_argument("--new", required=True, type=Path)
    parser.add_argument("--name", default="pca_slice")
    parser.add_argument("--max-diff-ps", type=float)
    parser.add_argument("--top", type=int, default=TOP_TABLES, help="timing tables to list by difference")
    arguments = parser.parse_args()
    start = time.monotonic()

    failures = []
    files = [f"{arguments.name}.lef"] + [f"{arguments.name}_{corner}.lib" for corner in CORNERS]
    for file_name in files:
        for folder in (arguments.old, arguments.new):
            if not (folder / file_name).is_file():
                failures.append(f"missing {folder / file_name}")

    # Abstract
    old_lef = arguments.old / files[0]
    new_lef = arguments.new / files[0]
    if old_lef.is_file() and new_lef.is_file():
        try:
            failures += compare_lef(old_lef, new_lef, arguments.name)
        except (ParseError, UnicodeDecodeError) as error:
            print(f"lef: parse failure: {error}")
            failures.append("lef: parse failure")

    # Timing models
    for corner, file_name in zip(CORNERS, files[1:]):
        old_lib = arguments.old / file_name
        new_lib = arguments.new / file_name
        if not (old_lib.is_file() and new_lib.is_file()):
            continue
        try:
            corner_failures, largest = compare_liberty(corner, old_lib, new_lib, arguments.name, arguments.top)
        except (ParseError, UnicodeDecodeError) as error:
            print(f"{corner}: parse failure: {error}")
            failures.append(f"{corner}: parse failure")
            continue
        failures += corner_failures
        if arguments.max_diff_ps is not None and largest is not None and largest > arguments.max_diff_ps:
            failures.append(f"{corner}: largest difference {rounded(largest, 5)} ps beyond "
                            f"{rounded(arguments.max_diff_ps, 5)} ps")

    seconds = time.monotonic() - start
    if failures:
        for failure in failures:
            print(f"compare_views: FAIL {failure}")
        print(f"compare_views: FAILED ({seconds:.1f} s)")
        return 1
    print(f"compare_views: PASS ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
