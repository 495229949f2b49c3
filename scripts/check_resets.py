#!/usr/bin/env python3
"""Reset level check"""

import json
import sys
from collections import defaultdict

STATE_TYPES = {"$dff", "$dffe"}
LEVEL_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe"}
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos"}
OTHER_TYPES = {
    "$mux", "$bwmux", "$pmux", "$bmux", "$demux",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$eq", "$ne", "$lt", "$le", "$gt", "$ge",
    "$add", "$sub", "$mul", "$neg",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
}
COMBINATIONAL_TYPES = BITWISE_TYPES | OTHER_TYPES
CONSTANTS = {"0": 0, "1": 1, "x": None, "z": None}


class CheckError(Exception):
    pass


def say(text):
    print(f"check: {text}", flush=True)


def parameter(cell, name, default=None):
    value = cell["parameters"].get(name, default)
    if value is None:
        raise CheckError(f"{cell['name']} has no parameter {name}")
    if isinstance(value, str):
        if not value or set(value) - {"0", "1"}:
            raise CheckError(f"{cell['name']} has parameter {name} = {value}")
        return int(value, 2)
    return int(value)


# Three-valued helpers, with None for unknown

def merge(values):
    first = values[0]
    return first if all(value == first for value in values) else None


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


def to_int(bits, signed=False):
    if any(bit is None for bit in bits):
        return None
    value = sum(bit << index for index, bit in enumerate(bits))
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def from_int(value, width):
    return [(value >> index) & 1 for index in range(width)]


def reduce_or(bits):
    if 1 in bits:
        return 1
    return 0 if all(bit == 0 for bit in bits) else None


def reduce_and(bits):
    if 0 in bits:
        return 0
    return 1 if all(bit == 1 for bit in bits) else None


def reduce_xor(bits):
    if any(bit is None for bit in bits):
        return None
    return sum(bits) & 1


def choices(select):
    """Every index that a partly known select can take"""
    fixed = to_int([0 if bit is None else bit for bit in select])
    free = [index for index, bit in enumerate(select) if bit is None]
    if len(free) > 12:
        return None
    indices = []
    for pattern in range(1 << len(free)):
        value = fixed
        for position, index in enumerate(free):
            value |= ((pattern >> position) & 1) << index
        indices.append(value)
    return indices


def evaluate(cell, inputs):
    kind = cell["type"]
    width = len(cell["connections"]["Y"])
    a = inputs.get("A", [])
    b = inputs.get("B", [])
    signed_a = parameter(cell, "A_SIGNED", 0) == 1
    signed_b = parameter(cell, "B_SIGNED", 0) == 1

    if kind in ("$and", "$or", "$xor", "$xnor"):
        signed = signed_a and signed_b
        a = extend(a, width, signed)
        b = extend(b, width, signed)
        result = []
        for x, y in zip(a, b):
            if kind == "$and":
                result.append(0 if 0 in (x, y) else (1 if x == y == 1 else None))
            elif kind == "$or":
                result.append(1 if 1 in (x, y) else (0 if x == y == 0 else None))
            elif None in (x, y):
                result.append(None)
            else:
                result.append((x ^ y) if kind == "$xor" else 1 - (x ^ y))
        return result
    if kind == "$not":
        return [None if bit is None else 1 - bit for bit in extend(a, width, signed_a)]
    if kind == "$pos":
        return extend(a, width, signed_a)

    if kind == "$mux":
        select = inputs["S"][0]
        if select is not None:
            return b if select else a
        return [x if x == y else None for x, y in zip(a, b)]
    if kind == "$bwmux":
        return [y if s == 1 else x if s == 0 else (x if x == y else None)
                for x, y, s in zip(a, b, inputs["S"])]
    if kind == "$pmux":
        select = inputs["S"]
        if select.count(1) > 1:
            return [None] * width
        candidates = []
        if 1 not in select:
            candidates.append(a)
        for index, bit in enumerate(select):
            if bit != 0:
                candidates.append(b[index * width:(index + 1) * width])
        return [merge(list(column)) for column in zip(*candidates)]
    if kind == "$bmux":
        indices = choices(inputs["S"])
        if indices is None:
            return [None] * width
        words = [a[index * width:(index + 1) * width] for index in indices]
        return [merge(list(column)) for column in zip(*words)]
    if kind == "$demux":
        slice_width = len(a)
        indices = choices(inputs["S"])
        result = []
        for index in range(width // slice_width):
            if indices is None:
                result += [0 if bit == 0 else None for bit in a]
            elif index not in indices:
                result += [0] * slice_width
            elif len(indices) == 1:
                result += a
            else:
                result += [0 if bit == 0 else None for bit in a]
        return result

    if kind.startswith("$reduce_") or kind.startswith("$logic_"):
        if kind == "$reduce_and":
            bit = reduce_and(a)
        elif kind in ("$reduce_or", "$reduce_bool"):
            bit = reduce_or(a)
        elif kind == "$reduce_xor":
            bit = reduce_xor(a)
        elif kind == "$reduce_xnor":
            bit = reduce_xor(a)
            bit = None if bit is None else 1 - bit
        elif kind == "$logic_not":
            bit = reduce_or(a)
            bit = None if bit is None else 1 - bit
        elif kind == "$logic_and":
            bit = reduce_and([reduce_or(a), reduce_or(b)])
        else:
            bit = reduce_or([reduce_or(a), reduce_or(b)])
        return [bit] + [0] * (width - 1)

    if kind in ("$eq", "$ne"):
        size = max(len(a), len(b))
        signed = signed_a and signed_b
        pairs = list(zip(extend(a, size, signed), extend(b, size, signed)))
        if any(None not in pair and pair[0] != pair[1] for pair in pairs):
            equal = 0
        elif all(None not in pair for pair in pairs):
            equal = 1
        else:
            equal = None
        if kind == "$ne" and equal is not None:
            equal = 1 - equal
        return [equal] + [0] * (width - 1)

    if kind in ("$lt", "$le", "$gt", "$ge"):
        signed = signed_a and signed_b
        x = to_int(a, signed)
        y = to_int(b, signed)
        if x is None or y is None:
            return [None] + [0] * (width - 1)
        outcome = {"$lt": x < y, "$le": x <= y, "$gt": x > y, "$ge": x >= y}[kind]
        return [int(outcome)] + [0] * (width - 1)

    if kind in ("$add", "$sub", "$mul", "$neg"):
        x = to_int(a, signed_a)
        y = to_int(b, signed_b) if kind != "$neg" else 0
        if x is None or y is None:
            return [None] * width
        value = {"$add": x + y, "$sub": x - y, "$mul": x * y, "$neg": -x}[kind]
        return from_int(value % (1 << width), width)

    if kind in ("$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"):
        amount = to_int(b, signed_b and kind in ("$shift", "$shiftx"))
        if amount is None:
            return [None] * width
        offset = -amount if kind in ("$shl", "$sshl") else amount
        result = []
        for index in range(width):
            position = index + offset
            if 0 <= position < len(a):
                result.append(a[position])
            elif position >= len(a) and signed_a and kind == "$sshr":
                result.append(a[-1])
            elif kind == "$shiftx" or (position >= len(a) and signed_a):
                result.append(None)
            else:
                result.append(0)
        return result

    raise CheckError(f"cell type {kind} of {cell['name']} has no evaluation")


def known(bit, values):
    return CONSTANTS[bit] if isinstance(bit, str) else values.get(bit)


def dependencies(cell, index, base):
    """Input bits that bit index of a cell's output can depend on"""
    kind = cell["type"]
    connections = cell["connections"]
    if kind in BITWISE_TYPES:
        result = []
        for port in ("A", "B"):
            bits = connections.get(port)
            if not bits:
                continue
            signed = parameter(cell, f"{port}_SIGNED", 0) == 1
            if index < len(bits):
                result.append(bits[index])
            elif signed:
                result.append(bits[-1])
        return result
    if kind == "$mux":
        select = known(connections["S"][0], base)
        if select is not None:
            return [connections["B" if select else "A"][index]]
        return [connections["A"][index], connections["B"][index], connections["S"][0]]
    if kind == "$bwmux":
        select = known(connections["S"][index], base)
        if select is not None:
            return [connections["B" if select else "A"][index]]
        return [connections["A"][index], connections["B"][index], connections["S"][index]]
    return [bit for port, bits in connections.items()
            if cell["port_directions"][port] == "input" for bit in bits]


class Design:

    def __init__(self, path):
        try:
            with open(path) as source:
                netlist = json.load(source)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        modules = netlist.get("modules", {})
        tops = [name for name, module in modules.items()
                if int(str(module.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top modules")
        self.top = tops[0]
        module = modules[self.top]
        self.ports = module["ports"]

        # Name the nets
        self.names = defaultdict(list)
        self.netbits = {}
        for name, net in module["netnames"].items():
            self.netbits[name] = net["bits"]
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)

        # Sort the cells
        self.combinational = []
        self.state = []
        self.level = []
        self.boxes = []
        for name, cell in module["cells"].items():
            cell["name"] = name
            kind = cell["type"]
            if kind in COMBINATIONAL_TYPES:
                self.combinational.append(cell)
            elif kind in STATE_TYPES:
                self.state.append(cell)
            elif kind in LEVEL_TYPES:
                self.level.append(cell)
            elif not kind.startswith("$"):
                self.boxes.append(cell)
            else:
                raise CheckError(f"unsupported cell type {kind} ({name})")
            if "port_directions" not in cell:
                raise CheckError(f"{name} ({kind}) has no port directions")

        self.driver = {}
        for cell in self.combinational:
            for bit in cell["connections"]["Y"]:
                if isinstance(bit, int):
                    if bit in self.driver:
                        raise CheckError(f"{self.name(bit)} has two drivers")
                    self.driver[bit] = cell
        self.order_cells()

    def inputs(self, cell):
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"][port] == "input" for bit in bits]

    def order_cells(self):
        waiting = {}
        readers = defaultdict(list)
        for cell in self.combinational:
            sources = {id(self.driver[bit]): self.driver[bit] for bit in self.inputs(cell)
                       if isinstance(bit, int) and bit in self.driver}
            waiting[id(cell)] = len(sources)
            for source in sources:
                readers[source].append(cell)
        ready = [cell for cell in self.combinational if waiting[id(cell)] == 0]
        self.order = []
        while ready:
            cell = ready.pop()
            self.order.append(cell)
            for reader in readers[id(cell)]:
                waiting[id(reader)] -= 1
                if waiting[id(reader)] == 0:
                    ready.append(reader)
        if len(self.order) != len(self.combinational):
            stuck = [cell["name"] for cell in self.combinational if waiting[id(cell)] > 0]
            raise CheckError(f"combinational loop through {len(stuck)} cells, such as {stuck[0]}")

    def name(self, bit):
        public = [name for name in self.names.get(bit, []) if not name.startswith("$")]
        if not public:
            return f"net {bit}"
        name = min(public, key=lambda name: (name.count("."), len(name), name))
        bits = self.netbits[name]
        return name if len(bits) == 1 else f"{name}[{bits.index(bit)}]"

    def register_name(self, cell):
        bits = cell["connections"]["Q"]
        variable = cell["name"].removeprefix("$driver$")
        if self.netbits.get(variable) == bits:
            return variable
        for name in sorted(self.names.get(bits[0], []), key=lambda name: (name.count("."), len(name), name)):
            if not name.startswith("$") and self.netbits[name] == bits:
                return name
        return variable

    def simulate(self, values):
        """Evaluate every logic cell from the given bits"""
        for cell in self.order:
            inputs = {port: [known(bit, values) for bit in bits]
                      for port, bits in cell["connections"].items()
                      if cell["port_directions"][port] == "input"}
            for bit, result in zip(cell["connections"]["Y"], evaluate(cell, inputs)):
                if isinstance(bit, int) and result is not None:
                    values[bit] = result
        return values

    def spread(self, sources, base):
        """Bits that the sources reach, and those that copy a source through
        inverters and the scan mode bypass alone"""
        reached = set(sources)
        pure = set(sources)
        for cell in self.order:
            kind = cell["type"]
            for index, bit in enumerate(cell["connections"]["Y"]):
                if not isinstance(bit, int) or bit in base:
                    continue
                inputs = [source for source in dependencies(cell, index, base) if isinstance(source, int)]
                if not any(source in reached for source in inputs):
                    continue
                reached.add(bit)
                if len(inputs) == 1 and inputs[0] in pure and (
                        kind in ("$not", "$pos", "$mux", "$bwmux")
                        or (kind == "$logic_not" and index == 0)):
                    pure.add(bit)
        return reached, pure

    def origins(self, bits, reached, stops, base):
        """Stop bits that the given bits read through reached logic"""
        found = set()
        seen = set()
        work = [bit for bit in bits if isinstance(bit, int)]
        while work:
            bit = work.pop()
            if bit in seen or bit not in reached:
                continue
            seen.add(bit)
            if bit in stops:
                found.add(bit)
                continue
            cell = self.driver.get(bit)
            if cell is not None:
                index = cell["connections"]["Y"].index(bit)
                work += [source for source in dependencies(cell, index, base) if isinstance(source, int)]
        return found


def sinks(design):
    """Every input that decides kept or cleared state"""
    result = []
    for cell in design.state:
        ports = ["D"] + (["EN"] if cell["type"] == "$dffe" else [])
        result.append((cell, design.register_name(cell), ports, "flop"))
    for cell in design.boxes:
        ports = [port for port, direction in cell["port_directions"].items() if direction == "input"]
        kind = "clock gate" if cell["type"].startswith("ICG") else "macro" if cell["type"].startswith("fake") else "cell"
        result.append((cell, cell["name"], ports, kind))
    return result


def port_bits(cell, ports):
    return [bit for port in ports for bit in cell["connections"][port]]


def read_allowed(path):
    allowed = {}
    try:
        with open(path) as source:
            lines = source.readlines()
    except OSError as error:
        raise CheckError(f"cannot read the allow list: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise CheckError(f"{path} line {number} gives no reason")
        allowed[(fields[0], fields[1])] = fields[2]
    return allowed


def level_groups(design):
    """Asserted values of every level flop and its pin, by pin"""
    groups = defaultdict(dict)
    for cell in design.level:
        connections = cell["connections"]
        if cell["type"] in ("$adff", "$adffe"):
            control = connections["ARST"][0]
            active = parameter(cell, "ARST_POLARITY")
            value = from_int(parameter(cell, "ARST_VALUE"), len(connections["Q"]))
        else:
            control = connections["ALOAD"][0]
            active = parameter(cell, "ALOAD_POLARITY")
            value = [CONSTANTS.get(bit) if isinstance(bit, str) else None for bit in connections["AD"]]
        if not isinstance(control, int) or None in value:
            raise CheckError(f"level flop {design.register_name(cell)} has no fixed control or value")
        groups[control][control] = active
        for bit, asserted in zip(connections["Q"], value):
            groups[control][bit] = asserted

    # A level flop must be a synchronizer stage: a constant D or another level flop
    level_q = {bit for cell in design.level for bit in cell["connections"]["Q"]}
    for cell in design.level:
        for bit in cell["connections"]["D"]:
            if isinstance(bit, int) and bit not in level_q:
                raise CheckError(f"level flop {design.register_name(cell)} is no reset synchronizer stage, "
                                 f"it reads {design.name(bit)}")
    return groups, level_q


def main():
    if len(sys.argv) != 3:
        print("usage: check_resets.py NETLIST_JSON ALLOW_LIST")
        return 2

    # Read the netlist and the allow list
    design = Design(sys.argv[1])
    say(f"read {design.top}: {len(design.state)} registers, {len(design.level)} level flops, "
        f"{len(design.boxes)} cells and macros, {len(design.combinational)} logic cells")
    allowed = read_allowed(sys.argv[2])
    say(f"read {len(allowed)} allowed readers from {sys.argv[2]}")

    # Hold scan_mode at 0
    if "scan_mode" not in design.ports:
        raise CheckError("no scan_mode port")
    scan_mode = design.ports["scan_mode"]["bits"][0]
    base = design.simulate({scan_mode: 0})
    groups, level_q = level_groups(design)
    say(f"{len(groups)} reset pins have level copies")

    findings = defaultdict(list)
    counts = defaultdict(lambda: defaultdict(set))
    used = set()

    def module(name):
        return name.split(".", 1)[0] if "." in name else design.top

    for control, sources in groups.items():
        pin = design.name(control)

        # Assert the level, with each other reset asserted or released
        others = [group for other, group in groups.items() if other != control]
        cases = []
        for pattern in range(1 << len(others)):
            values = {scan_mode: 0}
            for position, group in enumerate(others):
                held = (pattern >> position) & 1
                values.update({bit: value if held else 1 - value for bit, value in group.items()})
            values.update(sources)
            cases.append(design.simulate(values))
        reached, pure = design.spread(sources.keys(), base)
        names = {bit: design.name(bit) for bit in pure}
        named = {bit for bit, name in names.items() if not name.startswith("net ")} | set(sources)
        say(f"level of {pin}: {len(sources) - 1} level flop bits, {len(pure)} level nets, "
            f"{len(reached)} nets read it")

        # Judge every register, clock gate and macro that reads it
        cleared = []
        for cell, name, ports, kind in sinks(design):
            bits = port_bits(cell, ports)
            if not any(bit in reached for bit in bits):
                continue
            levels = ", ".join(sorted({names[bit] for bit in design.origins(bits, reached, named, base)}))
            if kind == "flop":
                data = cell["connections"]["D"]
                enable = cell["connections"].get("EN", [None])[0]
                enabled = enable is None or all(case.get(enable) == parameter(cell, "EN_POLARITY")
                                                for case in cases)
                if enabled and all(bit in pure for bit in data):
                    counts[module(name)]["stages"].add(name)
                    say(f"  {name} registers {levels}")
                    continue
                if enabled and all(known(bit, case) is not None for bit in data for case in cases):
                    cleared.append((cell, name))
                    counts[module(name)]["cleared"].add(name)
                    say(f"  {name} is cleared by {levels}")
                    continue
                findings[name].append(f"reads {levels}, the level of {pin}, and is kept by it")
            else:
                findings[name].append(f"{kind} input reads {levels}, the level of {pin}")

        # Find state that the level keeps but that reads a cleared register
        sources_q = {bit: name for cell, name in cleared for bit in cell["connections"]["Q"]
                     if isinstance(bit, int)}
        transient, _ = design.spread(sources_q.keys(), base)
        cleared_ids = {id(cell) for cell, _ in cleared}
        for cell, name, ports, kind in sinks(design):
            if id(cell) in cleared_ids:
                continue
            bits = port_bits(cell, ports)
            if not any(bit in transient for bit in bits):
                continue
            kept = []
            for source in sorted({sources_q[bit] for bit in design.origins(bits, transient, sources_q, base)}):
                key = (name, source)
                if key in allowed:
                    counts[module(name)]["allowed"].add(name)
                    used.add(key)
                    say(f"  {name} reads {source}, allowed: {allowed[key]}")
                else:
                    kept.append(source)
            if kept:
                listed = ", ".join(kept[:3]) + (f" and {len(kept) - 3} more" if len(kept) > 3 else "")
                findings[name].append(f"reads {listed}, cleared by the level of {pin}, and is kept by it")
        say(f"level of {pin}: {len(cleared)} registers cleared")

    for key in sorted(set(allowed) - used):
        findings[key[0]].append(f"is allowed to read {key[1]} but does not read it as a cleared register")

    # Report
    for name in sorted(findings):
        counts[module(name)]["findings"].add(name)
        for text in dict.fromkeys(findings[name]):
            say(f"FAIL {name} {text}")
    say("module: cleared, register stages, allowed readers, findings")
    for name in sorted(counts):
        figures = counts[name]
        say(f"  {name}: " + ", ".join(str(len(figures[kind])) for kind in ("cleared", "stages", "allowed", "findings")))
    if findings:
        say(f"FAIL {len(findings)} registers, clock gates or macros read a reset level")
        return 1
    say("PASS every register that reads a reset level is cleared by it or registers it")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"ERROR {error}")
        sys.exit(1)
    except (KeyError, IndexError, ValueError, TypeError) as error:
        say(f"ERROR unexpected netlist content: {error!r}")
        sys.exit(1)
