#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_activity.py   Open fraction of every clock gate on the workload
# ------------------------------------------------------------------------------
"""usage: gate_activity.py [--unknown-max N] NETLIST LOG TABLE

Reads the clock gates of NETLIST, their parents and registers, and the counts
that the counting gate models printed into the workload run's LOG, and writes
one row a gate to TABLE (tab separated). A gate may have up to N edges with
an unknown latch (default 0), which a run from an all-unknown start has
before its reset acts.
"""

import collections
import re
import sys

GATE_CELL = re.compile(r"^ICGx\w*_ASAP7_75t_(L|SL|R)$")
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(L|SL|R)$")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
CLOCK_PORT = "clk"
INFERRED_GATE = "clockgate"
DUT_PREFIX = "tge_tb.dut."
MODEL_SUFFIX = ".counter"
COLUMNS = ["gate", "cell", "clock_edges", "open_edges", "open_fraction", "clk_pin_edges",
           "unknown_edges", "flops", "parent_gate", "unit"]


def fail(message):
    sys.exit("gate_activity: " + message)


def net_key(text):
    text = text.strip()
    return re.sub(r"\s+", "", text[1:] if text.startswith("\\") else text)


def statements(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            lines.append(line)
            if line.rstrip().endswith(";"):
                yield "".join(lines)
                lines = []


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    """Cell and pin nets of every instance, nets joined through plain assigns."""
    cells = {}
    pins = {}
    alias = {}
    for text in statements(path):
        match = ASSIGN.match(text)
        if match:
            left, right = (net_key(side) for side in match.groups())
            alias[left] = right
            continue
        match = INSTANCE.match(text)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        name = net_key(name)
        cells[name] = cell
        pins[name] = {pin: net_key(net) for pin, net in CONNECTION.findall(body)}

    def root(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    if alias:
        for connections in pins.values():
            for pin, net in connections.items():
                connections[pin] = root(net)
    return cells, pins


def unit_of(register):
    parts = register.split(".")
    if parts[0].startswith("lane[") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0] if len(parts) > 1 else "top"


def clock_gates(cells, pins):
    """Every gate's cell, parent gate, root clock net and registers behind it.

    Buffers of a clock tree are walked through in both directions, so a
    netlist after layout gives the same parents and registers as the
    synthesized one.
    """
    sinks = collections.defaultdict(list)
    drivers = {}
    for name, cell in cells.items():
        connections = pins[name]
        if FLOP_CELL.match(cell) and "CLK" in connections:
            sinks[connections["CLK"]].append(("flop", name))
        elif GATE_CELL.match(cell):
            sinks[connections["CLK"]].append(("gate", name))
            drivers[connections["GCLK"]] = ("gate", name)
        elif BUFFER_CELL.match(cell) and "A" in connections and "Y" in connections:
            sinks[connections["A"]].append(("buffer", name))
            drivers[connections["Y"]] = ("buffer", name)

    def behind(net):
        flops, gates = [], []
        stack, seen = [net], {net}
        while stack:
            for kind, name in sinks.get(stack.pop(), []):
                if kind == "flop":
                    flops.append(name)
                elif kind == "gate":
                    gates.append(name)
                elif pins[name]["Y"] not in seen:
                    seen.add(pins[name]["Y"])
                    stack.append(pins[name]["Y"])
        return flops, gates

    def source(net):
        while net in drivers and drivers[net][0] == "buffer":
            net = pins[drivers[net][1]]["A"]
        return (drivers[net][1], net) if net in drivers else ("-", net)

    gates = {}
    for name, cell in cells.items():
        if not GATE_CELL.match(cell):
            continue
        for pin in ("CLK", "GCLK"):
            if pin not in pins[name]:
                fail(f"{name} ({cell}) has no {pin} connection")
        flops, children = behind(pins[name]["GCLK"])
        parent, root = source(pins[name]["CLK"])
        gates[name] = {"cell": cell, "flops": flops, "children": children, "parent": parent, "root": root}

    # Unit of the registers behind, nested gates included
    def all_flops(gate):
        found = list(gates[gate]["flops"])
        for child in gates[gate]["children"]:
            found.extend(all_flops(child))
        return found

    for gate in gates.values():
        units = collections.Counter(unit_of(flop) for flop in gate["flops"])
        for child in gate["children"]:
            units.update(unit_of(flop) for flop in all_flops(child))
        gate["unit"] = units.most_common(1)[0][0] if units else "-"
    return gates


# ------------------------------------------------------------------------------
# Workload log
# ------------------------------------------------------------------------------

def read_log(path):
    passed = False
    clock_edges = None
    counts = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["BENCH", "FAIL"]:
                fail(f"the workload run failed: {line.strip()}")
            if words[:2] == ["BENCH", "PASS"]:
                passed = True
            elif words[0] == "CLOCK_COUNT":
                clock_edges = int(words[1])
            elif words[0] == "GATE_COUNT":
                path_name = words[1].replace("\\", "")
                if not (path_name.startswith(DUT_PREFIX) and path_name.endswith(MODEL_SUFFIX)):
                    fail(f"unexpected gate path {words[1]}")
                gate = path_name[len(DUT_PREFIX):-len(MODEL_SUFFIX)]
                if gate in counts:
                    fail(f"{gate} is counted twice")
                counts[gate] = [int(word) for word in words[2:5]]
    if not passed:
        fail(f"no BENCH PASS in {path}")
    if not clock_edges:
        fail(f"no main clock count in {path}")
    return clock_edges, counts


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    arguments = sys.argv[1:]
    unknown_max = 0
    if arguments[:1] == ["--unknown-max"] and len(arguments) > 1 and arguments[1].isdigit():
        unknown_max = int(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 3:
        sys.exit(__doc__)
    netlist, log, table = arguments

    cells, pins = read_netlist(netlist)
    gates = clock_gates(cells, pins)
    if not gates:
        fail(f"no clock gate in {netlist}")
    clock_edges, counts = read_log(log)

    missing = sorted(set(gates) - set(counts), key=natural)
    if missing:
        fail(f"{len(missing)} gates have no count, first {missing[0]} ({gates[missing[0]]['cell']})")
    foreign = sorted(set(counts) - set(gates), key=natural)
    if foreign:
        fail(f"{len(foreign)} counted gates are not in the netlist, first {foreign[0]}")
    unknown = [gate for gate in counts if counts[gate][2] > unknown_max]
    if unknown:
        fail(f"{len(unknown)} gates had an unknown latch on more than {unknown_max} counted edges, "
             f"first {unknown[0]}")

    # A gate's clock edges are its parent's open edges, or the main clock's.
    for name, gate in gates.items():
        if gate["parent"] == "-" and gate["root"] != CLOCK_PORT:
            fail(f"{name} is clocked from {gate['root']}, not from {CLOCK_PORT}")
        expected = clock_edges if gate["parent"] == "-" else counts[gate["parent"]][1]
        if counts[name][0] != expected:
            fail(f"{name} saw {counts[name][0]} clock edges where its source gave {expected}")

    rows = []
    for name in sorted(gates, key=lambda gate: (not gate.startswith(INFERRED_GATE), natural(gate))):
        gate = gates[name]
        pin_edges, open_edges, unknown_edges = counts[name]
        rows.append([name, gate["cell"], clock_edges, open_edges, f"{open_edges / clock_edges:.6f}",
                     pin_edges, unknown_edges, len(gate["flops"]), gate["parent"], gate["unit"]])
    with open(table, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")

    inferred = [row for row in rows if row[0].startswith(INFERRED_GATE)]
    flops = sum(row[7] for row in inferred)
    opened = sum(row[7] * row[3] for row in inferred) / clock_edges
    print(f"gate_activity: {len(rows)} gates ({len(inferred)} inferred, {flops} registers directly behind them), "
          f"{clock_edges} clock edges, register-weighted open fraction of the inferred gates "
          f"{opened / flops if flops else 0:.4f}")


if __name__ == "__main__":
    main()
