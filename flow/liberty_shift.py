#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_shift.py   Derates into the clock-to-output arcs of a timing model
# ------------------------------------------------------------------------------
# Usage: liberty_shift.py MODEL.lib SHIFT.txt VIEW.lib
#
# The model writer applies the SDC's derates to the input constraints only.
# flow/views.tcl measures, in the same session, each output's late and early
# arrival with the derates and without them. This script adds that
# difference to every value of the output's cell_rise (rise) and cell_fall
# (fall) tables: the late tables of a rising_edge group without an sdf_cond,
# and the early ones of the group with it. Transition tables and input arcs
# are copied unchanged. An output arc without a measured shift, a shift
# whose clock is not the arc's related pin, or a shift that no arc takes
# stops the script.

import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def read_shifts(path):
    shifts = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        if not fields or fields[0] == "port":
            continue
        if len(fields) != 5:
            sys.exit("liberty_shift: unreadable line in %s: %s" % (path, line.rstrip()))
        port, edge, side, shift, clock = fields
        shifts[(port, edge, side)] = (float(shift), clock)
    if not shifts:
        sys.exit("liberty_shift: %s holds no shift" % path)
    return shifts


def shift_values(line, shift):
    """Add the shift to each number inside the quotes of a values line."""
    def one(match):
        return ",".join("%.2f" % (float(value) + shift) for value in match.group(1).split(","))
    return re.sub(r'"([^"]*)"', lambda match: '"%s"' % one(match), line)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_shift.py MODEL.lib SHIFT.txt VIEW.lib")
    model_file, shift_file, view_file = sys.argv[1:]
    shifts = read_shifts(shift_file)
    lines = open(model_file).read().split("\n")

    output = []
    stack = []          # (kind, name) of each open group
    pins = {}           # pin name: direction
    used = set()
    shifted = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        group = GROUP.match(line)
        if group and group.group(1) == "timing" and stack and stack[-1][0] == "pin":
            # Read the whole timing group, then shift its delay tables
            pin = stack[-1][1]
            body = [line]
            depth = 1
            index += 1
            while depth:
                if index >= len(lines):
                    sys.exit("liberty_shift: %s ends inside a timing group of %s" % (model_file, pin))
                body.append(lines[index])
                if GROUP.match(lines[index]):
                    depth += 1
                elif CLOSE.match(lines[index]):
                    depth -= 1
                index += 1
            attributes = dict(ATTRIBUTE.match(text).groups() for text in body if ATTRIBUTE.match(text))
            kind = attributes.get("timing_type")
            if pins.get(pin) == "output" and kind in ("rising_edge", "falling_edge"):
                side = "min" if "sdf_cond" in attributes else "max"
                clock = attributes.get("related_pin")
                table = None
                for number, text in enumerate(body):
                    inner = GROUP.match(text)
                    if inner:
                        table = inner.group(1)
                        continue
                    if table in ("cell_rise", "cell_fall") and "values" in text or \
                            table in ("cell_rise", "cell_fall") and text.lstrip().startswith('"'):
                        edge = "rise" if table == "cell_rise" else "fall"
                        key = (pin, edge, side)
                        if key not in shifts:
                            sys.exit("liberty_shift: no measured shift for %s %s %s (%s)" % (pin, edge, side, clock))
                        shift, shift_clock = shifts[key]
                        if shift_clock != clock:
                            sys.exit("liberty_shift: %s %s %s is related to %s, but its shift to %s"
                                     % (pin, edge, side, clock, shift_clock))
                        body[number] = shift_values(text, shift)
                        if key not in used:
                            used.add(key)
                            shifted += 1
                    if CLOSE.match(text):
                        table = None
            output.extend(body)
            continue
        if group:
            stack.append((group.group(1), group.group(2)))
        elif CLOSE.match(line):
            if not stack:
                sys.exit("liberty_shift: unbalanced braces in %s at line %d" % (model_file, index + 1))
            stack.pop()
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and attribute.group(1) == "direction" and stack and stack[-1][0] == "pin":
                pins[stack[-1][1]] = attribute.group(2)
        output.append(line)
        index += 1

    if stack:
        sys.exit("liberty_shift: %s ends with open groups" % model_file)
    unused = sorted(set(shifts) - used)
    if unused:
        sys.exit("liberty_shift: %d shifts fit no arc of the model, such as %s %s %s"
                 % ((len(unused),) + unused[0]))
    open(view_file, "w").write("\n".join(output))
    largest = max(abs(shift) for shift, _ in shifts.values())
    print("liberty_shift: %d output arcs shifted, largest shift %.2f ps, %s" % (shifted, largest, view_file))


if __name__ == "__main__":
    main()
