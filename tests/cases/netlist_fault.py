#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# netlist_fault.py   Faulty netlist copies for the scan and reset checks
# ------------------------------------------------------------------------------

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "YN", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
GATE_CELL = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"(?<![\w$\\])module\s")
OPEN_WIRE = "gate_open_enable"
PIN = re.compile(r"\.(\w+)\(\s*([^(){}\s]+)\s*\)")


def verilog_name(database_name):
    plain = database_name.replace("\\", "")
    return "\\" + plain if re.search(r"[^\w]", plain) else plain


def read_statements(path):
    with open(path) as netlist:
        return netlist.read().split(";")


def instances(statements):
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement + ";")
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            yield index, match.group(1), match.group(2), dict(PIN.findall(match.group(3)))


def find_instance(statements, name):
    for index, cell, instance, pins in instances(statements):
        if instance == name:
            return index, cell, pins
    sys.exit(f"netlist_fault: no instance {name}")


def rewire(statement, pin, net):
    changed, count = re.subn(r"(\.%s\()\s*[^(){}\s]+\s*(\))" % pin, r"\g<1>%s\g<2>" % net, statement)
    if count != 1:
        sys.exit(f"netlist_fault: pin {pin} not found once")
    return changed


# ------------------------------------------------------------------------------
# Scan chain cut
# ------------------------------------------------------------------------------

def scan_tie(arguments, statements):
    middle = None
    with open(arguments.chains) as table:
        for line in table:
            fields = line.split()
            if fields and not fields[0].startswith("#") and int(fields[0]) == arguments.chain:
                middle = fields[5]
    if middle is None:
        sys.exit(f"netlist_fault: chain {arguments.chain} not in {arguments.chains}")

    name = verilog_name(middle)
    index, cell, pins = find_instance(statements, name)
    statements[index] = rewire(statements[index], "SI", "1'b0")
    print(f"netlist_fault: chain {arguments.chain} cut at {name} ({cell}), SI tied to 0")


# ------------------------------------------------------------------------------
# Reset removed from a register behind a port
# ------------------------------------------------------------------------------

def input_cone(statements, port, depth):
    driver = {}
    for index, cell, instance, pins in instances(statements):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (index, cell, instance, pins)
    flops = {}
    nets = [port]
    seen = set()
    for _ in range(depth):
        following = []
        for net in nets:
            if net in seen or net not in driver:
                continue
            seen.add(net)
            index, cell, instance, pins = driver[net]
            if cell.startswith("SDF"):
                flops[instance] = (index, cell, pins)
                continue
            following += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        nets = following
    return flops


def reset_hold(arguments, statements):
    flops = input_cone(statements, arguments.port, arguments.depth)
    plain = arguments.register.replace("\\", "")
    names = [name for name in flops if name.lstrip("\\") == plain or name.lstrip("\\").startswith(plain + "$")]
    if len(names) != 1:
        sys.exit(f"netlist_fault: {len(names)} flops named {plain} behind {arguments.port}, of {len(flops)}")
    name = names[0]
    index, cell, pins = flops[name]

    # D on the flop's own QN: the register toggles in every cycle, so an
    # unknown start value never clears.
    statements[index] = rewire(statements[index], "D", pins["QN"])
    print(f"netlist_fault: {name} ({cell}) behind {arguments.port} has D on its own QN ({pins['QN']})")


# ------------------------------------------------------------------------------
# Clock gate enable left open
# ------------------------------------------------------------------------------

def gate_open(arguments, statements):
    plain = arguments.gate.replace("\\", "")
    found = [(index, cell, instance, pins) for index, cell, instance, pins in instances(statements)
             if instance.lstrip("\\") == plain]
    if len(found) != 1:
        sys.exit(f"netlist_fault: {len(found)} instances named {plain}")
    index, cell, instance, pins = found[0]
    if not GATE_CELL.match(cell) or "ENA" not in pins:
        sys.exit(f"netlist_fault: {instance} ({cell}) is not a clock gate")
    if any(re.search(r"\b%s\b" % OPEN_WIRE, statement) for statement in statements):
        sys.exit(f"netlist_fault: the netlist already has a net {OPEN_WIRE}")

    # The new wire is declared just below the header of the gate's module.
    header = max((number for number in range(index) if MODULE.search(statements[number])), default=None)
    if header is None:
        sys.exit(f"netlist_fault: no module header above {instance}")
    statements[index] = rewire(statements[index], "ENA", OPEN_WIRE)
    statements.insert(header + 1, f"\n  wire {OPEN_WIRE}")
    print(f"netlist_fault: {instance} ({cell}) has ENA on the undriven wire {OPEN_WIRE}, not on {pins['ENA']}")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    tie = commands.add_parser("scan-tie", help="tie the SI pin of a chain's middle flop to 0")
    tie.add_argument("--chains", required=True, help="chain table of the netlist")
    tie.add_argument("--chain", type=int, required=True)

    hold = commands.add_parser("reset-hold", help="turn a register behind a port into a toggle")
    hold.add_argument("--port", required=True)
    hold.add_argument("--register", required=True, help="register name, with or without its cell suffix")
    hold.add_argument("--depth", type=int, default=16, help="cell levels searched back from the port")

    opened = commands.add_parser("gate-open", help="leave one clock gate's ENA on an undriven wire")
    opened.add_argument("--gate", required=True, help="gate instance name, with or without its escape")

    for command in (tie, hold, opened):
        command.add_argument("netlist")
        command.add_argument("output")

    arguments = parser.parse_args()
    statements = read_statements(arguments.netlist)
    if arguments.command == "scan-tie":
        scan_tie(arguments, statements)
    elif arguments.command == "reset-hold":
        reset_hold(arguments, statements)
    else:
        gate_open(arguments, statements)
    with open(arguments.output, "w") as output:
        output.write(";".join(statements))


if __name__ == "__main__":
    main()
