#!/usr/bin/env python3
"""Count the standard cells of a Lesath-SYNC netlist by unit and by kind."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

UNITS = ["u_corrector", "u_ncp", "u_pilot", "u_loop", "u_classifier", "u_regs", "u_plc"]
UNIT_TITLES = {
    "u_corrector": "corrector",
    "u_ncp": "NCP decoder",
    "u_pilot": "pilot engine",
    "u_loop": "loop controller",
    "u_classifier": "classifier",
    "u_regs": "registers",
    "u_plc": "PLC tracker",
    "top": "top level",
    "buffers": "synthesis buffers",
}
KINDS = ["flop", "inverter", "feedback", "adder", "multiplier", "gate", "other"]
KIND_TITLES = {
    "flop": "flops",
    "inverter": "flop inverters",
    "feedback": "feedback muxes",
    "adder": "adders, XORs",
    "multiplier": "multipliers",
    "gate": "clock gates",
    "other": "other",
}
MULTIPLIER_MODULES = {"corrector_multiplier", "pilot_product", "classifier_equalizer"}
GATE_MODULES = {"clock_gate"}

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^BUF")
INVERTER = re.compile(r"^INV")
ADDER = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


class Fail(Exception):
    pass


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Fail(f"cannot read the netlist at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.aliases = []


def parse_range(stream):
    high = int(stream.take("number"))
    stream.expect(":")
    low = int(stream.take("number"))
    stream.expect("]")
    return high, low


class Stream:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return None, None
        return self.items[self.index]

    def next(self):
        if self.index >= len(self.items):
            raise Fail("the netlist ends inside a statement")
        item = self.items[self.index]
        self.index += 1
        return item

    def take(self, kind):
        got_kind, value = self.next()
        if got_kind != kind and not (kind == "name" and got_kind == "escaped"):
            raise Fail(f"expected a {kind}, found {value!r}")
        return value

    def expect(self, value):
        _, got = self.next()
        if got != value:
            raise Fail(f"expected {value!r}, found {got!r}")


def parse_expression(stream):
    """One connection as a list of bits, each a (net, index) pair or a constant."""
    kind, value = stream.peek()
    if value == "{":
        stream.next()
        bits = []
        while True:
            bits.extend(parse_expression(stream))
            _, value = stream.next()
            if value == "}":
                return bits
            if value != ",":
                raise Fail(f"expected ',' or '}}' in a concatenation, found {value!r}")
    if kind == "number":
        stream.next()
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", value)
        if not match:
            return [("const", None)] * 32
        width = int(match.group(1) or 32)
        return [("const", None)] * width
    if kind in ("name", "escaped"):
        stream.next()
        if stream.peek()[1] == "[":
            stream.next()
            high = int(stream.take("number"))
            if stream.peek()[1] == ":":
                stream.next()
                low = int(stream.take("number"))
                stream.expect("]")
                step = -1 if high >= low else 1
                return [(value, index) for index in range(high, low + step, step)]
            stream.expect("]")
            return [(value, high)]
        return [(value, "all")]
    raise Fail(f"unexpected {value!r} in a connection")


def parse_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Fail(f"cannot read {path}: {error}")
    stream = Stream(text)
    modules = {}
    while stream.peek()[0] is not None:
        _, value = stream.next()
        if value != "module":
            raise Fail(f"expected 'module', found {value!r}")
        module = Module(stream.take("name"))
        if stream.peek()[1] == "(":
            stream.next()
            while True:
                _, value = stream.next()
                if value == ")":
                    break
                if value != ",":
                    module.ports.append(value)
        stream.expect(";")
        while True:
            kind, value = stream.next()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "reg", "tri"):
                width = None
                while True:
                    kind, value = stream.next()
                    if value == ";":
                        break
                    if value == "[":
                        width = parse_range(stream)
                    elif value == ",":
                        continue
                    elif value in ("wire", "reg", "signed"):
                        continue
                    else:
                        if width is not None or value not in module.ranges:
                            module.ranges[value] = width
            elif value == "assign":
                left = parse_expression(stream)
                stream.expect("=")
                right = parse_expression(stream)
                stream.expect(";")
                if len(left) != len(right) and "all" not in [b[1] for b in left + right]:
                    raise Fail(f"assign of unequal widths in {module.name}")
                module.aliases.append((left, right))
            elif kind in ("name", "escaped"):
                master = value
                if stream.peek()[1] == "#":
                    raise Fail(f"parameterized instance of {master} in {module.name}")
                name = stream.take("name")
                stream.expect("(")
                pins = {}
                while True:
                    _, value = stream.next()
                    if value == ")":
                        break
                    if value == ",":
                        continue
                    if value != ".":
                        raise Fail(f"instance {name} in {module.name} connects by order")
                    pin = stream.take("name")
                    stream.expect("(")
                    if stream.peek()[1] == ")":
                        bits = []
                    else:
                        bits = parse_expression(stream)
                    stream.expect(")")
                    pins[pin] = bits
                stream.expect(";")
                module.instances.append((master, name, pins))
            else:
                raise Fail(f"unexpected {value!r} in module {module.name}")
        modules[module.name] = module
    if not modules:
        raise Fail(f"{path} holds no module")
    return modules


def read_lef_pins(files):
    """Output pins and class of every cell in the kit's LEF files."""
    cells = {}
    for path in files:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Fail(f"cannot read {path}: {error}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = macro.group(2)
            outputs = set()
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            match = re.search(r"^\s*CLASS (\w+)\s*(\w*)", body, re.M)
            if not match:
                raise Fail(f"{macro.group(1)} in {path} has no class")
            if match.group(1) == "BLOCK":
                role = "macro"
            elif match.group(2) in ("WELLTAP", "SPACER") or match.group(1) == "ENDCAP":
                role = "physical"
            else:
                role = "cell"
            cells[macro.group(1)] = (outputs, role)
    return cells


def expand(module, bits):
    result = []
    for net, index in bits:
        if index != "all":
            result.append((net, index))
            continue
        width = module.ranges.get(net)
        if width is None:
            result.append((net, None))
        else:
            high, low = width
            step = -1 if high >= low else 1
            result.extend((net, bit) for bit in range(high, low + step, step))
    return result


class Nets:
    def __init__(self):
        self.parent = []

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first


def elaborate(modules, top, cells_lef):
    """Leaf cells as (path, master, module types above it, {pin: net})."""
    if top not in modules:
        raise Fail(f"no module {top} in the netlist")
    nets = Nets()
    constant = nets.new()
    leaves = []
    others = Counter()

    def visit(module_name, path, types, bound):
        module = modules[module_name]
        local = dict(bound)

        def net_of(bit):
            if bit[0] == "const":
                return constant
            if bit not in local:
                local[bit] = nets.new()
            return local[bit]

        for left, right in module.aliases:
            for first, second in zip(expand(module, left), expand(module, right)):
                nets.join(net_of(first), net_of(second))
        for master, name, pins in module.instances:
            child_path = path + [name]
            if master in modules:
                child = modules[master]
                child_bound = {}
                for pin, bits in pins.items():
                    if pin not in child.ranges:
                        raise Fail(f"{master} has no port {pin}")
                    port_bits = expand(child, [(pin, "all")])
                    outer = expand(module, bits)
                    if len(outer) != len(port_bits):
                        raise Fail(f"port {pin} of {'/'.join(child_path)} has {len(outer)} bits,"
                                   f" {len(port_bits)} expected")
                    for inner, bit in zip(port_bits, outer):
                        child_bound[inner] = net_of(bit)
                visit(master, child_path, types + [master.split("$")[0]], child_bound)
            elif master in cells_lef:
                connections = {}
                for pin, bits in pins.items():
                    outer = expand(module, bits)
                    if len(outer) > 1 and cells_lef[master][1] != "macro":
                        raise Fail(f"pin {pin} of {'/'.join(child_path)} has {len(outer)} bits")
                    if len(outer) == 1:
                        connections[pin] = net_of(outer[0])
                if cells_lef[master][1] == "cell":
                    leaves.append((child_path, master, types, connections))
                else:
                    others[cells_lef[master][1]] += 1
            else:
                raise Fail(f"{'/'.join(child_path)} is a {master}, which is neither a module"
                           " of the netlist nor a cell of the kit")

    visit(top, [], [], {})
    for index, (path, master, types, connections) in enumerate(leaves):
        leaves[index] = (path, master, types, {pin: nets.find(net) for pin, net in connections.items()})
    return leaves, others


def classify(leaves, cells_lef):
    drivers = {}
    loads = defaultdict(list)
    for number, (path, master, types, connections) in enumerate(leaves):
        outputs = cells_lef[master][0]
        for pin, net in connections.items():
            if pin in outputs:
                drivers[net] = number
            else:
                loads[net].append(number)

    def output_of(number):
        master = leaves[number][1]
        return [net for pin, net in leaves[number][3].items() if pin in cells_lef[master][0]]

    flops = [number for number, leaf in enumerate(leaves) if FLOP.match(leaf[1])]
    kind = {}
    for number in flops:
        kind[number] = "flop"

    def through_buffers(nets):
        reached = set(nets)
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for load in loads[net]:
                if BUFFER.match(leaves[load][1]):
                    for out in output_of(load):
                        if out not in reached:
                            reached.add(out)
                            frontier.append(out)
        return reached

    # a flop's output nets, its output inverters and the cell in front of D that reads them
    inverters = set()
    feedback = set()
    for number in flops:
        direct = through_buffers(output_of(number))
        own = set(direct)
        for net in direct:
            for load in loads[net]:
                if INVERTER.match(leaves[load][1]):
                    inverters.add(load)
                    own |= through_buffers(output_of(load))
        data = leaves[number][3].get("D")
        while data in drivers and BUFFER.match(leaves[drivers[data]][1]):
            data = leaves[drivers[data]][3].get("A")
        if data not in drivers:
            continue
        driver = drivers[data]
        master = leaves[driver][1]
        inputs = [net for pin, net in leaves[driver][3].items() if pin not in cells_lef[master][0]]
        if not FLOP.match(master) and any(net in own for net in inputs):
            feedback.add(driver)

    for number, (path, master, types, connections) in enumerate(leaves):
        if number in kind:
            continue
        if BUFFER.match(master):
            kind[number] = "buffer"
        elif GATE.match(master) or GATE_MODULES & set(types):
            kind[number] = "gate"
        elif number in inverters:
            kind[number] = "inverter"
        elif number in feedback:
            kind[number] = "feedback"
        elif MULTIPLIER_MODULES & set(types):
            kind[number] = "multiplier"
        elif ADDER.match(master):
            kind[number] = "adder"
        else:
            kind[number] = "other"
    return kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized (hierarchical) or flat netlist")
    parser.add_argument("--top", default="lesath_sync")
    parser.add_argument("--hierarchy",
                        help="synthesized netlist that gives the module of every instance path"
                             " when the netlist is flat")
    parser.add_argument("--stat", help="yosys stat report whose cell count the total must equal")
    parser.add_argument("--expect", type=int, help="total that the count must reach")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.join(arguments.lef_dir, name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
    cells_lef = read_lef_pins(lef_files)
    if len(cells_lef) < 200:
        raise Fail(f"only {len(cells_lef)} cells found in {arguments.lef_dir}")

    modules = parse_netlist(arguments.netlist)
    leaves, others = elaborate(modules, arguments.top, cells_lef)

    # a flat netlist names its cells by path, and the synthesized one gives the modules
    if arguments.hierarchy:
        reference = parse_netlist(arguments.hierarchy)
        module_at = {}

        def walk(name, path):
            for master, instance, _ in reference[name].instances:
                if master in reference:
                    module_at[tuple(path + [instance])] = master.split("$")[0]
                    walk(master, path + [instance])

        walk(arguments.top, [])
        for index, (path, master, types, connections) in enumerate(leaves):
            if len(path) != 1:
                continue
            parts = path[0].split("/")
            types = [module_at[tuple(parts[:depth])] for depth in range(1, len(parts))
                     if tuple(parts[:depth]) in module_at]
            if len(types) != len(parts) - 1:
                raise Fail(f"{path[0]} lies under an instance that the hierarchy does not hold")
            leaves[index] = (parts, master, types, connections)

    kind = classify(leaves, cells_lef)

    table = defaultdict(Counter)
    buffers_by_unit = Counter()
    for number, (path, master, types, connections) in enumerate(leaves):
        unit = path[0] if len(path) > 1 and path[0] in UNITS else "top"
        if kind[number] == "buffer":
            table["buffers"]["total"] += 1
            buffers_by_unit[unit] += 1
        else:
            table[unit][kind[number]] += 1
            table[unit]["total"] += 1

    # print the table in reStructuredText
    columns = ["unit"] + [KIND_TITLES[k] for k in KINDS] + ["total"]
    rows = []
    for unit in UNITS + ["top", "buffers"]:
        if unit == "buffers":
            rows.append([UNIT_TITLES[unit]] + [""] * len(KINDS) + [str(table[unit]["total"])])
        else:
            rows.append([UNIT_TITLES[unit]] + [str(table[unit][k]) for k in KINDS]
                        + [str(table[unit]["total"])])
    sums = Counter()
    for unit in UNITS + ["top"]:
        sums.update(table[unit])
    total = sum(table[unit]["total"] for unit in UNITS + ["top", "buffers"])
    rows.append(["total"] + [str(sums[k]) for k in KINDS] + [str(total)])
    widths = [max(len(row[column]) for row in rows + [columns]) for column in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) if column == 0 else title.rjust(width)
                    for column, (title, width) in enumerate(zip(columns, widths))))
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print(rule)
    print("synthesis buffers by unit: " + ", ".join(
        f"{UNIT_TITLES[unit]} {buffers_by_unit[unit]}" for unit in UNITS + ["top"]))
    print(f"without synthesis buffers: {total - table['buffers']['total']}")
    print(f"not counted: {others['macro']} macros, {others['physical']} tap and filler cells")

    # the rows must account for every cell instance written in the netlist
    with open(arguments.netlist) as handle:
        text = handle.read()
    written = 0
    for master in re.findall(r"^\s*(\S+)\s+(?:\\\S+|[A-Za-z_]\S*)\s*\(", text, re.M):
        if master in cells_lef and cells_lef[master][1] == "cell":
            written += 1
    problems = []
    if written != len(leaves):
        problems.append(f"{written} cell instances written in the netlist, {len(leaves)} reached from {arguments.top}")
    if total != len(leaves):
        problems.append(f"the rows sum to {total}, not {len(leaves)}")
    if arguments.stat:
        try:
            with open(arguments.stat) as handle:
                report = handle.read()
        except OSError as error:
            raise Fail(f"cannot read {arguments.stat}: {error}")
        counts = re.findall(r"^\s+(\d+)\s+\S+\s+cells$", report, re.M)
        if not counts:
            raise Fail(f"no cell count in {arguments.stat}")
        macro_total = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+\S+\s+fakeram_\S+$",
                                                     report.split("Count including submodules")[-1], re.M))
        stat_cells = int(counts[-1]) - macro_total
        if stat_cells != total:
            problems.append(f"{arguments.stat} gives {stat_cells} cells besides macros, the rows {total}")
    if arguments.expect is not None and total != arguments.expect:
        problems.append(f"total {total}, {arguments.expect} expected")
    if total == 0:
        problems.append("no cells")
    if problems:
        for problem in problems:
            print(f"CELL KINDS FAIL: {problem}")
        return 1
    print(f"CELL KINDS PASS: {total} cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fail as error:
        print(f"CELL KINDS FAIL: {error}")
        sys.exit(1)
