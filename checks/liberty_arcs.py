#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_arcs.py   Liberty view against the layout's port arcs
# ------------------------------------------------------------------------------
# Usage: liberty_arcs.py VIEW.lib PORT_ARCS.txt

import bisect
import re
import sys

PORT_PATTERN = re.compile(r"^(in_|out_|reg_)")
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02

# Liberty timing type, early group or not, table: arc and edge of the layout
ARC_NAMES = {
    ("setup_rising", False, "rise_constraint"): ("setup", "rise"),
    ("setup_rising", False, "fall_constraint"): ("setup", "fall"),
    ("hold_rising", False, "rise_constraint"): ("hold", "rise"),
    ("hold_rising", False, "fall_constraint"): ("hold", "fall"),
    ("rising_edge", False, "cell_rise"): ("delay_max", "rise"),
    ("rising_edge", False, "cell_fall"): ("delay_max", "fall"),
    ("rising_edge", True, "cell_rise"): ("delay_min", "rise"),
    ("rising_edge", True, "cell_fall"): ("delay_min", "fall"),
}

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError("unreadable Liberty text at offset %d" % position)
            return
        position = match.end()
        comment, string, mark, _, word = match.groups()
        if comment or (mark is None and string is None and word is None):
            continue
        yield string[1:-1] if string is not None else (mark or word)


def parse(text):
    stream = list(tokens(text))
    index = 0

    def body(group):
        nonlocal index
        while index < len(stream):
            name = stream[index]
            if name == "}":
                index += 1
                return
            if stream[index + 1] == ":":
                value = stream[index + 2]
                index += 3
                if stream[index] == ";":
                    index += 1
                group.attributes[name] = value
                continue
            if stream[index + 1] != "(":
                raise ValueError("unexpected %r after %r" % (stream[index + 1], name))
            index += 2
            args = []
            while stream[index] != ")":
                if stream[index] != ",":
                    args.append(stream[index])
                index += 1
            index += 1
            if index < len(stream) and stream[index] == "{":
                index += 1
                child = Group(name, args)
                body(child)
                group.groups.append(child)
            else:
                if index < len(stream) and stream[index] == ";":
                    index += 1
                group.attributes[name] = args
        return

    top = Group("file", [])
    body(top)
    return top


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value != ""]


def lookup(table, templates, variables):
    template = templates.get(table.args[0] if table.args else "scalar", {})
    axes = []
    for number in (1, 2):
        key = "index_%d" % number
        index = table.attributes.get(key) or template.get(key)
        if index:
            axes.append((template.get("variable_%d" % number), numbers(index[0])))
    rows = [numbers(row) for row in table.attributes["values"]]
    if not axes:
        return rows[0][0]
    points = [variables[name] for name, _ in axes]

    def weights(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        share = (value - axis[lower]) / (axis[upper] - axis[lower])
        return [(lower, 1.0 - share), (upper, share)]

    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(weight * values[i] for i, weight in weights(axes[0][1], points[0]))
    return sum(w1 * w2 * rows[i][j]
               for i, w1 in weights(axes[0][1], points[0])
               for j, w2 in weights(axes[1][1], points[1]))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_arcs.py VIEW.lib PORT_ARCS.txt")
    view_file, arcs_file = sys.argv[1:]

    # Layout arcs
    layout = {}
    unclocked = set()
    load = None
    for line in open(arcs_file):
        if line.startswith("#"):
            match = re.search(r"outside load ([\d.]+)", line)
            if match:
                load = float(match.group(1))
            if line.startswith("# unclocked"):
                unclocked.update(line.split()[2:])
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] == "port":
            continue
        port, arc, edge, value, clock = fields
        layout[(port, arc, edge, clock)] = None if value == "-" else float(value)
    if load is None or not layout:
        sys.exit("liberty_arcs: FAIL %s holds no arcs" % arcs_file)

    # Model arcs at the layout's conditions
    library = next((group for group in parse(open(view_file).read()).groups if group.kind == "library"), None)
    if library is None:
        sys.exit("liberty_arcs: FAIL %s holds no library" % view_file)
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = {key: value for key, value in group.attributes.items()}
    model = {}
    for cell in (group for group in library.groups if group.kind == "cell"):
        buses = [group for group in cell.groups if group.kind == "bus"]
        pins = [group for group in cell.groups if group.kind == "pin"]
        pins += [group for bus in buses for group in bus.groups if group.kind == "pin"]
        for pin in pins:
            port = pin.args[0]
            if not PORT_PATTERN.match(port):
                continue
            own_load = float(pin.attributes.get("capacitance", "0"))
            for timing in (group for group in pin.groups if group.kind == "timing"):
                timing_type = timing.attributes.get("timing_type")
                early = "sdf_cond" in timing.attributes
                clock = timing.attributes.get("related_pin")
                for table in timing.groups:
                    name = ARC_NAMES.get((timing_type, early, table.kind))
                    if name is None:
                        continue
                    variables = {
                        "related_pin_transition": 0.0,
                        "constrained_pin_transition": 0.0,
                        "input_net_transition": 0.0,
                        "total_output_net_capacitance": own_load + load,
                    }
                    model[(port, name[0], name[1], clock)] = lookup(table, templates, variables)

    # Comparison
    failures = 0
    compared = 0
    for key in sorted(set(layout) | set(model)):
        port, arc, edge, clock = key
        if key not in model:
            print("liberty_arcs: FAIL %s %s %s (%s) is in the layout and not in the view" % key)
            failures += 1
            continue
        if key not in layout:
            if port in unclocked:
                print("liberty_arcs: not compared %s %s %s (%s), no clock times the port in the layout" % key)
                continue
            print("liberty_arcs: FAIL %s %s %s (%s) is in the view and not in the layout" % key)
            failures += 1
            continue
        measured = layout[key]
        if measured is None:
            print("liberty_arcs: FAIL %s %s %s (%s) has no path in the layout" % key)
            failures += 1
            continue
        modelled = model[key]
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(measured))
        compared += 1
        if abs(modelled - measured) > allowed:
            print("liberty_arcs: FAIL %s %s %s (%s) view %.2f ps, layout %.2f ps, allowed %.2f ps"
                  % (port, arc, edge, clock, modelled, measured, allowed))
            failures += 1

    worst = max((abs(model[key] - layout[key]), key) for key in layout
                if key in model and layout[key] is not None)
    print("liberty_arcs: %d arcs compared, worst difference %.2f ps at %s %s %s (%s)"
          % ((compared, worst[0]) + worst[1]))
    if failures:
        print("liberty_arcs: %d failures (%s)" % (failures, view_file))
        sys.exit(1)
    print("liberty_arcs: pass (%s, within %.0f ps or %.0f%%)" % (view_file, TOLERANCE_PS, 100 * TOLERANCE_SHARE))


if __name__ == "__main__":
    main()
