#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# netlist_fault.py   Faulty netlist copies for the scan and reset checks
# ------------------------------------------------------------------------------

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "YN", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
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

    for command in (tie, hold):
        command.add_argument("netlist")
        command.add_argument("output")

    arguments = parser.parse_args()
    statements = read_statements(arguments.netlist)
    if arguments.command == "scan-tie":
        scan_tie(arguments, statements)
    else:
        reset_hold(arguments, statements)
    with open(arguments.output, "w") as output:
        output.write(";".join(statements))


if __name__ == "__main__":
    main()
