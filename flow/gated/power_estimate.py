#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_estimate.py   Workload power of release 2.0 from release 1.1
# ------------------------------------------------------------------------------
import argparse
import collections
import csv
import gzip
import json
import math
import re
import sys
import textwrap

from gate_activity import FLOP_CELL, GATE_CELL, INFERRED_GATE, clock_gates, read_netlist, unit_of

# Clock tree cells by instance name
LEAF_BUFFER = "clkbuf"
DELAY_BUFFER = "clock_delay"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
FRACTION_TOLERANCE = 0.005
FIGURE_TOLERANCE = 0.005
KINDS = ["registers", "gates", "buffers", "mixed"]
KIND_LABELS = {"registers": "registers", "gates": "gates only", "buffers": "buffers only", "mixed": "mixed loads"}
GATE_SAMPLE_LOADS = 4
PARTS = [("Clock network", "clock_power_mw"), ("Registers", "sequential_power_mw"),
         ("Logic", "combinational_power_mw"), ("Macros", "macro_power_mw")]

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


def read_figures(path):
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    for key in ["power_mw"] + [key for _, key in PARTS]:
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def read_liberty(paths):
    """Nominal voltage and the capacitance of every pin of every cell."""
    voltage = None
    capacitance = {}
    for path in paths:
        cell = pin = None
        unit = 1e-15
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.strip()
                match = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", words)
                if match:
                    unit = float(match.group(1)) * {"ff": 1e-15, "pf": 1e-12}[match.group(2).lower()]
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
                    capacitance[(cell, pin)] = float(match.group(1)) * unit
    if voltage is None or not capacitance:
        fail("no voltage or pin capacitance in the Liberty files")
    return voltage, capacitance


def read_gate_table(path):
    with open(path) as handle:
        rows = {row["gate"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        fail(f"no gates in {path}")
    return rows


def read_tree(path):
    columns = {"instance", "cell", "kind", "loads", "received", "output", "half_perimeter_um", "load_pins"}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or not columns <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(columns - set(reader.fieldnames or []))}")
        rows = list(reader)
    if not rows:
        fail(f"no clock cells in {path}")
    for row in rows:
        if row["kind"] not in KINDS:
            fail(f"{row['instance']} in {path} is of unknown kind {row['kind']}")
        row["loads"] = int(row["loads"])
        for key in ("received", "output", "half_perimeter_um"):
            row[key] = float(row[key])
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
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files at TT for pin capacitance")
    parser.add_argument("--tree", required=True, help="clock cell table of the trial tree")
    parser.add_argument("--e1-tree", required=True, help="clock cell table of e1's final database")
    parser.add_argument("--measured-report", help="report.json of a 2.0 layout's power check")
    parser.add_argument("--measured-instances", help="instance power of that check")
    parser.add_argument("--output", required=True, help="reStructuredText table")
    args = parser.parse_args()
    if bool(args.measured_report) != bool(args.measured_instances):
        fail("--measured-report and --measured-instances go together")

    figures = read_figures(args.report)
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
    sequential = mw(sum(row[4] for row in flops.values()))
    if abs(sequential - figures["sequential_power_mw"]) > FIGURE_TOLERANCE * figures["sequential_power_mw"]:
        fail(f"register power of the instances {sequential:.2f} mW differs from the report's "
             f"{figures['sequential_power_mw']:.2f} mW")
    parts_sum = sum(figures[key] for _, key in PARTS)
    if abs(parts_sum - figures["power_mw"]) > FIGURE_TOLERANCE * figures["power_mw"]:
        fail(f"the parts of {args.report} sum to {parts_sum:.2f} mW, not {figures['power_mw']:.2f} mW")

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
    # Clock tree cells of e1 and of the trial tree
    # ------------------------------------------------------------------------------

    e1_tree = read_tree(args.e1_tree)
    trial_tree = read_tree(args.tree)

    def role(row):
        if row["instance"].startswith(DELAY_BUFFER):
            return "delay"
        return "gate" if GATE_CELL.match(row["cell"]) else "buffer"

    def load_capacitance(row):
        total = 0.0
        for item in filter(None, row["load_pins"].split(",")):
            pin_name, count = item.rsplit(":", 1)
            cell, pin = pin_name.split("/")
            total += pin_capacitance(cell, pin) * int(count)
        return total

    for row in e1_tree + trial_tree:
        row["capacitance"] = load_capacitance(row)

    # Each row's fractions came from the gate table. The sign-off's own
    # activity must agree with them on e1.
    disagreeing = [row["instance"] for row in e1_tree
                   if abs(rate(row["instance"] + (".CLK" if role(row) == "gate" else ".A")) / clock_rate
                          - row["received"]) > FRACTION_TOLERANCE]
    if disagreeing:
        fail(f"{len(disagreeing)} clock cells of e1 see another clock fraction in the activity, "
             f"first {disagreeing[0]}")
    for row in e1_tree:
        power(row["instance"])

    # ------------------------------------------------------------------------------
    # Prices of the clock cells from e1's instance power
    # ------------------------------------------------------------------------------

    # A buffer's internal power scales with the clock edges it receives and
    # hardly with its load, so it is priced by cell.
    per_cell = collections.defaultdict(list)
    for row in e1_tree:
        if role(row) == "buffer" and row["received"] > 0:
            cell, internal, _, leakage, _ = power(row["instance"])
            per_cell[row["cell"]].append((internal / row["received"], leakage))
    buffer_internal = {cell: sum(i for i, _ in values) / len(values) for cell, values in per_cell.items()}
    buffer_leakage = {cell: sum(l for _, l in values) / len(values) for cell, values in per_cell.items()}
    internal_spread = max(abs(internal / row["received"] / buffer_internal[row["cell"]] - 1)
                          for row in e1_tree if role(row) == "buffer" and row["received"] > 0
                          for internal in [power(row["instance"])[1]])

    # An output net's switching is fitted per kind of load as pin capacitance
    # and half perimeter at the output's clock fraction. The tree builder's
    # buffers of e1 are the samples. e1 has no buffer that drives gates
    # alone, so that kind takes e1's buffers of one to four loads.
    leaf_rows = [row for row in e1_tree if role(row) == "buffer" and row["instance"].startswith(LEAF_BUFFER)
                 and row["output"] > 0]
    kind_samples = {
        "registers": [row for row in leaf_rows if row["kind"] == "registers"],
        "buffers": [row for row in leaf_rows if row["kind"] == "buffers"],
        "gates": [row for row in leaf_rows if 1 <= row["loads"] <= GATE_SAMPLE_LOADS],
        "mixed": leaf_rows,
    }
    switching_fits = {}
    for kind, rows in kind_samples.items():
        points = [([row["capacitance"], row["half_perimeter_um"]], power(row["instance"])[2] / row["output"])
                  for row in rows]
        coefficients, rms, r2 = fit(points)
        switching_fits[kind] = (coefficients, rms, r2, len(rows))

    gate_rows = [row for row in e1_tree if role(row) == "gate"]
    gate_points = [([row["received"], row["output"]], power(row["instance"])[1]) for row in gate_rows]
    (gate_clock_term, gate_open_term), gate_rms, gate_r2 = fit(gate_points)
    gate_reference_cell = collections.Counter(row["cell"] for row in gate_rows).most_common(1)[0][0]

    def price(row):
        """Internal and leakage, and switching, of one clock cell."""
        (pin_term, wire_term), _, _, _ = switching_fits[row["kind"]]
        switching = row["output"] * (pin_term * row["capacitance"] + wire_term * row["half_perimeter_um"])
        if role(row) == "gate":
            return gate_clock_term * row["received"] + gate_open_term * row["output"], switching
        if row["cell"] not in buffer_internal:
            fail(f"{row['instance']} is a {row['cell']}, which e1's tree lacks")
        return buffer_internal[row["cell"]] * row["received"] + buffer_leakage[row["cell"]], switching

    def tree_sum(rows):
        return sum(sum(price(row)) for row in rows)

    def kind_rows(tree, kind):
        return [row for row in tree if role(row) == "buffer" and row["kind"] == kind]

    e1_delay = [row for row in e1_tree if role(row) == "delay"]
    trial_delay = [row for row in trial_tree if role(row) == "delay"]
    if not e1_delay:
        fail(f"no delay buffer in {args.e1_tree}")
    delay_buffer_power = sum(power(row["instance"])[4] for row in e1_delay) / len(e1_delay)
    delay_cost = (len(trial_delay) - len(e1_delay)) * delay_buffer_power

    e1_modelled = tree_sum(row for row in e1_tree if role(row) != "delay")
    e1_measured = sum(power(row["instance"])[4] for row in e1_tree if role(row) != "delay")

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
    trial_gates = {row["instance"]: row for row in trial_tree
                   if role(row) == "gate" and row["instance"].startswith(INFERRED_GATE)}
    if set(trial_gates) != set(inferred):
        fail(f"{len(set(trial_gates) ^ set(inferred))} inferred gates differ between {args.tree} and {args.netlist}")
    trial_cells = collections.Counter(row["cell"] for row in trial_gates.values())

    groups = {suffix: collections.defaultdict(float) for _, suffix in GROUPS}
    members = {suffix: [] for _, suffix in GROUPS}
    gate_members = {suffix: [] for _, suffix in GROUPS}
    matched = mismatched = 0
    unknown_names = []
    for gate in inferred:
        parent_open = open_fraction(gates[gate]["parent"])
        gate_open = open_fraction(gate)
        suffix = group_of(gates[gate]["unit"])
        group = groups[suffix]
        group["gates"] += 1
        group["gate_cost"] += sum(price(trial_gates[gate]))
        gate_members[suffix].append(gate)
        for flop in gates[gate]["flops"]:
            if flop not in flops:
                unknown_names.append(flop)
                continue
            matched += 1
            if abs(received[flop] - parent_open) > FRACTION_TOLERANCE:
                mismatched += 1
            member = groups[group_of(unit_of(flop))]
            members[group_of(unit_of(flop))].append(flop)
            member["bits"] += 1
            member["open"] += gate_open
            member["parent"] += parent_open
            member["saving"] += clock_term[flops[flop][0]] * (parent_open - gate_open)
    if unknown_names:
        fail(f"{len(unknown_names)} gated registers have no e1 row, first {unknown_names[0]}")

    # ------------------------------------------------------------------------------
    # Enable multiplexers
    # ------------------------------------------------------------------------------

    # A multiplexer is the cell that reads a gated register's own output and
    # drives its D, directly or through one inverter or buffer. Its power
    # goes, and the register's D then toggles as the multiplexer's fastest
    # other input does.
    sinks = collections.defaultdict(list)
    drivers = {}
    for name, connections in e1_pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append(name)

    def reads(name, output):
        for net in (net for pin, net in e1_pins[name].items() if pin not in OUTPUT_PINS):
            source = drivers.get(net)
            if net == output or (source and e1_cells[source].startswith("INV") and e1_pins[source].get("A") == output):
                yield net

    multiplexer_power = 0.0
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
            increase = d_term * max(0.0, fastest - rate(flop + ".D")) / clock_rate
            groups[group_of(unit_of(flop))]["d_increase"] += increase

    # ------------------------------------------------------------------------------
    # Sums by part
    # ------------------------------------------------------------------------------

    saving = sum(group["saving"] for group in groups.values())
    d_increase = sum(group["d_increase"] for group in groups.values())
    gate_cost = sum(group["gate_cost"] for group in groups.values())
    kind_cost = {kind: tree_sum(kind_rows(trial_tree, kind)) - tree_sum(kind_rows(e1_tree, kind)) for kind in KINDS}
    unit_trial = [row for row in trial_tree if role(row) == "gate" and row["instance"] not in trial_gates]
    unit_cost = tree_sum(unit_trial) - tree_sum(gate_rows)
    clock_change = gate_cost + sum(kind_cost.values()) + unit_cost + delay_cost
    change = {
        "clock_power_mw": mw(clock_change),
        "sequential_power_mw": mw(d_increase - saving),
        "combinational_power_mw": -mw(multiplexer_power),
        "macro_power_mw": 0.0,
    }
    expected = figures["power_mw"] + sum(change.values())

    # ------------------------------------------------------------------------------
    # Layout measured against the estimate
    # ------------------------------------------------------------------------------

    measured = None
    if args.measured_report:
        measured_figures = read_figures(args.measured_report)
        measured_rows = read_instances(args.measured_instances)

        def measured_sum(names):
            names = list(names)
            if not all(name in measured_rows for name in names):
                return None
            return sum(measured_rows[name][4] for name in names)

        def e1_sum(names):
            return sum(power(name)[4] for name in names)

        ungated = [name for name in flops if name not in {flop for names in members.values() for flop in names}]
        measured = {
            "figures": measured_figures,
            "groups": {suffix: (subtract(e1_sum(members[suffix]), measured_sum(members[suffix])),
                                measured_sum(gate_members[suffix])) for _, suffix in GROUPS},
            "kinds": {kind: subtract(measured_sum(row["instance"] for row in kind_rows(trial_tree, kind)),
                                     e1_sum(row["instance"] for row in kind_rows(e1_tree, kind))) for kind in KINDS},
            "unit": subtract(measured_sum(row["instance"] for row in unit_trial),
                             e1_sum(row["instance"] for row in gate_rows)),
            "delay": subtract(measured_sum(row["instance"] for row in trial_delay),
                              e1_sum(row["instance"] for row in e1_delay)),
            "ungated": (len(ungated), subtract(measured_sum(ungated), e1_sum(ungated))),
        }

    # ------------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------------

    def figure(watts, sign=False):
        return "-" if watts is None else (f"{mw(watts):+.2f} mW" if sign else f"{mw(watts):.2f} mW")

    group_header = ["Group", "Bits", "Gates", "Open", "Parent open", "Saving", "Gate cost"]
    if measured:
        group_header += ["Measured saving", "Measured gates"]
    group_rows = []
    for label, suffix in GROUPS:
        group = groups[suffix]
        bits = int(group["bits"])
        row = [label, f"{bits:,}", f"{int(group['gates'])}",
               f"{group['open'] / bits:.3f}" if bits else "-",
               f"{group['parent'] / bits:.3f}" if bits else "-",
               figure(group["saving"] - group["d_increase"]), figure(group["gate_cost"])]
        if measured:
            register_saving, gate_power = measured["groups"][suffix]
            row += [figure(register_saving), figure(gate_power)]
        group_rows.append(row)
    bits = sum(int(group["bits"]) for group in groups.values())
    row = ["All gated registers", f"{bits:,}", f"{len(inferred):,}",
           f"{sum(group['open'] for group in groups.values()) / bits:.3f}",
           f"{sum(group['parent'] for group in groups.values()) / bits:.3f}",
           figure(saving - d_increase), figure(gate_cost)]
    if measured:
        total_saving = [measured["groups"][suffix][0] for _, suffix in GROUPS]
        total_gates = [measured["groups"][suffix][1] for _, suffix in GROUPS]
        row += [figure(None if None in total_saving else sum(total_saving)),
                figure(None if None in total_gates else sum(total_gates))]
    group_rows.append(row)

    tree_header = ["Clock cells", "Trial", "e1", "Change"]
    if measured:
        tree_header.append("Measured change")
    tree_rows = []
    for kind in KINDS:
        row = [f"Buffers driving {KIND_LABELS[kind]}", f"{len(kind_rows(trial_tree, kind)):,}",
               f"{len(kind_rows(e1_tree, kind)):,}", figure(kind_cost[kind], True)]
        if measured:
            row.append(figure(measured["kinds"][kind], True))
        tree_rows.append(row)
    row = ["Unit gate copies", f"{len(unit_trial)}", f"{len(gate_rows)}", figure(unit_cost, True)]
    if measured:
        row.append(figure(measured["unit"], True))
    tree_rows.append(row)
    row = ["Delay buffers", f"{len(trial_delay)}", f"{len(e1_delay)}", figure(delay_cost, True)]
    if measured:
        row.append(figure(measured["delay"], True))
    tree_rows.append(row)
    row = ["Inferred gates", f"{len(trial_gates):,}", "0", figure(gate_cost, True)]
    if measured:
        gate_powers = [measured["groups"][suffix][1] for _, suffix in GROUPS]
        row.append(figure(None if None in gate_powers else sum(gate_powers), True))
    tree_rows.append(row)

    part_header = ["Part", "Release 1.1 (e1)", "Change", "Release 2.0, expected"]
    if measured:
        part_header.append("Measured")
    part_rows = []
    for label, key in PARTS:
        row = [label, f"{figures[key]:.2f} mW", f"{change[key]:+.2f} mW", f"{figures[key] + change[key]:.2f} mW"]
        if measured:
            row.append(f"{measured['figures'][key]:.2f} mW")
        part_rows.append(row)
    row = ["Total", f"{figures['power_mw']:.2f} mW", f"{expected - figures['power_mw']:+.2f} mW", f"{expected:.2f} mW"]
    if measured:
        row.append(f"{measured['figures']['power_mw']:.2f} mW")
    part_rows.append(row)

    # ------------------------------------------------------------------------------
    # Notes
    # ------------------------------------------------------------------------------

    fit_lines = [f"{cell} ({count:,} registers): clock {clock_part * 1e6:.3f} uW, output {data_part * 1e6:.3f} uW, "
                 f"residual {rms * 1e6:.3f} uW rms, R2 {r2:.3f}"
                 for cell, count, clock_part, data_part, rms, r2 in flop_fits]
    switching_lines = []
    for kind in KINDS:
        (pin_term, wire_term), rms, r2, count = switching_fits[kind]
        source = {"registers": f"e1's {count:,} buffers that drive registers",
                  "buffers": f"e1's {count:,} buffers that drive buffers",
                  "gates": f"e1's {count:,} buffers with at most {GATE_SAMPLE_LOADS} loads of any kind",
                  "mixed": f"all {count:,} of e1's buffers"}[kind]
        switching_lines.append(f"{KIND_LABELS[kind].capitalize()}: {pin_term * 1e-9:.3f} uW a fF of pins and "
                               f"{wire_term * 1e6:.3f} uW a um of half perimeter, from {source} "
                               f"(residual {rms * 1e6:.3f} uW rms, R2 {r2:.3f})")
    internal_lines = [f"{cell}: {buffer_internal[cell] * 1e6:.3f} uW ({len(per_cell[cell]):,} in e1)"
                      for cell in sorted(buffer_internal, key=lambda cell: -len(per_cell[cell]))]
    gate_cells = ", ".join(f"{count:,} {cell}" for cell, count in trial_cells.most_common())
    notes = [
        (f"The internal power of every register of e1 is fitted, cell by cell, as a clock term proportional "
         f"to the fraction of main clock edges at its clock pin plus an output term proportional to its "
         f"output's toggles per clock edge. The terms at the full rate of {clock_hz / 1e9:.3f} GHz are:",
         fit_lines),
        (f"A register behind gate g saves its clock term times the parent's open fraction less that of g. Open "
         f"and parent open are means over a group's registers. The names of all {matched:,} gated registers were "
         f"found in e1, and {mismatched} of them see a clock fraction there that differs from their parent "
         f"gate's open fraction by more than {FRACTION_TOLERANCE}. The saving is net of the D pins' increase "
         f"(note 6). A register that stays clocked keeps its power: the deeper tree in front of it changes "
         f"nothing that the estimate counts.", []),
        (f"Every buffer and gate of the main clock in e1's final database and in the trial tree is listed by "
         f"what its output drives, with the fraction of clock edges at its input and output. A buffer's "
         f"internal power at the full rate is priced by cell from e1's tree, whose buffers of one cell differ "
         f"from their mean by {internal_spread * 100:.1f}% at most, whatever they drive:", internal_lines),
        (f"An output net's switching at the full rate is fitted per kind of load as a pin term and a wire term. "
         f"The pin capacitance is the Liberty sum of the net's load pins, and the wire term is taken on the "
         f"half perimeter of the placed pins, so the trial tree needs no routing. The samples are the tree "
         f"builder's buffers of e1, which has none that drive gates alone:", switching_lines),
        (f"A gate costs {gate_clock_term * 1e6:.3f} uW at its clock fraction and {gate_open_term * 1e6:.3f} uW "
         f"at its open fraction (both at the full rate), fitted on the {len(gate_rows)} unit gate copies of e1 "
         f"({gate_reference_cell}, residual {gate_rms * 1e6:.3f} uW rms, R2 {gate_r2:.3f}), and its output net "
         f"as above. The trial tree's inferred gates are {gate_cells}, and each is priced as "
         f"{gate_reference_cell}. Its clock pin is part of the load of the buffer that drives it.", []),
        (f"An enable multiplexer is the cell that reads a gated register's own output and drives its D, "
         f"directly or through one inverter or buffer. {multiplexers:,} were found, and their power is saved. "
         f"The register's D then toggles as the multiplexer's fastest other input, at "
         f"{d_term / clock_rate * 1e15:.3f} fJ a transition, fitted on {largest} beside the clock and "
         f"output terms (residual {d_rms * 1e6:.3f} uW rms). That term is uncertain, because the D pin of an "
         f"ungated register toggles with its output. Multiplexers merged into other logic are not counted.", []),
        (f"The change of each kind is the trial tree's priced cells less e1's priced cells, so that the fit's "
         f"own error cancels where the two trees agree. Priced so, e1's tree without its delay buffers comes to "
         f"{mw(e1_modelled):.2f} mW against {mw(e1_measured):.2f} mW in its sign-off. A delay buffer costs "
         f"{delay_buffer_power * 1e6:.2f} uW, the mean of e1's {len(e1_delay)}, and only the difference in "
         f"their count is charged.", []),
    ]
    if measured:
        count, change_ungated = measured["ungated"]
        notes.append(
            (f"The measured columns compare the 2.0 layout's power check with e1's, instance by instance: the "
             f"power that a group's gated registers lost, the power of its inferred gates, and the change of each "
             f"kind of clock cell where the trial tree's names are those of the layout. The {count:,} registers "
             f"that are not gated changed by {figure(change_ungated, True)} in all.", []))

    write_table(args.output, [
        ("Expected saving and gate cost by group of gated registers", group_header, group_rows),
        ("Clock cells of the trial tree against e1", tree_header, tree_rows),
        ("Expected workload power of release 2.0 by part, typical corner", part_header, part_rows),
    ], notes)
    for title, header, rows in [("Groups", group_header, group_rows), ("Clock cells", tree_header, tree_rows),
                                ("Parts", part_header, part_rows)]:
        print(title)
        print("\n".join(layout(header, rows)))
    for number, (text, items) in enumerate(notes, 1):
        print()
        print("\n".join(textwrap.wrap(text, 100, initial_indent=f"{number}. ", subsequent_indent="   ")))
        for item in items:
            print("   - " + item)


def subtract(value, reference):
    return None if value is None or reference is None else value - reference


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


def write_table(path, tables, notes):
    lines = [".. Generated by make gated-power-estimate with flow/gated/power_estimate.py", ""]
    for title, header, rows in tables:
        lines += [f".. table:: {title}", ""]
        lines += ["   " + line for line in layout(header, rows)]
        lines.append("")
    lines += ["Notes:", ""]
    for number, (text, items) in enumerate(notes, 1):
        lines += textwrap.wrap(text, 78, initial_indent=f"{number}. ", subsequent_indent="   ")
        if items:
            lines.append("")
            for item in items:
                lines += textwrap.wrap(item, 78, initial_indent="   - ", subsequent_indent="     ")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
