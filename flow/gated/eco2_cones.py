#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco2_cones.py   Changed register cones of ECO 2
# ------------------------------------------------------------------------------
"""Writes the cones that the ECO copies into the routed database.

usage: eco2_cones.py START_NETLIST ECO_NETLIST TCL_OUT

Registers that only the ECO netlist has are the new registers. Every register
whose combinational fan-in reaches one of them has a changed next-state
function, and its whole fan-in cone, back to register outputs, ports and
macro outputs, is copied. The script stops if a register of the frozen
netlist is missing, or if a cone leaf names an instance that the frozen
netlist lacks, since the database could not resolve it.
"""

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    """Database name of a netlist identifier.

    The escape and trailing space go, and brackets that are part of a name
    get the backslash that the database and DEF give them, so that no reader
    takes them for a bus bit.
    """
    name = name[1:] if name.startswith("\\") else name
    return name.replace("[", "\\[").replace("]", "\\]")


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG")) or master.startswith("fake")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        instances[plain(name)] = (master, dict(CONNECTION.findall(body)))
    ports = set()
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports.add(name.strip())
    return instances, ports


def drivers_and_loads(instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    frozen, _ = read_netlist(sys.argv[1])
    eco, eco_ports = read_netlist(sys.argv[2])
    drivers, loads = drivers_and_loads(eco)

    frozen_registers = {n for n, (m, _) in frozen.items() if is_register(m)}
    eco_registers = {n for n, (m, _) in eco.items() if is_register(m)}
    missing = sorted(frozen_registers - eco_registers)
    if missing:
        sys.exit(f"eco2_cones: registers of the frozen netlist are missing: {missing[:10]}")
    new_registers = sorted(eco_registers - frozen_registers)

    # Register inputs whose fan-in reaches a new register
    endpoints = set()
    visited = set()
    stack = [net for r in new_registers for p, net in eco[r][1].items() if p in OUTPUT_PINS]
    while stack:
        net = stack.pop()
        for name, pin in loads.get(net, []):
            if is_register(eco[name][0]):
                endpoints.add((name, pin))
            elif name not in visited:
                visited.add(name)
                stack.extend(n for p, n in eco[name][1].items() if p in OUTPUT_PINS)
    for register in new_registers:
        for pin, net in eco[register][1].items():
            if pin not in OUTPUT_PINS and pin != "CLK":
                endpoints.add((register, pin))

    # Fan-in cones of those inputs
    cone = set()
    leaves = {}
    stack = [eco[name][1][pin] for name, pin in endpoints]
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver is None:
            if net not in eco_ports:
                sys.exit(f"eco2_cones: net {net} has no driver and is no port")
            leaves[net] = ("port", net)
            continue
        name, pin = driver
        if is_register(eco[name][0]):
            if name not in frozen and name not in new_registers:
                sys.exit(f"eco2_cones: leaf {name} is not in the frozen netlist")
            leaves[net] = ("pin", f"{tcl_word(name)} {pin}")
            continue
        if name in cone:
            continue
        cone.add(name)
        stack.extend(n for p, n in eco[name][1].items() if p not in OUTPUT_PINS)

    # New names: gates and nets of the cone, and the new registers' outputs
    def gate_name(name):
        return "eco2_cell" + name.strip("_").replace("_", "")

    net_names = {}
    for name in sorted(cone) + new_registers:
        for pin, net in eco[name][1].items():
            if pin in OUTPUT_PINS:
                net_names[net] = "eco2_net" + net.strip("_").replace("_", "") if net.startswith("_") \
                    else "eco2_" + re.sub(r"\W", "_", plain(net))

    def net_reference(net):
        if net in net_names:
            return f"new {net_names[net]}"
        kind, value = leaves[net]
        return f"{kind} {value}"

    lines = ["# Generated by flow/gated/eco2_cones.py from the netlists of release 2.0 and ECO 2; do not edit"]
    lines.append(f"# {len(new_registers)} new registers, {len(endpoints)} changed register inputs, "
                 f"{len(cone)} cone cells, {len(leaves)} leaves")
    lines.append("set eco2_registers {")
    for name in new_registers:
        lines.append(f"    {{{tcl_word(name)} {eco[name][0]}}}")
    lines.append("}")
    lines.append("set eco2_cells {")
    for name in sorted(cone):
        lines.append(f"    {{{gate_name(name)} {eco[name][0]}}}")
    lines.append("}")
    lines.append("set eco2_nets {")
    for net in sorted(net_names.values()):
        lines.append(f"    {net}")
    lines.append("}")
    lines.append("# instance pin net-kind net")
    lines.append("set eco2_connections {")
    for name in sorted(cone):
        for pin, net in sorted(eco[name][1].items()):
            lines.append(f"    {{{gate_name(name)} {pin} {net_reference(net)}}}")
    for name in new_registers:
        for pin, net in sorted(eco[name][1].items()):
            if pin == "CLK":
                continue
            lines.append(f"    {{{tcl_word(name)} {pin} {net_reference(net)}}}")
    lines.append("}")
    lines.append("# changed inputs of frozen registers")
    lines.append("set eco2_endpoints {")
    for name, pin in sorted(endpoints):
        if name in new_registers:
            continue
        lines.append(f"    {{{tcl_word(name)} {pin} {net_reference(eco[name][1][pin])}}}")
    lines.append("}")
    open(sys.argv[3], "w").write("\n".join(lines) + "\n")
    print(f"eco2_cones: {len(new_registers)} new registers, {len(endpoints)} changed register inputs, "
          f"{len(cone)} cone cells, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
