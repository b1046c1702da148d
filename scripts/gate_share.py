#!/usr/bin/env python3
"""Share of flops behind a clock gate, per unit, in a flat ASAP7 gate-level netlist."""

import argparse
import bisect
import csv
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
GATE = "ICG"
STD_CELL = re.compile(r"^(.+?)_ASAP7_75t_(L|R|SL|SRAM)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        with open(path) as netlist:
            self.text = netlist.read()
        self.newlines = [index for index, char in enumerate(self.text) if char == "\n"]
        self.items = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                raise NetlistError(f"{self.where(position)}: cannot read '{self.text[position:position + 20]}'")
            if match.lastgroup not in ("space", "comment"):
                value = match.group()
                if match.lastgroup == "escaped":
                    value = value[1:]
                self.items.append((match.lastgroup, value, position))
            position = match.end()
        self.index = 0

    def where(self, position):
        return f"{self.path}:{bisect.bisect_left(self.newlines, position) + 1}"

    def peek(self, offset=0):
        if self.index + offset >= len(self.items):
            return ("end", "", len(self.text))
        return self.items[self.index + offset]

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] not in kind) or (value and token[1] != value):
            wanted = value or " or ".join(kind) if (value or kind) else "more text"
            raise NetlistError(f"{self.where(token[2])}: expected {wanted}, found '{token[1] or 'end of file'}'")
        self.index += 1
        return token

    def skip_statement(self, start):
        """Consume up to the next ';' and report the statement as unparsed."""
        while self.peek()[0] != "end" and self.peek()[1] != ";":
            self.index += 1
        raise NetlistError(f"{self.where(start)}: statement not understood: "
                           f"{' '.join(self.text[start:self.peek()[2]].split())[:120]}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.assigns = []
        self.instances = []


# Parsing

def parse_range(tokens):
    tokens.take(value="[")
    high = int(tokens.take(("number",))[1])
    tokens.take(value=":")
    low = int(tokens.take(("number",))[1])
    tokens.take(value="]")
    return high, low


def parse_expression(tokens):
    """A net, bit, part select, constant or concatenation, kept as a tree until widths are known."""
    kind, value, position = tokens.peek()
    if value == "{":
        tokens.take()
        parts = [parse_expression(tokens)]
        while tokens.peek()[1] == ",":
            tokens.take()
            parts.append(parse_expression(tokens))
        tokens.take(value="}")
        return ("concat", parts, position)
    if kind == "number":
        tokens.take()
        return ("const", value, position)
    if kind in ("name", "escaped"):
        tokens.take()
        if tokens.peek()[1] == "[":
            tokens.take()
            high = int(tokens.take(("number",))[1])
            low = high
            if tokens.peek()[1] == ":":
                tokens.take()
                low = int(tokens.take(("number",))[1])
            tokens.take(value="]")
            return ("select", value, (high, low), position)
        return ("net", value, position)
    raise NetlistError(f"{tokens.where(position)}: expected a net or constant, found '{value}'")


def parse_instance(tokens, module, cell, start):
    if tokens.peek()[1] == "#":
        tokens.take()
        tokens.take(value="(")
        depth = 1
        while depth:
            value = tokens.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
    name = tokens.take(("name", "escaped"))[1]
    tokens.take(value="(")
    pins = {}
    while tokens.peek()[1] != ")":
        if tokens.peek()[1] != ".":
            tokens.skip_statement(start)
        tokens.take(value=".")
        pin = tokens.take(("name", "escaped"))[1]
        tokens.take(value="(")
        pins[pin] = None if tokens.peek()[1] == ")" else parse_expression(tokens)
        tokens.take(value=")")
        if tokens.peek()[1] == ",":
            tokens.take()
    tokens.take(value=")")
    tokens.take(value=";")
    module.instances.append((name, cell, pins, start))


def parse(path):
    tokens = Tokens(path)
    modules = {}
    while tokens.peek()[0] != "end":
        start = tokens.peek()[2]
        tokens.take(value="module")
        module = Module(tokens.take(("name", "escaped"))[1])
        if module.name in modules:
            raise NetlistError(f"{tokens.where(start)}: module {module.name} defined twice")
        modules[module.name] = module
        if tokens.peek()[1] == "(":
            tokens.take()
            while tokens.peek()[1] != ")":
                if tokens.peek()[0] not in ("name", "escaped") or tokens.peek()[1] in DECLARATIONS:
                    tokens.skip_statement(start)
                tokens.take()
                if tokens.peek()[1] == ",":
                    tokens.take()
            tokens.take(value=")")
        tokens.take(value=";")

        while True:
            kind, value, start = tokens.peek()
            if kind == "end":
                raise NetlistError(f"{path}: module {module.name} has no endmodule")
            if value == "endmodule":
                tokens.take()
                break
            if kind == "name" and value in DECLARATIONS:
                tokens.take()
                if value != "wire" and tokens.peek()[1] == "wire":
                    tokens.take()
                width = parse_range(tokens) if tokens.peek()[1] == "[" else None
                while True:
                    net = tokens.take(("name", "escaped"))[1]
                    module.widths[net] = width
                    if value != "wire":
                        module.ports[net] = value
                    if tokens.peek()[1] != ",":
                        break
                    tokens.take()
                if tokens.peek()[1] != ";":
                    tokens.skip_statement(start)
                tokens.take(value=";")
            elif kind == "name" and value == "assign":
                tokens.take()
                left = parse_expression(tokens)
                tokens.take(value="=")
                right = parse_expression(tokens)
                if tokens.peek()[1] != ";":
                    tokens.skip_statement(start)
                tokens.take(value=";")
                module.assigns.append((left, right, start))
            elif kind in ("name", "escaped") and (tokens.peek(1)[0] in ("name", "escaped") or tokens.peek(1)[1] == "#"):
                tokens.take()
                parse_instance(tokens, module, value, start)
            else:
                tokens.skip_statement(start)
    if not modules:
        raise NetlistError(f"{path}: no module")
    return tokens, modules


# Bits and drivers

def bit_indices(width):
    if width is None:
        return [None]
    high, low = width
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def expand(expression, module, tokens):
    """Bits of an expression, most significant first; a bit is (net, index) or ('const', char)."""
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(part, module, tokens)]
    if kind == "const":
        text = expression[1]
        if "'" not in text:
            return [("const", text)]
        size, digits = text.split("'")
        base = digits[0].lower() if digits[0].lower() in "bodh" else digits[1].lower()
        digits = digits.lstrip("sS")[1:].replace("_", "")
        if base == "b":
            bits = list(digits)
        elif base == "h":
            bits = [char for digit in digits for char in
                    (format(int(digit, 16), "04b") if digit.lower() not in "xz?" else digit.lower() * 4)]
        else:
            bits = list(format(int(digits, 8 if base == "o" else 10), "b"))
        width = int(size) if size else len(bits)
        bits = (["0"] * width + bits)[-width:]
        return [("const", char) for char in bits]
    if kind == "net":
        return [(expression[1], index) for index in bit_indices(module.widths.get(expression[1]))]
    name, (high, low) = expression[1], expression[2]
    declared = module.widths.get(name)
    if declared is None:
        raise NetlistError(f"{tokens.where(expression[3])}: {name} is selected but not declared as a vector")
    known = set(bit_indices(declared))
    selected = bit_indices((high, low))
    if not known.issuperset(selected):
        raise NetlistError(f"{tokens.where(expression[3])}: {name}[{high}:{low}] lies outside its range")
    return [(name, index) for index in selected]


def bit_name(bit):
    net, index = bit
    return net if index is None else f"{net}[{index}]"


def cell_type(cell):
    match = STD_CELL.match(cell)
    return match.group(1) if match else cell


def is_buffer(cell, pins):
    return STD_CELL.match(cell) is not None and set(pins) == {"A", "Y"}


def connect(modules, tokens):
    """The top module's instances, and each net bit's drivers and macro pins."""
    instantiated = {cell for module in modules.values() for _, cell, _, _ in module.instances}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise NetlistError(f"{tokens.path}: expected one top module, found {', '.join(tops) or 'none'}")
    module = modules[tops[0]]
    for name, cell, _, start in module.instances:
        if cell in modules:
            raise NetlistError(f"{tokens.where(start)}: {name} instantiates {cell} of this file; "
                               "the netlist must be flat")

    drivers = defaultdict(list)
    macro_pins = defaultdict(list)
    for net, direction in module.ports.items():
        if direction in ("input", "inout"):
            for bit in expand(("net", net, 0), module, tokens):
                drivers[bit].append(("port", net))
    for left, right, start in module.assigns:
        targets, sources = expand(left, module, tokens), expand(right, module, tokens)
        if len(targets) != len(sources):
            raise NetlistError(f"{tokens.where(start)}: assign of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            if target[0] == "const":
                raise NetlistError(f"{tokens.where(start)}: assign to a constant")
            drivers[target].append(("const", source[1]) if source[0] == "const" else ("assign", source))

    instances = {}
    for name, cell, pins, start in module.instances:
        if name in instances:
            raise NetlistError(f"{tokens.where(start)}: instance {name} appears twice")
        standard = STD_CELL.match(cell) is not None
        bits = {}
        for pin, expression in pins.items():
            if expression is None:
                continue
            pin_bits = expand(expression, module, tokens)
            if standard:
                if len(pin_bits) != 1:
                    raise NetlistError(f"{tokens.where(start)}: pin {pin} of {name} ({cell}) gets {len(pin_bits)} bits")
                bits[pin] = pin_bits[0]
                if pin in OUTPUT_PINS and pin_bits[0][0] != "const":
                    drivers[pin_bits[0]].append(("pin", name, pin))
            else:
                for bit in pin_bits:
                    if bit[0] != "const":
                        macro_pins[bit].append(f"{name}/{pin} ({cell})")
        instances[name] = (cell, bits, start)
    return module, instances, drivers, macro_pins


# Clock tracing

def trace(bit, instances, drivers, macro_pins, cache):
    """Where the clock on a bit comes from: (kind, source), kind gated, divided, port, constant or a cell type."""
    path = []
    seen = set()
    while bit not in cache:
        if bit in seen:
            loop = " -> ".join(bit_name(step) for step in path[path.index(bit):])
            raise NetlistError(f"clock loop: {loop}")
        seen.add(bit)
        path.append(bit)
        found = drivers.get(bit, [])
        if not found:
            macros = macro_pins.get(bit)
            detail = f", only macro pins of unknown direction: {', '.join(macros[:3])}" if macros else ""
            raise NetlistError(f"clock net {bit_name(bit)} has no driver{detail}")
        if len(found) > 1:
            named = ", ".join(f"{item[1]}/{item[2]}" if item[0] == "pin" else f"{item[0]} {item[1]}" for item in found)
            raise NetlistError(f"clock net {bit_name(bit)} has {len(found)} drivers: {named}")
        driver = found[0]
        if driver[0] == "port":
            result = ("port", driver[1])
        elif driver[0] == "const":
            result = ("constant", driver[1])
        elif driver[0] == "assign":
            bit = driver[1]
            continue
        else:
            name, pin = driver[1], driver[2]
            cell, pins, _ = instances[name]
            if cell.startswith(GATE) and pin == "GCLK":
                result = ("gated", name)
            elif cell.startswith(SEQUENTIAL):
                result = ("divided", name)
            elif is_buffer(cell, pins):
                bit = pins["A"]
                continue
            else:
                result = (cell_type(cell), name)
        cache[bit] = result
    for step in path:
        cache[step] = cache[bit]
    return cache[bit]


# Units

def unit_of(instance):
    if "." not in instance:
        return "(top)"
    first = instance.split(".", 1)[0]
    return re.sub(r"_\d+$", "_*", re.sub(r"\[\d+\]$", "[*]", first))


def tally(instances, drivers, macro_pins):
    units = defaultdict(lambda: Counter())
    sources = Counter()
    cache = {}
    for name, (cell, pins, _) in instances.items():
        if cell.startswith(GATE):
            units[unit_of(name)]["gates"] += 1
        if not cell.startswith(SEQUENTIAL):
            continue
        unit = units[unit_of(name)]
        if "CLK" not in pins or pins["CLK"][0] == "const":
            raise NetlistError(f"flop {name} ({cell}) has no clock net on CLK")
        try:
            kind, source = trace(pins["CLK"], instances, drivers, macro_pins, cache)
        except NetlistError as error:
            raise NetlistError(f"flop {name}: {error}") from None
        unit["flops"] += 1
        if kind == "gated":
            unit["gated"] += 1
            sources["clock gates"] += 1
        elif kind == "port":
            unit["port"] += 1
            sources[f"port {source}"] += 1
        elif kind == "divided":
            unit["divided"] += 1
            sources[f"flop {source}, divided"] += 1
        else:
            unit["other"] += 1
            sources[f"{kind} {source}" if kind != "constant" else f"constant {source}"] += 1
    return units, sources


# Output

def share(gated, flops):
    return f"{100.0 * gated / flops:.1f}" if flops else "-"


def rows_of(units):
    order = sorted((name for name in units if name != "(top)"), key=str.lower)
    if "(top)" in units:
        order.append("(top)")
    rows = []
    for name in order:
        unit = units[name]
        rows.append([name, unit["flops"], unit["gated"], share(unit["gated"], unit["flops"]), unit["gates"],
                     unit["port"], unit["divided"], unit["other"]])
    total = sum(units.values(), Counter())
    rows.append(["total", total["flops"], total["gated"], share(total["gated"], total["flops"]), total["gates"],
                 total["port"], total["divided"], total["other"]])
    return rows


HEADER = ["Unit", "Flops", "Gated", "Share (%)", "Gates", "Port clock", "Divided", "Mux or logic"]


def simple_table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(text).rstrip()

    body = [line(row) for row in cells[1:]]
    if len(body) > 1 and body[-1].startswith("total"):
        body.insert(-1, rule.replace("=", "-"))
    return "\n".join([rule, line(cells[0]), rule, *body, rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--csv", help="also write the table to this file")
    args = parser.parse_args()

    try:
        tokens, modules = parse(args.netlist)
        module, instances, drivers, macro_pins = connect(modules, tokens)
        units, sources = tally(instances, drivers, macro_pins)
    except (NetlistError, OSError) as error:
        sys.exit(f"gate_share: {error}")
    rows = rows_of(units)
    if rows[-1][1] == 0:
        sys.exit(f"gate_share: {args.netlist}: no flops in {module.name}")

    print(f"{module.name} ({args.netlist})\n")
    print(simple_table(HEADER, rows))
    print()
    source_rows = [[source, count] for source, count in sorted(sources.items(), key=lambda item: -item[1])]
    print(simple_table(["Clock source of a flop", "Flops"], source_rows))

    if args.csv:
        with open(args.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(HEADER)
            writer.writerows(rows)


if __name__ == "__main__":
    main()
