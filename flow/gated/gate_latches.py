#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_latches.py   Clock gate latch list for the reset testbench
# ------------------------------------------------------------------------------
"""usage: gate_latches.py [--top MODULE] NETLIST INCLUDE

Writes INCLUDE, which gives reset_x_tb the name of every clock gate of
NETLIST (GATE_LATCHES, gate_latch_name) and check_gate_latches(cycle), which
calls the testbench's latch_unknown(gate, cycle) for every gate whose latch
is unknown.
"""

import argparse
import os
import re
import sys

GATE_CELL = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
ENDMODULE = re.compile(r"^\s*endmodule\b")
COMMENT = re.compile(r"(\\\S+)|/\*.*?\*/|//[^\n]*", re.S)
PRINTABLE = re.compile(r"^[\x21-\x7e]+$")
GATE_PINS = ("CLK", "ENA", "GCLK")
LATCH_WIRE = "int_fwire_IQ"


def fail(message):
    sys.exit("gate_latches: " + message)


# Comments go, escaped names stay, so that a // inside one is kept.
def strip_comments(text):
    return COMMENT.sub(lambda match: match.group(1) or " ", text)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_gates(path, top):
    try:
        with open(path, errors="replace") as netlist:
            text = strip_comments(netlist.read())
    except OSError as error:
        fail(str(error))

    gates = []
    module = None
    modules = set()
    for statement in text.split(";"):
        while True:
            match = ENDMODULE.match(statement)
            if not match:
                break
            module = None
            statement = statement[match.end():]
        match = MODULE.match(statement)
        if match:
            module = match.group(1)
            modules.add(module)
            continue

        words = statement.split(None, 1)
        if not words or not GATE_CELL.match(words[0]):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed {words[0]} instance: {' '.join(statement.split())[:120]}")
        cell, name, body = match.groups()
        pins = set(CONNECTION.findall(body))
        for pin in GATE_PINS:
            if pin not in pins:
                fail(f"{name} ({cell}) has no {pin} connection")
        if module != top:
            fail(f"{name} ({cell}) is in module {module}, not in {top}")
        gates.append((name, cell))

    if top not in modules:
        fail(f"no module {top} in {path}")
    return gates


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# Every name is written escaped, which equals the plain identifier when the
# name is one, and also covers names that are keywords of SystemVerilog.
def hierarchy_name(name):
    plain = name[1:] if name.startswith("\\") else name
    if not PRINTABLE.match(plain):
        fail(f"instance name {name!r} can't be written as an identifier")
    return plain, "\\" + plain + " "


def string_literal(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


# ------------------------------------------------------------------------------
# Include file
# ------------------------------------------------------------------------------

def write_include(path, netlist, gates):
    names = []
    references = []
    seen = set()
    for name, cell in gates:
        plain, escaped = hierarchy_name(name)
        if plain in seen:
            fail(f"instance {plain} appears twice")
        seen.add(plain)
        names.append(plain)
        references.append(escaped)

    rule = "// " + "-" * 78
    lines = [
        rule,
        f"// {os.path.basename(path)}   Clock gate latches of {os.path.basename(netlist)}",
        rule,
        "",
        f"localparam int GATE_LATCHES = {len(names)};",
        "",
        "string gate_latch_name [GATE_LATCHES] = '{",
    ]
    lines += [f"  {string_literal(name)}," for name in names]
    lines[-1] = lines[-1].rstrip(",")
    lines += [
        "};",
        "",
        "task automatic check_gate_latches(int cycle);",
    ]
    lines += [f"  if ($isunknown(dut.{reference}.{LATCH_WIRE})) latch_unknown({index}, cycle);"
              for index, reference in enumerate(references)]
    lines += ["endtask", ""]

    temporary = path + ".part"
    with open(temporary, "w") as include:
        include.write("\n".join(lines))
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Write the clock gate latch list of a netlist.")
    parser.add_argument("--top", default="tge", help="module that the testbench names dut")
    parser.add_argument("netlist")
    parser.add_argument("include")
    arguments = parser.parse_args()

    gates = read_gates(arguments.netlist, arguments.top)
    if not gates:
        fail(f"no clock gate in {arguments.netlist}")
    write_include(arguments.include, arguments.netlist, gates)

    cells = {}
    for name, cell in gates:
        cells[cell] = cells.get(cell, 0) + 1
    summary = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
    print(f"gate_latches: {len(gates)} gates ({summary}) written to {arguments.include}")


if __name__ == "__main__":
    main()
