#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# later_enables.py   Clocked registers that rarely change, by unit
# ------------------------------------------------------------------------------
import argparse
import collections
import re
import sys
import textwrap

from gate_activity import BUFFER_CELL, FLOP_CELL, GATE_CELL, INFERRED_GATE, clock_gates, read_netlist, unit_of
from power_estimate import fit, layout, read_activity, read_instances

CLOCK_PORT = "clk"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def fail(message):
    sys.exit("later_enables: " + message)


def unit_label(unit):
    return re.sub(r"^lane\[\d+\]\.", "lane[*].", unit)


def main():
    parser = argparse.ArgumentParser(description="Registers that stay clocked in release 2.0 and rarely change")
    parser.add_argument("--activity", required=True, help="activity of the e1 sign-off")
    parser.add_argument("--netlist", required=True, help="gated netlist")
    parser.add_argument("--except-list", required=True, help="registers that the gating rules leave ungated")
    parser.add_argument("--measured-instances", required=True, help="instance power of the 2.0 layout")
    parser.add_argument("--measured-activity", required=True, help="activity of that power check")
    parser.add_argument("--threshold", type=float, default=0.05, help="output changes per clock edge")
    parser.add_argument("--output", required=True, help="reStructuredText table")
    args = parser.parse_args()

    rates = read_activity(args.activity)
    measured_rates = read_activity(args.measured_activity)
    measured = read_instances(args.measured_instances)
    cells, pins = read_netlist(args.netlist)
    with open(args.except_list) as handle:
        excepted_prefixes = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not excepted_prefixes:
        fail(f"no names in {args.except_list}")

    def rate(table, pin):
        if pin not in table:
            fail(f"no activity for {pin}")
        return table[pin]

    clock_rate = rate(rates, CLOCK_PORT)

    # ------------------------------------------------------------------------------
    # Registers that stay clocked
    # ------------------------------------------------------------------------------

    drivers = {}
    for name, cell in cells.items():
        if GATE_CELL.match(cell):
            drivers[pins[name].get("GCLK")] = (name, "CLK")
        elif BUFFER_CELL.match(cell):
            drivers[pins[name].get("Y")] = (name, "A")

    def clock_root(net):
        for _ in range(64):
            if net not in drivers:
                return net
            name, pin = drivers[net]
            net = pins[name][pin]
        fail(f"clock path through {net} does not end")

    gates = clock_gates(cells, pins)
    gated = {flop for name, gate in gates.items() if name.startswith(INFERRED_GATE) for flop in gate["flops"]}
    flops = sorted(name for name, cell in cells.items() if FLOP_CELL.match(cell))
    clocked = [flop for flop in flops if flop not in gated and clock_root(pins[flop]["CLK"]) == CLOCK_PORT]
    other_clock = sum(1 for flop in flops if flop not in gated) - len(clocked)

    # An enable multiplexer reads the register's own output and drives its
    # D, directly or through one buffer or inverter.
    net_drivers = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                net_drivers[net] = name

    def has_enable(flop):
        output = pins[flop].get("QN")
        source = net_drivers.get(pins[flop].get("D"))
        if source and re.match(r"(INV|BUF)", cells[source]):
            source = net_drivers.get(pins[source].get("A"))
        if source is None or FLOP_CELL.match(cells[source]):
            return False
        for pin, net in pins[source].items():
            if pin in OUTPUT_PINS:
                continue
            inverter = net_drivers.get(net)
            if net == output or (inverter and cells[inverter].startswith("INV") and pins[inverter].get("A") == output):
                return True
        return False

    # ------------------------------------------------------------------------------
    # Clock term of the layout's registers
    # ------------------------------------------------------------------------------

    samples = collections.defaultdict(list)
    for name, row in measured.items():
        if FLOP_CELL.match(row[0]):
            samples[row[0]].append(([rate(measured_rates, name + ".CLK") / clock_rate,
                                     rate(measured_rates, name + ".QN") / clock_rate], row[1]))
    clock_term = {cell: fit(rows)[0][0] for cell, rows in samples.items()}

    # ------------------------------------------------------------------------------
    # Registers whose output rarely changes
    # ------------------------------------------------------------------------------

    units = collections.defaultdict(lambda: collections.defaultdict(float))
    excepted = collections.defaultdict(float)
    for flop in clocked:
        if flop not in measured:
            fail(f"{flop} is not in the layout's instance power")
        clock_edges = rate(rates, flop + ".CLK") / 2
        if clock_edges == 0:
            fail(f"{flop} sees no clock edge on the workload")
        changes = rate(rates, flop + ".QN") / clock_edges
        received = rate(measured_rates, flop + ".CLK") / clock_rate
        unit = units[unit_label(unit_of(flop))]
        unit["clocked"] += 1
        if changes >= args.threshold:
            continue
        power = clock_term[measured[flop][0]] * received
        if any(flop == prefix or flop.startswith(prefix + ".") or flop.startswith(prefix + "[")
               or flop.startswith(prefix + "$") for prefix in excepted_prefixes):
            excepted["registers"] += 1
            excepted["power"] += power
            continue
        unit["rare"] += 1
        unit["enabled"] += has_enable(flop)
        unit["received"] += received
        unit["changes"] += changes
        unit["power"] += power

    # ------------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------------

    percent = f"{args.threshold * 100:g}%"
    header = ["Unit", "Clocked", f"Below {percent}", "With enable", "Clock fraction", "Changes", "Clock power"]
    rows = []
    for label in sorted(units, key=lambda label: -units[label]["power"]):
        unit = units[label]
        rare = int(unit["rare"])
        if not rare:
            continue
        rows.append([label, f"{int(unit['clocked']):,}", f"{rare:,}", f"{int(unit['enabled']):,}",
                     f"{unit['received'] / rare:.3f}", f"{unit['changes'] / rare:.4f}", f"{unit['power'] * 1e3:.2f} mW"])
    clocked_count = sum(int(unit["clocked"]) for unit in units.values())
    rare = sum(int(unit["rare"]) for unit in units.values())
    rows.append(["All units", f"{clocked_count:,}", f"{rare:,}",
                 f"{sum(int(unit['enabled']) for unit in units.values()):,}",
                 f"{sum(unit['received'] for unit in units.values()) / rare:.3f}" if rare else "-",
                 f"{sum(unit['changes'] for unit in units.values()) / rare:.4f}" if rare else "-",
                 f"{sum(unit['power'] for unit in units.values()) * 1e3:.2f} mW"])

    text = [
        (f"Release 2.0 keeps {clocked_count:,} registers of the main clock clocked on every edge of their "
         f"unit gate, or of {CLOCK_PORT} where they have none. Of these, {rare:,} change their output on fewer "
         f"than {percent} of the clock edges they receive on the sign-off workload, and each of them would need "
         f"a load enable in the RTL, or a gate of its own, to save more. The table lists them by unit, with the lane "
         f"units summed over the lanes. The column Below {percent} counts them, and With enable counts "
         f"those among them that already load under an enable multiplexer but were left ungated (a group under "
         f"eight registers, or an enable without the slack for a gate). Clock fraction and changes are their means, as a fraction of main clock edges "
         f"at the clock pin and output changes per received edge, from the activity of release 1.1. Clock "
         f"power is their clock term in the 2.0 layout's instance power at the received rate, fitted per cell "
         f"on all its registers, without the share of the leaf nets that drive them."),
        (f"Left out are {int(excepted['registers']):,} registers below {percent} that the gating rules keep "
         f"ungated (synchronizers and the reset pipeline, {excepted['power'] * 1e3:.2f} mW), and "
         f"{other_clock} registers of other clocks."),
    ]
    lines = [".. Generated by make gated-later-enables with flow/gated/later_enables.py", ""]
    for paragraph in text[:1]:
        lines += textwrap.wrap(paragraph, 78) + [""]
    lines += [f".. table:: Clocked registers of release 2.0 that change on fewer than {percent} of their edges", ""]
    lines += ["   " + line for line in layout(header, rows)]
    lines.append("")
    for paragraph in text[1:]:
        lines += textwrap.wrap(paragraph, 78) + [""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(layout(header, rows)))
    for paragraph in text:
        print()
        print(textwrap.fill(paragraph, 100))


if __name__ == "__main__":
    main()
