#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_estimate.py   Workload power of release 2.0 from release 1.1
# ------------------------------------------------------------------------------
import argparse
import collections
import csv
import json
import math
import re
import sys
import textwrap

from gate_activity import FLOP_CELL, GATE_CELL, INFERRED_GATE, clock_gates, read_netlist, unit_of

# Clock tree cells of e1 by instance name
LEAF_BUFFER = "clkbuf"
DELAY_BUFFER = "clock_delay"
TRUNK_BUFFER = "clock_"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
FRACTION_TOLERANCE = 0.005
FIGURE_TOLERANCE = 0.005

GROUPS = [
    ("Lane accumulators", "u_accum"),
    ("Lane interpolators", "u_interp"),
    ("Lane detectors", "u_detector"),
    ("Solver", "u_solver"),
    ("Register unit", "u_regs"),
    ("Output resampler", "u_outres"),
    ("Input", "u_input"),
    ("Sequencer", "u_seq"),
]


def fail(message):
    sys.exit("power_estimate: " + message)


def mw(watts):
    return watts * 1e3


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_activity(path):
    """Toggle rate (per s) of every pin and port, as the sign-off set it."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"no activity in {path}")
    return rates


def read_instances(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                     float(row["leakage_w"]), float(row["total_w"]))
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_liberty(paths):
    """Nominal voltage and the capacitance of every pin of every cell."""
    voltage = None
    capacitance = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.strip()
                match = re.match(r"nom_voltage\s*:\s*([\d.]+)", words)
                if match:
                    voltage = float(match.group(1))
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", words)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", words)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"capacitance\s*:\s*([\d.]+)", words)
                if match and cell and pin and (cell, pin) not in capacitance:
                    capacitance[(cell, pin)] = float(match.group(1)) * 1e-15
    if voltage is None or not capacitance:
        fail("no voltage or pin capacitance in the Liberty files")
    return voltage, capacitance


def read_gate_table(path):
    with open(path) as handle:
        rows = {row["gate"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        fail(f"no gates in {path}")
    return rows


# ------------------------------------------------------------------------------
# Least squares through the origin
# ------------------------------------------------------------------------------

def fit(samples):
    """Coefficients, root mean square residual and R2 of y = sum(c_i x_i)."""
    size = len(samples[0][0])
    if len(samples) <= size:
        fail("too few samples for a fit")
    normal = [[sum(x[i] * x[j] for x, _ in samples) for j in range(size)] for i in range(size)]
    right = [sum(x[i] * y for x, y in samples) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(normal[row][column]))
        normal[column], normal[pivot] = normal[pivot], normal[column]
        right[column], right[pivot] = right[pivot], right[column]
        if abs(normal[column][column]) < 1e-300:
            fail("singular fit")
        for row in range(size):
            if row != column:
                factor = normal[row][column] / normal[column][column]
                normal[row] = [a - factor * b for a, b in zip(normal[row], normal[column])]
                right[row] -= factor * right[column]
    coefficients = [right[i] / normal[i][i] for i in range(size)]
    residuals = [y - sum(c * v for c, v in zip(coefficients, x)) for x, y in samples]
    mean = sum(y for _, y in samples) / len(samples)
    spread = sum((y - mean) ** 2 for _, y in samples)
    rms = math.sqrt(sum(r * r for r in residuals) / len(samples))
    return coefficients, rms, 1 - sum(r * r for r in residuals) / spread if spread else 1.0


# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Workload power of release 2.0 from the sign-off of e1")
    parser.add_argument("--report", required=True, help="report.json of the e1 sign-off")
    parser.add_argument("--instances", required=True, help="instance power of the e1 sign-off")
    parser.add_argument("--activity", required=True, help="activity of the e1 sign-off")
    parser.add_argument("--e1-netlist", required=True, help="final netlist of e1")
    parser.add_argument("--netlist", required=True, help="gated netlist of the activity run")
    parser.add_argument("--gates", required=True, help="gate activity table of that netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="sequential Liberty files at TT")
    parser.add_argument("--tree-buffers", required=True, type=int, help="leaf buffers added to e1's tree")
    parser.add_argument("--delay-buffers", required=True, type=int, help="delay buffers of the gated tree")
    parser.add_argument("--output", required=True, help="reStructuredText table")
    args = parser.parse_args()

    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw"):
        if key not in figures:
            fail(f"{args.report} has no {key}")
    rates = read_activity(args.activity)
    instances = read_instances(args.instances)
    voltage, capacitance = read_liberty(args.liberty)
    e1_cells, e1_pins = read_netlist(args.e1_netlist)

    def rate(pin):
        if pin not in rates:
            fail(f"no activity for {pin}")
        return rates[pin]

    def power(name):
        if name not in instances:
            fail(f"no power for {name}")
        return instances[name]

    def pin_capacitance(cell, pin):
        if (cell, pin) not in capacitance:
            fail(f"no capacitance of {cell} {pin} in the Liberty files")
        return capacitance[(cell, pin)]

    clock_rate = rate("clk")
    clock_hz = clock_rate / 2

    # Sign-off figures from the instance rows
    flops = {name: row for name, row in instances.items() if FLOP_CELL.match(row[0])}
    tree = {kind: {name: row for name, row in instances.items() if name.startswith(kind)}
            for kind in (LEAF_BUFFER, DELAY_BUFFER)}
    trunk = {name: row for name, row in instances.items()
             if name.startswith(TRUNK_BUFFER) and not name.startswith(DELAY_BUFFER)}
    unit_gates = {name: row for name, row in instances.items() if GATE_CELL.match(row[0])}
    sequential = mw(sum(row[4] for row in flops.values()))
    clock = mw(sum(row[4] for group in (tree[LEAF_BUFFER], tree[DELAY_BUFFER], trunk, unit_gates)
                   for row in group.values()))
    for label, value, key in (("sequential", sequential, "sequential_power_mw"), ("clock", clock, "clock_power_mw")):
        if abs(value - figures[key]) > FIGURE_TOLERANCE * figures[key]:
            fail(f"{label} power of the instances {value:.2f} mW differs from the report's {figures[key]:.2f} mW")

    # ------------------------------------------------------------------------------
    # Register internal power: clock part and data part
    # ------------------------------------------------------------------------------

    received = {name: rate(name + ".CLK") / clock_rate for name in flops}
    samples = collections.defaultdict(list)
    for name, row in flops.items():
        samples[row[0]].append(([received[name], rate(name + ".QN") / clock_rate], row[1]))
    clock_term = {}
    flop_fits = []
    for cell, rows in sorted(samples.items(), key=lambda item: -len(item[1])):
        (clock_part, data_part), rms, r2 = fit(rows)
        clock_term[cell] = clock_part
        flop_fits.append((cell, len(rows), clock_part, data_part, rms, r2))

    # The D pin is fitted apart on the largest cell only, since its toggles
    # follow the output's so closely that small groups give no answer.
    largest = flop_fits[0][0]
    d_rows = [([received[name], rate(name + ".QN") / clock_rate, rate(name + ".D") / clock_rate], row[1])
              for name, row in flops.items() if row[0] == largest]
    (_, _, d_term), d_rms, _ = fit(d_rows)

    # ------------------------------------------------------------------------------
    # Leaf wiring: each leaf net's switching shared by its sinks
    # ------------------------------------------------------------------------------

    sinks = collections.defaultdict(list)
    drivers = {}
    for name, connections in e1_pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append(name)
    leaf_share = {}
    for name in tree[LEAF_BUFFER]:
        if name not in e1_pins:
            fail(f"leaf buffer {name} is not in {args.e1_netlist}")
        loads = sinks[e1_pins[name]["Y"]]
        if loads and all(load in flops for load in loads) and rate(name + ".Y") > 0:
            fraction = rate(name + ".Y") / clock_rate
            for load in loads:
                leaf_share[load] = power(name)[2] / len(loads) / fraction
    leaf_switching = sum(power(name)[2] for name in tree[LEAF_BUFFER])
    leaf_flop_switching = sum(leaf_share[name] * received[name] for name in leaf_share)
    pin_full = {name: pin_capacitance(flops[name][0], "CLK") * voltage ** 2 * clock_hz for name in leaf_share}
    wire_per_sink = sum(leaf_share[name] - pin_full[name] for name in leaf_share) / len(leaf_share)

    # ------------------------------------------------------------------------------
    # Clock gate internal power from the unit gate copies
    # ------------------------------------------------------------------------------

    gate_rows = [([rate(name + ".CLK") / clock_rate, rate(name + ".GCLK") / clock_rate], row[1])
                 for name, row in unit_gates.items()]
    (gate_clock_term, gate_open_term), gate_rms, gate_r2 = fit(gate_rows)
    gate_reference_cell = collections.Counter(row[0] for row in unit_gates.values()).most_common(1)[0][0]

    # ------------------------------------------------------------------------------
    # Gated registers
    # ------------------------------------------------------------------------------

    table = read_gate_table(args.gates)
    cells, pins = read_netlist(args.netlist)
    gates = clock_gates(cells, pins)
    if set(gates) != set(table):
        fail(f"{len(set(gates) ^ set(table))} gates differ between {args.netlist} and {args.gates}")
    for name, gate in gates.items():
        if int(table[name]["flops"]) != len(gate["flops"]) or table[name]["parent_gate"] != gate["parent"]:
            fail(f"{name} has other registers or another parent in {args.gates}")

    def open_fraction(gate):
        return 1.0 if gate == "-" else float(table[gate]["open_fraction"])

    inferred = sorted(name for name in gates if name.startswith(INFERRED_GATE))
    groups = {suffix: collections.defaultdict(float) for _, suffix in GROUPS}
    matched = mismatched = 0
    unknown_names = []
    for gate in inferred:
        parent_open = open_fraction(gates[gate]["parent"])
        gate_open = open_fraction(gate)
        suffix = group_of(gates[gate]["unit"])
        group = groups[suffix]
        group["gates"] += 1
        pin_power = (pin_capacitance(cells[gate], "CLK") * voltage ** 2 * clock_hz + wire_per_sink) * parent_open
        group["gate_cost"] += gate_clock_term * parent_open + gate_open_term * gate_open + pin_power
        for flop in gates[gate]["flops"]:
            if flop not in flops or flop not in leaf_share:
                unknown_names.append(flop)
                continue
            matched += 1
            if abs(received[flop] - parent_open) > FRACTION_TOLERANCE:
                mismatched += 1
            member = groups[group_of(unit_of(flop))]
            member["bits"] += 1
            member["open"] += gate_open
            member["parent"] += parent_open
            member["saving"] += (clock_term[flops[flop][0]] + leaf_share[flop]) * (parent_open - gate_open)
    if unknown_names:
        fail(f"{len(unknown_names)} gated registers have no e1 row or leaf net, first {unknown_names[0]}")

    # ------------------------------------------------------------------------------
    # Enable multiplexers
    # ------------------------------------------------------------------------------

    # A multiplexer is the cell that reads a gated register's own output and
    # drives its D, directly or through one inverter or buffer. Its power
    # goes, and the register's D then toggles as the multiplexer's fastest
    # other input does.
    def reads(name, output):
        for net in (net for pin, net in e1_pins[name].items() if pin not in OUTPUT_PINS):
            source = drivers.get(net)
            if net == output or (source and e1_cells[source].startswith("INV") and e1_pins[source].get("A") == output):
                yield net

    multiplexer_power = 0.0
    d_increase = 0.0
    multiplexers = 0
    for gate in inferred:
        for flop in gates[gate]["flops"]:
            output = e1_pins[flop]["QN"]
            chain = [drivers.get(e1_pins[flop]["D"])]
            if chain[0] and re.match(r"(INV|BUF)", e1_cells[chain[0]]):
                chain.append(drivers.get(e1_pins[chain[0]]["A"]))
            multiplexer = chain[-1]
            if multiplexer is None or multiplexer in flops:
                continue
            feedback = set(reads(multiplexer, output))
            inputs = [pin for pin, net in e1_pins[multiplexer].items() if pin not in OUTPUT_PINS and net not in feedback]
            if not feedback or not inputs:
                continue
            multiplexers += 1
            multiplexer_power += sum(power(name)[4] for name in chain)
            fastest = max(rate(f"{multiplexer}.{pin}") for pin in inputs)
            d_increase += d_term * max(0.0, fastest - rate(flop + ".D")) / clock_rate

    # ------------------------------------------------------------------------------
    # Tree
    # ------------------------------------------------------------------------------

    full_rate_buffers = [row[4] for name, row in tree[LEAF_BUFFER].items()
                         if abs(rate(name + ".Y") / clock_rate - 1.0) < FRACTION_TOLERANCE]
    delay_rows = [row[4] for row in tree[DELAY_BUFFER].values()]
    if not full_rate_buffers or not delay_rows:
        fail("no leaf or delay buffer rows in the e1 instance power")
    leaf_buffer_power = sum(full_rate_buffers) / len(full_rate_buffers)
    delay_buffer_power = sum(delay_rows) / len(delay_rows)
    tree_cost = args.tree_buffers * leaf_buffer_power
    delay_cost = (args.delay_buffers - len(delay_rows)) * delay_buffer_power

    # ------------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------------

    saving = sum(group["saving"] for group in groups.values()) + multiplexer_power
    gate_cost = sum(group["gate_cost"] for group in groups.values())
    cost = gate_cost + d_increase + tree_cost + delay_cost
    expected = figures["power_mw"] - mw(saving) + mw(cost)

    header = ["Group", "Bits", "Gates", "Open", "Parent open", "Saving", "Cost"]
    rows = []
    for label, suffix in GROUPS:
        group = groups[suffix]
        bits = int(group["bits"])
        rows.append([label, f"{bits:,}", f"{int(group['gates'])}",
                     f"{group['open'] / bits:.3f}" if bits else "-",
                     f"{group['parent'] / bits:.3f}" if bits else "-",
                     f"{mw(group['saving']):.2f} mW", f"{mw(group['gate_cost']):.2f} mW"])
    bits = sum(int(group["bits"]) for group in groups.values())
    rows.append(["All gated registers", f"{bits:,}", f"{len(inferred)}",
                 f"{sum(group['open'] for group in groups.values()) / bits:.3f}",
                 f"{sum(group['parent'] for group in groups.values()) / bits:.3f}",
                 f"{mw(saving - multiplexer_power):.2f} mW", f"{mw(gate_cost):.2f} mW"])
    rows.append([f"Enable multiplexers ({multiplexers:,})", "", "", "", "", f"{mw(multiplexer_power):.2f} mW",
                 f"{mw(d_increase):.2f} mW"])
    rows.append([f"Leaf buffers added ({args.tree_buffers})", "", "", "", "", "", f"{mw(tree_cost):.2f} mW"])
    rows.append([f"Delay buffers ({args.delay_buffers} against {len(delay_rows)})", "", "", "", "", "",
                 f"{mw(delay_cost):.2f} mW"])
    rows.append(["Total", "", "", "", "", f"{mw(saving):.2f} mW", f"{mw(cost):.2f} mW"])
    rows.append(["Release 1.1 (e1)", "", "", "", "", "", f"{figures['power_mw']:.2f} mW"])
    rows.append(["Release 2.0, expected", "", "", "", "", "", f"{expected:.2f} mW"])

    fit_lines = [f"{cell} ({count:,} registers): clock {clock_part * 1e6:.3f} uW, output {data_part * 1e6:.3f} uW, "
                 f"residual {rms * 1e6:.3f} uW rms, R2 {r2:.3f}"
                 for cell, count, clock_part, data_part, rms, r2 in flop_fits]
    full_share = sum(leaf_share.values()) / len(leaf_share)
    notes = [
        (f"The internal power of every register of e1 is fitted, cell by cell, as a clock term proportional "
         f"to the fraction of main clock edges at its clock pin plus an output term proportional to its "
         f"output's toggles per clock edge. The terms at the full rate of {clock_hz / 1e9:.3f} GHz are:",
         fit_lines),
        (f"The leaf buffers' switching of {mw(leaf_switching):.2f} mW includes {mw(leaf_flop_switching):.2f} mW "
         f"on nets that drive registers alone. Each such net's power is shared equally by its registers, "
         f"{full_share * 1e6:.3f} uW a register at the full rate, of which {wire_per_sink * 1e6:.3f} uW is wire. "
         f"The nets between buffers and to the macros keep toggling and save nothing.", []),
        (f"A register behind gate g saves its clock term and leaf share times the parent's open fraction "
         f"less that of g. Open and parent open are means over a group's registers. The names of all {matched:,} gated registers were found in e1, and {mismatched} of them "
         f"see a clock fraction there that differs from their parent gate's open fraction by more than "
         f"{FRACTION_TOLERANCE}.", []),
        (f"A gate costs {gate_clock_term * 1e6:.3f} uW on its clock pin at the parent's rate and "
         f"{gate_open_term * 1e6:.3f} uW on its output at its own rate (both at the full rate), fitted on the "
         f"{len(unit_gates)} unit gate copies of e1 ({gate_reference_cell}, residual {gate_rms * 1e6:.3f} uW rms, "
         f"R2 {gate_r2:.3f}), and the leaf share of its clock pin at the parent's rate. Larger gate sizes are "
         f"taken at the same internal power.", []),
        (f"An enable multiplexer is the cell that reads a gated register's own output and drives its D, "
         f"directly or through one inverter or buffer. {multiplexers:,} were found, and their power is saved. "
         f"The register's D then toggles as the multiplexer's fastest other input, at "
         f"{d_term / clock_rate * 1e15:.3f} fJ a transition, fitted on {largest} beside the clock and "
         f"output terms (residual {d_rms * 1e6:.3f} uW rms). That term is uncertain, because the D pin of an "
         f"ungated register toggles with its output. Multiplexers merged into other logic are not counted.", []),
        (f"A leaf buffer costs {leaf_buffer_power * 1e6:.2f} uW, the mean of e1's leaf buffers at the full "
         f"rate, and a delay buffer {delay_buffer_power * 1e6:.2f} uW, the mean of e1's {len(delay_rows)}. "
         f"The delay buffers of e1 are part of its {figures['power_mw']:.2f} mW, so only the difference "
         f"counts. A leaf buffer that the gated tree no longer needs is a negative count.", []),
    ]

    write_table(args.output, header, rows, notes)
    print_table(header, rows, notes)


def group_of(unit):
    for _, suffix in GROUPS:
        if unit.endswith(suffix):
            return suffix
    fail(f"register unit {unit} is in no group")


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def layout(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_table(path, header, rows, notes):
    lines = [".. Generated by make gated-power-estimate with flow/gated/power_estimate.py", "",
             ".. table:: Expected workload power of release 2.0, typical corner", ""]
    lines += ["   " + line for line in layout(header, rows)]
    lines += ["", "Notes:", ""]
    for number, (text, items) in enumerate(notes, 1):
        lines += textwrap.wrap(text, 78, initial_indent=f"{number}. ", subsequent_indent="   ")
        if items:
            lines.append("")
            for item in items:
                lines += textwrap.wrap(item, 78, initial_indent="   - ", subsequent_indent="     ")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def print_table(header, rows, notes):
    print("\n".join(layout(header, rows)))
    for number, (text, items) in enumerate(notes, 1):
        print()
        print("\n".join(textwrap.wrap(text, 100, initial_indent=f"{number}. ", subsequent_indent="   ")))
        for item in items:
            print("   - " + item)


if __name__ == "__main__":
    main()
