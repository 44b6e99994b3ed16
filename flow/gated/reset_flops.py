#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_flops.py   Netlist flops with a reset, for the power-up testbench
# ------------------------------------------------------------------------------
"""usage: reset_flops.py [--top MODULE] [--work DIR] [--report FILE] [--missing N]
                      NETLIST INCLUDE RTL...

Elaborates the RTL in Yosys, flattened, and finds every register bit whose
next value is a constant while both reset ports are held low, whatever the
state of every other register. Those are the flops with a reset. Flops that
only follow the reset ports (synchronizers and reset pipelines) are left out,
and so are flops that load from other state in reset or have no reset.

Each such bit is matched to the flop of NETLIST that bears its name. INCLUDE
gives power_up_x_tb the names (RESET_FLOPS, reset_flop_name, the register of
each flop) and check_reset_flops(), which calls the testbench's
reset_flop_unknown(flop) for every flop whose output is unknown.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

FLOP_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
FLOP_OUTPUTS = ("QN", "Q")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
ENDMODULE = re.compile(r"^\s*endmodule\b")
COMMENT = re.compile(r"(\\\S+)|/\*.*?\*/|//[^\n]*", re.S)
PRINTABLE = re.compile(r"^[\x21-\x7e]+$")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")

# Held port values of power-up: both resets low, functional mode
HELD_PORTS = {"rst_n": 0, "reg_rst_n": 0, "test_mode": 0, "scan_en": 0}

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
SOURCE_TYPES = {"$memrd_v2", "$memrd", "$dlatch"}
SILENT_TYPES = {"$memwr_v2", "$memwr", "$meminit", "$meminit_v2", "$check", "$print", "$assert", "$cover"}

X = None


def fail(message):
    sys.exit("reset_flops: " + message)


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

def elaborate(files, top, work):
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "reset_flops.ys")
    design = os.path.join(work, "reset_flops.json")
    log = os.path.join(work, "reset_flops_yosys.log")
    with open(script, "w") as commands:
        commands.write(f"read_slang --top {top} {' '.join(files)}\n")
        commands.write("proc\nflatten\nopt_clean\nopt_dff\nopt_clean\n")
        commands.write(f"write_json {design}\n")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], env=environment)
    if result.returncode != 0:
        fail(f"elaboration failed, see {log}")
    with open(design) as data:
        modules = json.load(data)["modules"]
    if top not in modules:
        fail(f"no module {top} after elaboration")
    return modules[top]


def number(value):
    if isinstance(value, int):
        return value
    return int(value, 2) if value and set(value) <= {"0", "1"} else 0


def constant_bits(value, width):
    if isinstance(value, int):
        return [(value >> index) & 1 for index in range(width)]
    bits = [{"0": 0, "1": 1}.get(bit, X) for bit in reversed(value)]
    return (bits + [0] * width)[:width]


# ------------------------------------------------------------------------------
# Three-valued evaluation
# ------------------------------------------------------------------------------

def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


def merge(candidates):
    result = list(candidates[0])
    for other in candidates[1:]:
        result = [a if a == b else X for a, b in zip(result, other)]
    return result


def to_int(bits, signed):
    value = sum(bit << index for index, bit in enumerate(bits))
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def from_int(value, width):
    return [(value >> index) & 1 for index in range(width)]


def known(bits):
    return all(bit is not X for bit in bits)


def reduce_or(bits):
    if any(bit == 1 for bit in bits):
        return 1
    return 0 if known(bits) else X


def reduce_and(bits):
    if any(bit == 0 for bit in bits):
        return 0
    return 1 if known(bits) else X


def bit_not(bit):
    return X if bit is X else 1 - bit


def bit_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def bit_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def bit_xor(a, b):
    return X if a is X or b is X else a ^ b


def select(choices, select_bits):
    """Word of choices[index] for a three-valued index, merged where unknown."""
    free = [index for index, bit in enumerate(select_bits) if bit is X]
    if len(free) > 8:
        return [X] * len(choices[0])
    base = sum(bit << index for index, bit in enumerate(select_bits) if bit == 1)
    candidates = []
    for pattern in range(1 << len(free)):
        index = base + sum(((pattern >> position) & 1) << bit for position, bit in enumerate(free))
        candidates.append(choices[index] if index < len(choices) else [X] * len(choices[0]))
    return merge(candidates)


# Unknown unless their inputs are known
ARITHMETIC_FREE = {"$shiftx", "$shl", "$sshl", "$shr", "$sshr", "$shift", "$demux", "$div", "$mod",
                   "$divfloor", "$modfloor", "$pow"}

ARITHMETIC = {
    "$add": lambda a, b: a + b,
    "$sub": lambda a, b: a - b,
    "$mul": lambda a, b: a * b,
    "$lt":  lambda a, b: int(a < b),
    "$le":  lambda a, b: int(a <= b),
    "$gt":  lambda a, b: int(a > b),
    "$ge":  lambda a, b: int(a >= b),
}


def evaluate_cell(kind, parameters, inputs, width):
    """Output bits of one combinational cell, or None for an unknown type."""
    a = inputs.get("A", [])
    b = inputs.get("B", [])
    a_signed = number(parameters.get("A_SIGNED", 0)) == 1
    b_signed = number(parameters.get("B_SIGNED", 0)) == 1

    if kind in ("$and", "$or", "$xor", "$xnor"):
        operation = {"$and": bit_and, "$or": bit_or, "$xor": bit_xor,
                     "$xnor": lambda p, q: bit_not(bit_xor(p, q))}[kind]
        a = extend(a, width, a_signed)
        b = extend(b, width, b_signed)
        return [operation(p, q) for p, q in zip(a, b)]
    if kind in ("$not", "$pos"):
        a = extend(a, width, a_signed)
        return [bit_not(bit) for bit in a] if kind == "$not" else a
    if kind == "$mux":
        selector = inputs["S"][0]
        if selector is X:
            return merge([a, b])
        return b if selector == 1 else a
    if kind == "$bwmux":
        return [q if s == 1 else p if s == 0 else (p if p == q else X)
                for p, q, s in zip(a, b, inputs["S"])]
    if kind == "$pmux":
        selectors = inputs["S"]
        words = [b[index * width:(index + 1) * width] for index in range(len(selectors))]
        ones = [index for index, bit in enumerate(selectors) if bit == 1]
        if len(ones) > 1:
            return [X] * width
        if len(ones) == 1 and known(selectors):
            return words[ones[0]]
        candidates = [words[index] for index, bit in enumerate(selectors) if bit != 0]
        if not ones:
            candidates.append(a)
        return merge(candidates)
    if kind == "$bmux":
        choices = [a[index * width:(index + 1) * width] for index in range(len(a) // width)]
        return select(choices, inputs["S"])
    if kind == "$shiftx" and known(b):
        offset = to_int(b, b_signed)
        return [a[offset + index] if 0 <= offset + index < len(a) else X for index in range(width)]
    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(a), len(b))
        pairs = list(zip(extend(a, size, a_signed), extend(b, size, b_signed)))
        if any(p is not X and q is not X and p != q for p, q in pairs):
            equal = 0
        elif all(p is not X and q is not X for p, q in pairs):
            equal = 1
        else:
            equal = X
        if kind in ("$ne", "$nex"):
            equal = bit_not(equal)
        return [equal] + [0] * (width - 1)
    if kind in ("$reduce_or", "$reduce_bool"):
        return [reduce_or(a)] + [0] * (width - 1)
    if kind == "$reduce_and":
        return [reduce_and(a)] + [0] * (width - 1)
    if kind in ("$reduce_xor", "$reduce_xnor"):
        value = 0 if known(a) else X
        if value is not X:
            value = sum(a) & 1
            if kind == "$reduce_xnor":
                value ^= 1
        return [value] + [0] * (width - 1)
    if kind == "$logic_not":
        return [bit_not(reduce_or(a))] + [0] * (width - 1)
    if kind == "$logic_and":
        return [bit_and(reduce_or(a), reduce_or(b))] + [0] * (width - 1)
    if kind == "$logic_or":
        return [bit_or(reduce_or(a), reduce_or(b))] + [0] * (width - 1)
    if kind in ARITHMETIC:
        if not (known(a) and known(b)):
            if kind in ("$lt", "$le", "$gt", "$ge"):
                return [X] + [0] * (width - 1)
            return [X] * width
        return from_int(ARITHMETIC[kind](to_int(a, a_signed), to_int(b, b_signed)), width)
    if kind == "$neg":
        return from_int(-to_int(a, a_signed), width) if known(a) else [X] * width
    if kind in ("$shl", "$sshl", "$shr", "$sshr") and known(b):
        amount = to_int(b, False)
        signed_fill = kind == "$sshr" and a_signed
        source = extend(a, max(width, len(a)), a_signed)
        if kind in ("$shl", "$sshl"):
            return [source[index - amount] if 0 <= index - amount < len(source) else 0 for index in range(width)]
        fill = source[-1] if signed_fill else 0
        return [source[index + amount] if index + amount < len(source) else fill for index in range(width)]
    if kind in ARITHMETIC_FREE:
        return [X] * width
    return None


# ------------------------------------------------------------------------------
# Flattened design
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = defaultdict(list)
        for name, wire in module["netnames"].items():
            if wire.get("hide_name", 0):
                continue
            size = len(wire["bits"])
            offset = wire.get("offset", 0)
            upto = wire.get("upto", 0)
            for position, bit in enumerate(wire["bits"]):
                if isinstance(bit, int):
                    index = offset + size - 1 - position if upto else offset + position
                    self.names[bit].append((name, index, size))

        self.flops = {}
        self.logic = {}
        self.driver = {}
        self.unknown_types = defaultdict(int)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in SILENT_TYPES:
                continue
            if kind in FLOP_TYPES:
                self.flops[name] = cell
                continue
            outputs = [port for port, direction in cell["port_directions"].items() if direction == "output"]
            for port in outputs:
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        self.driver[bit] = name
            if kind in SOURCE_TYPES:
                continue
            self.logic[name] = cell
        self.order = self.sort_logic()

    def sort_logic(self):
        waiting = {}
        users = defaultdict(list)
        for name, cell in self.logic.items():
            sources = set()
            for port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                for bit in cell["connections"][port]:
                    source = self.driver.get(bit) if isinstance(bit, int) else None
                    if source in self.logic and source != name:
                        sources.add(source)
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            fail(f"{len(self.logic) - len(order)} cells on combinational loops")
        return order

    def evaluate(self, held, state):
        """Net values for held ports and register state (bit: value)."""
        values = dict(state)
        for port, info in self.ports.items():
            if info["direction"] != "input":
                continue
            value = held.get(port, X)
            for bit in info["bits"]:
                if isinstance(bit, int):
                    values[bit] = value

        def read(bits):
            return [{"0": 0, "1": 1}.get(bit, X) if isinstance(bit, str) else values.get(bit, X) for bit in bits]

        for name in self.order:
            cell = self.logic[name]
            connections = cell["connections"]
            inputs = {port: read(connections[port])
                      for port, direction in cell["port_directions"].items() if direction == "input"}
            for port, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                bits = connections[port]
                result = evaluate_cell(cell["type"], cell["parameters"], inputs, len(bits))
                if result is None:
                    self.unknown_types[cell["type"]] += 1
                    result = [X] * len(bits)
                for bit, value in zip(bits, result):
                    if isinstance(bit, int):
                        values[bit] = value
        return values, read

    def next_state(self, held, state):
        """Next value of every register bit: (cell, position) -> value."""
        values, read = self.evaluate(held, state)
        result = {}
        for name, cell in self.flops.items():
            kind = cell["type"]
            parameters = cell["parameters"]
            connections = cell["connections"]
            data = read(connections["D"])
            current = read(connections["Q"])
            width = len(data)
            if "EN" in connections:
                enable = read(connections["EN"])[0]
                if enable is not X and number(parameters["EN_POLARITY"]) == 0:
                    enable = 1 - enable
            else:
                enable = 1
            if "SRST" in connections:
                clear = read(connections["SRST"])[0]
                if clear is not X and number(parameters["SRST_POLARITY"]) == 0:
                    clear = 1 - clear
                reset_value = constant_bits(parameters["SRST_VALUE"], width)
            else:
                clear = 0
                reset_value = [X] * width

            def choose(condition, when_true, when_false):
                if condition == 1:
                    return when_true
                if condition == 0:
                    return when_false
                return merge([when_true, when_false])

            loaded = choose(clear, reset_value, data)
            if kind == "$sdffce":
                following = choose(enable, loaded, current)
            else:
                following = choose(clear, reset_value, choose(enable, data, current))
            for position, value in enumerate(following):
                result[(name, position)] = value
        return result

    def q_bit(self, flop, position):
        return self.flops[flop]["connections"]["Q"][position]

    # ------------------------------------------------------------------------------
    # Reset pipelines
    # ------------------------------------------------------------------------------

    def pipelines(self, held):
        """Plain register bits that follow the held ports and each other only."""
        allowed = set()
        for port in held:
            if port in self.ports:
                allowed.update(bit for bit in self.ports[port]["bits"] if isinstance(bit, int))
        members = set()
        while True:
            pure = set(allowed)
            for flop, position in members:
                pure.add(self.q_bit(flop, position))
            for name in self.order:
                cell = self.logic[name]
                inputs = [bit for port, direction in cell["port_directions"].items() if direction == "input"
                          for bit in cell["connections"][port]]
                if all(isinstance(bit, str) or bit in pure for bit in inputs):
                    for port, direction in cell["port_directions"].items():
                        if direction == "output":
                            pure.update(bit for bit in cell["connections"][port] if isinstance(bit, int))
            grown = set(members)
            for name, cell in self.flops.items():
                if cell["type"] != "$dff":
                    continue
                for position, bit in enumerate(cell["connections"]["D"]):
                    if isinstance(bit, int) and bit in pure:
                        grown.add((name, position))
            if grown == members:
                return members
            members = grown


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def strip_comments(text):
    return COMMENT.sub(lambda match: match.group(1) or " ", text)


def read_flops(path, top):
    try:
        with open(path, errors="replace") as netlist:
            text = strip_comments(netlist.read())
    except OSError as error:
        fail(str(error))

    flops = []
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
        if not words or not FLOP_CELL.match(words[0]):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed {words[0]} instance: {' '.join(statement.split())[:120]}")
        cell, name, body = match.groups()
        pins = set(CONNECTION.findall(body))
        outputs = [pin for pin in FLOP_OUTPUTS if pin in pins]
        if not outputs:
            fail(f"{name} ({cell}) has no output connection")
        if module != top:
            fail(f"{name} ({cell}) is in module {module}, not in {top}")
        flops.append((name, cell, outputs[0]))

    if top not in modules:
        fail(f"no module {top} in {path}")
    return flops


def plain_name(name):
    plain = name[1:] if name.startswith("\\") else name
    if not PRINTABLE.match(plain):
        fail(f"instance name {name!r} can't be written as an identifier")
    return plain


# The netlist names a flop after its register bit, with the cell type of
# synthesis as a suffix (u_regs.toggle_count[0]$_DFFE_PP_).
def register_key(plain):
    return CELL_SUFFIX.sub("", plain)


def string_literal(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


# ------------------------------------------------------------------------------
# Include file
# ------------------------------------------------------------------------------

def write_include(path, netlist, judged):
    registers = []
    register_index = {}
    for _, _, register in judged:
        if register not in register_index:
            register_index[register] = len(registers)
            registers.append(register)

    rule = "// " + "-" * 78
    lines = [
        rule,
        f"// {os.path.basename(path)}   Flops with a reset in {os.path.basename(netlist)}",
        rule,
        "",
        f"localparam int RESET_FLOPS     = {len(judged)};",
        f"localparam int RESET_REGISTERS = {len(registers)};",
        "",
        "string reset_register_name [RESET_REGISTERS] = '{",
    ]
    lines += [f"  {string_literal(register)}," for register in registers]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["};", "", "int reset_flop_register [RESET_FLOPS] = '{"]
    indices = [str(register_index[register]) for _, _, register in judged]
    for start in range(0, len(indices), 20):
        lines.append("  " + ", ".join(indices[start:start + 20]) + ",")
    lines[-1] = lines[-1].rstrip(",")
    lines += ["};", "", "string reset_flop_name [RESET_FLOPS] = '{"]
    lines += [f"  {string_literal(plain)}," for plain, _, _ in judged]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["};", "", "task automatic check_reset_flops;"]
    lines += [f"  if ($isunknown(dut.\\{plain} .{pin})) reset_flop_unknown({index});"
              for index, (plain, pin, _) in enumerate(judged)]
    lines += ["endtask", ""]

    temporary = path + ".part"
    with open(temporary, "w") as include:
        include.write("\n".join(lines))
    os.replace(temporary, path)


def bit_label(design, bit):
    names = design.names.get(design.q_bit(*bit), [])
    return (names[0][0], names[0][1]) if names else (bit[0], bit[1])


# One line a register and class: class, bit count, name
def write_report(path, design, classes):
    registers = defaultdict(int)
    for bit, kind in classes.items():
        name, _ = bit_label(design, bit)
        registers[(kind, name)] += 1
    with open(path, "w") as report:
        for (kind, name), count in sorted(registers.items()):
            report.write(f"{kind:28s} {count:5d}  {name}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the list of netlist flops that have a reset.")
    parser.add_argument("--top", default="tge", help="module that the testbench names dut")
    parser.add_argument("--work", help="folder for the elaboration files (default: beside INCLUDE)")
    parser.add_argument("--missing", type=int, default=0,
                        help="register bits with a reset that the netlist may lack")
    parser.add_argument("--report", help="register classes, one line a register")
    parser.add_argument("netlist")
    parser.add_argument("include")
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    work = arguments.work or os.path.join(os.path.dirname(os.path.abspath(arguments.include)), "reset_flops")
    design = Design(elaborate(arguments.rtl, arguments.top, work))
    held = {port: value for port, value in HELD_PORTS.items() if port in design.ports}
    for port in ("rst_n", "reg_rst_n"):
        if port not in held:
            fail(f"no port {port} in {arguments.top}")

    # Reset pipelines settle from an unknown start while the ports are held.
    pipeline = design.pipelines(held)
    state = {}
    for _ in range(len(pipeline) + 2):
        following = design.next_state(held, state)
        state = {design.q_bit(*bit): following[bit] for bit in pipeline}
    unsettled = [bit for bit in pipeline if state[design.q_bit(*bit)] is X]
    if unsettled:
        fail(f"{len(unsettled)} reset pipeline bits stay unknown, first {unsettled[0]}")

    # Every other register bit starts unknown for one step. A bit that is
    # also known with the ports free is a constant, not a reset.
    following = design.next_state(held, state)
    free = design.next_state({}, {})
    register_bits = [(flop, position) for flop, cell in design.flops.items()
                     for position in range(len(cell["connections"]["Q"]))]
    classes = {}
    for bit in register_bits:
        if bit in pipeline:
            classes[bit] = "reset pipeline"
        elif free[bit] is not X:
            classes[bit] = "constant"
        elif following[bit] is not X:
            classes[bit] = "reset"
        elif design.flops[bit[0]]["type"].startswith("$sdff"):
            classes[bit] = "cleared, not by the reset"
        else:
            classes[bit] = "no reset"
    with_reset = [bit for bit in register_bits if classes[bit] == "reset"]
    pattern_bits = sum(1 for flop, position in with_reset if design.flops[flop]["type"].startswith("$sdff"))
    counts = defaultdict(int)
    for kind in classes.values():
        counts[kind] += 1
    if arguments.report:
        write_report(arguments.report, design, classes)

    # Netlist flops by register bit
    netlist_flops = read_flops(arguments.netlist, arguments.top)
    by_key = {}
    for name, cell, pin in netlist_flops:
        plain = plain_name(name)
        key = register_key(plain)
        if key in by_key:
            fail(f"two flops for register bit {key}: {by_key[key][0]} and {plain}")
        by_key[key] = (plain, pin)

    judged = []
    missing = []
    used = set()
    for flop, position in with_reset:
        bit = design.q_bit(flop, position)
        found = []
        for name, index, size in design.names.get(bit, []):
            keys = [f"{name}[{index}]"] if size > 1 else [name, f"{name}[{index}]"]
            found += [(key, name) for key in keys if key in by_key]
        keys = {key for key, _ in found}
        if len(keys) > 1:
            fail(f"register bit {flop}:{position} matches several flops: {' '.join(sorted(keys))}")
        if not keys:
            labels = [f"{name}[{index}]" for name, index, _ in design.names.get(bit, [])]
            missing.append(labels[0] if labels else f"{flop}:{position}")
            continue
        key, register = found[0]
        if key in used:
            continue
        used.add(key)
        plain, pin = by_key[key]
        judged.append((plain, pin, register))

    judged.sort(key=lambda entry: entry[0])
    write_include(arguments.include, arguments.netlist, judged)

    unknown_types = ", ".join(f"{count} {kind}" for kind, count in sorted(design.unknown_types.items()))
    print(f"reset_flops: RTL {len(register_bits)} register bits, {len(with_reset)} with a reset "
          f"({pattern_bits} in reset cells, {len(with_reset) - pattern_bits} in plain flops), "
          f"{counts['no reset']} without, {counts['cleared, not by the reset']} cleared by other signals, "
          f"{counts['reset pipeline']} in reset pipelines, {counts['constant']} constant")
    if unknown_types:
        print(f"reset_flops: cells taken as unknown: {unknown_types}")
    print(f"reset_flops: netlist {len(netlist_flops)} flops, {len(judged)} with a reset written to "
          f"{arguments.include}, {len(missing)} register bits with a reset not in the netlist")
    for label in missing[:10]:
        print(f"reset_flops: not in the netlist: {label}")
    if len(missing) > arguments.missing:
        fail(f"{len(missing)} register bits with a reset are not in the netlist (at most {arguments.missing})")


if __name__ == "__main__":
    main()
