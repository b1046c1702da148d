#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every chain, in Icarus Verilog."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = "fakeregfile_128x64"
SRAM_MODEL = os.path.join(ROOT, "rtl", "models", f"{SRAM}.sv")

FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
OTHER_VT = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Every chain carries 64 fixed bits first, so each one shows runs of 0s and
# 1s and both alternations. Runs of pseudo-random length follow, different
# for each chain. We keep them long because each change of the scan data
# toggles the logic behind every flop it passes, which sets the run time.
FIXED_PATTERN = "0" * 16 + "1" * 16 + "01" * 8 + "0011" * 4
WINDOW = len(FIXED_PATTERN) + 64
SHORTEST_RUN = 8
LONGEST_RUN = 40

# Flop outputs get a clock-to-output delay in simulation. The kit's models
# switch QN in the same time step as CLK, so a flop behind a deeper clock
# path could take its neighbour's new value and drop a bit.
CLOCK_TO_OUTPUT_NS = 0.05
SHIFT_PERIOD_NS = 10


class NetlistError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<sized>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
    return tokens


def constant_bits(literal):
    size_text, _, rest = literal.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4}.get(rest[0].lower())
    digits = rest[1:].replace("_", "").lower()
    if base is None:
        if not digits.isdigit():
            raise NetlistError(f"unsupported constant {literal}")
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * base
            else:
                bits += bin(int(digit, 16))[2:].zfill(base)
    size = int(size_text) if size_text else max(len(bits), 32)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits[-size:].rjust(size, fill)
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.declared = {}
        self.direction = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, master, name, master_span):
        self.master = master
        self.name = name
        self.master_span = master_span
        self.pins = {}
        self.spans = {}


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def fail(self, message):
        if self.index < len(self.tokens):
            offset = self.tokens[self.index][2]
            line = self.text.count("\n", 0, offset) + 1
            found = self.tokens[self.index][1]
        else:
            line = self.text.count("\n") + 1
            found = "end of file"
        raise NetlistError(f"{self.path}:{line}: {message}, found '{found}'")

    def peek(self, ahead=0):
        if self.index + ahead < len(self.tokens):
            return self.tokens[self.index + ahead]
        return ("end", "", len(self.text), len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value) or \
                (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}")
        self.index += 1
        return token

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "symbol":
            self.index += 1
            return True
        return False

    def integer(self):
        return int(self.take(kind="number")[1])

    def skip_parameters(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            if token[1] == "(" and token[0] == "symbol":
                depth += 1
            elif token[1] == ")" and token[0] == "symbol":
                depth -= 1

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail("expected module")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1], self.path)
        if self.accept("#"):
            self.skip_parameters()
        if self.accept("("):
            if not self.accept(")"):
                while True:
                    if self.peek()[1] in ("input", "output", "inout"):
                        self.fail("ANSI port declarations are not read")
                    module.ports.append(self.take(kind="name")[1])
                    if self.accept(")"):
                        break
                    self.take(",")
        self.take(";")
        while not (self.peek()[0] == "name" and self.peek()[1] == "endmodule"):
            self.item(module)
        self.take("endmodule")
        for port in module.ports:
            if port not in module.direction:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module, direction):
        if self.peek()[1] in ("wire", "reg") and direction in ("input", "output", "inout"):
            self.index += 1
        bounds = None
        if self.accept("["):
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take(kind="name")[1]
            if direction in ("input", "output", "inout"):
                module.direction[name] = direction
                if bounds is not None or name not in module.declared:
                    module.declared[name] = bounds
            elif name not in module.declared or bounds is not None:
                module.declared[name] = bounds
            if self.accept(";"):
                return
            self.take(",")

    def item(self, module):
        keyword = self.peek()
        if keyword[0] != "name":
            self.fail("expected a declaration, assign or instance")
        word = keyword[1]
        if word in ("input", "output", "inout", "wire", "tri", "reg"):
            self.index += 1
            self.declaration(module, word)
        elif word in ("supply0", "supply1"):
            self.index += 1
            level = "0" if word == "supply0" else "1"
            while True:
                name = self.take(kind="name")[1]
                module.declared[name] = None
                module.assigns.append(([(name, None)], [("const", level)]))
                if self.accept(";"):
                    break
                self.take(",")
        elif word == "assign":
            self.index += 1
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                module.assigns.append((left, right))
                if self.accept(";"):
                    break
                self.take(",")
        elif word in ("module", "endmodule", "always", "initial", "generate", "function",
                      "task", "parameter", "localparam", "specify", "primitive"):
            self.fail(f"'{word}' is not part of a gate-level netlist")
        else:
            self.instance(module)

    def instance(self, module):
        master_token = self.take(kind="name")
        if self.accept("#"):
            self.skip_parameters()
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.fail("instance arrays are not read")
        instance = Instance(master_token[1], name, (master_token[2], master_token[3]))
        self.take("(")
        if not self.accept(")"):
            while True:
                if not self.accept("."):
                    self.fail("expected a named connection")
                pin = self.take(kind="name")[1]
                open_token = self.take("(")
                if self.peek()[1] == ")":
                    instance.pins[pin] = None
                else:
                    instance.pins[pin] = self.expression()
                close_token = self.take(")")
                instance.spans[pin] = (open_token[3], close_token[2])
                if self.accept(")"):
                    break
                self.take(",")
        self.take(";")
        module.instances.append(instance)

    def expression(self):
        token = self.peek()
        if token[0] == "symbol" and token[1] == "{":
            self.index += 1
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.accept("}"):
                    return bits
                self.take(",")
        if token[0] == "sized":
            self.index += 1
            return constant_bits(token[1])
        if token[0] == "name":
            self.index += 1
            name = token[1]
            if self.accept("["):
                high = self.integer()
                low = high
                if self.accept(":"):
                    low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            return [("whole", name)]
        self.fail("expected a net, constant or concatenation")


def bits_of(module, reference):
    """Expands a whole-net reference with the module's declared range."""
    expanded = []
    for bit in reference:
        if bit[0] == "whole":
            bounds = module.declared.get(bit[1])
            if bounds is None:
                expanded.append((bit[1], None))
            else:
                msb, lsb = bounds
                step = -1 if msb >= lsb else 1
                expanded += [(bit[1], index) for index in range(msb, lsb + step, step)]
        else:
            expanded.append(bit)
    return expanded


def port_bits(module, port):
    return bits_of(module, [("whole", port)])


def read_netlists(paths):
    modules = {}
    texts = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        texts[path] = text
        for module in Parser(text, path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice "
                                   f"({modules[module.name].path} and {path})")
            modules[module.name] = module
    return modules, texts


# Flat connectivity

class Design:
    """The design flattened below its top module, with nets merged by union-find."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.parent = []
        self.node = {}
        self.leaves = []
        self.module_count = {}
        self.flatten(self.top, "")

    def new_node(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def net(self, path, bit):
        # Each constant stays a net of its own, so that tied pins are not joined
        if bit[0] == "const":
            return self.new_node()
        key = (path, bit)
        node = self.node.get(key)
        if node is None:
            node = self.new_node()
            self.node[key] = node
        return node

    def flatten(self, module, path):
        self.module_count[module.name] = self.module_count.get(module.name, 0) + 1
        for left, right in module.assigns:
            left_bits = bits_of(module, left)
            right_bits = bits_of(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.path}: assign of {len(right_bits)} bits to "
                                   f"{len(left_bits)} in {module.name}")
            for left_bit, right_bit in zip(left_bits, right_bits):
                self.union(self.net(path, left_bit), self.net(path, right_bit))
        for instance in module.instances:
            child = self.modules.get(instance.master)
            child_path = path + instance.name
            if child is None:
                pins = {}
                for pin, reference in instance.pins.items():
                    if reference is not None:
                        pins[pin] = [self.net(path, bit) for bit in bits_of(module, reference)]
                self.leaves.append((child_path, instance.master, pins, module.name, instance))
                continue
            for pin, reference in instance.pins.items():
                if pin not in child.direction:
                    raise NetlistError(f"{module.path}: {child.name} has no port {pin} "
                                       f"(instance {child_path})")
                if reference is None:
                    continue
                outer = bits_of(module, reference)
                inner = port_bits(child, pin)
                if len(outer) != len(inner):
                    raise NetlistError(f"{module.path}: {len(outer)} bits on {len(inner)}-bit "
                                       f"port {pin} of {child_path}")
                for outer_bit, inner_bit in zip(outer, inner):
                    self.union(self.net(path, outer_bit), self.net(child_path + "/", inner_bit))
            self.flatten(child, child_path + "/")


# Chain tracing

class Chains:
    def __init__(self, design, scan_in, scan_out):
        self.design = design
        top = design.top
        for port, direction in ((scan_in, "input"), (scan_out, "output")):
            if top.direction.get(port) != direction:
                raise NetlistError(f"{top.name} has no {direction} port {port}")
        self.inputs = [design.find(design.net("", bit)) for bit in port_bits(top, scan_in)]
        self.outputs = [design.find(design.net("", bit)) for bit in port_bits(top, scan_out)]
        self.input_index = {bit[1] if bit[1] is not None else 0: position
                            for position, bit in enumerate(port_bits(top, scan_in))}
        self.output_index = {bit[1] if bit[1] is not None else 0: position
                             for position, bit in enumerate(port_bits(top, scan_out))}
        self.output_at = {}
        for index, position in self.output_index.items():
            self.output_at[self.outputs[position]] = index
        if len(self.output_at) != len(self.outputs):
            raise NetlistError(f"two {scan_out} bits share one net")

        # Loads that can carry a chain
        self.loads = {}
        self.flops = []
        self.latches = []
        for leaf, (_, master, pins, _, _) in enumerate(design.leaves):
            if FLOP.match(master):
                self.flops.append(leaf)
            elif LATCH.match(master):
                self.latches.append(leaf)
            if FLOP.match(master) and "SI" in pins:
                pin = "SI"
            elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
                pin = "A"
            else:
                continue
            root = design.find(pins[pin][0])
            self.loads.setdefault(root, []).append((leaf, pin))

    def reach(self, root):
        """SI pins and scan outputs that a net reaches through buffers and inverters."""
        design = self.design
        found = []
        queue = [(root, 0)]
        seen = {root}
        while queue:
            net, parity = queue.pop()
            if net in self.output_at:
                found.append(("out", self.output_at[net], parity))
            for leaf, pin in self.loads.get(net, []):
                _, master, pins, _, _ = design.leaves[leaf]
                if pin == "SI":
                    found.append(("flop", leaf, parity))
                    continue
                if "Y" not in pins:
                    continue
                after = design.find(pins["Y"][0])
                if after not in seen:
                    seen.add(after)
                    queue.append((after, parity ^ (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, index):
        """Returns (flop leaves in shift order, inversion parity, problem or None)."""
        design = self.design
        position = self.input_index.get(index)
        if position is None:
            return [], 0, f"no scan input bit {index}"
        net = self.inputs[position]
        order = []
        on_chain = set()
        parity = 0
        while True:
            found = self.reach(net)
            where = (f"after {design.leaves[order[-1]][0]}" if order else "at its scan input")
            if not found:
                return order, parity, f"ends {where}, which reaches no SI pin and no scan output"
            if len(found) > 1:
                names = ", ".join(design.leaves[item[1]][0] if item[0] == "flop"
                                  else f"scan output {item[1]}" for item in found[:4])
                return order, parity, f"forks {where} into {names}"
            kind, target, inversion = found[0]
            parity ^= inversion
            if kind == "out":
                if target != index:
                    return order, parity, f"ends at scan output {target}"
                return order, parity, None
            if target in on_chain:
                return order, parity, f"loops back to {design.leaves[target][0]}"
            order.append(target)
            on_chain.add(target)
            pins = design.leaves[target][2]
            if "QN" in pins:
                parity ^= 1
                net = design.find(pins["QN"][0])
            elif "Q" in pins:
                net = design.find(pins["Q"][0])
            else:
                return order, parity, f"{design.leaves[target][0]} drives nothing"


# Simulation

def model_modules(paths):
    """Module names and port directions of the kit's cell models."""
    modules = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule",
                        re.MULTILINE | re.DOTALL)
    declaration = re.compile(r"^\s*(input|output)\s+([^;]*);", re.MULTILINE)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            directions = {}
            for kind, names in declaration.findall(match.group(3)):
                for name in names.split(","):
                    directions[name.strip()] = kind
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            modules[match.group(1)] = (ports, directions)
    return modules


def run_bits(seed, count):
    generator = random.Random(seed)
    bits = ""
    value = 1
    while len(bits) < count:
        bits += str(value) * generator.randint(SHORTEST_RUN, LONGEST_RUN)
        value ^= 1
    return bits[:count]


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Miss(Exception):
    pass


def simulation_netlists(modules, texts, design, out, cut):
    """Writes the netlists as simulated, with each cell on a model that Icarus can run."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cell_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    cell_models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v")))
    cell_models.append(os.path.join(cell_dir, "empty.v"))
    if len(cell_models) < 2 or not all(os.path.isfile(path) for path in cell_models):
        raise Miss(f"no ASAP7 cell models in {cell_dir}")
    if not os.path.isfile(SRAM_MODEL):
        raise Miss(f"no SRAM model {SRAM_MODEL}")
    models = model_modules(cell_models)
    models[SRAM] = ([], {})

    # Cell names
    # The kit ships Verilog models for RVT only. LVT and SLVT cells take the
    # RVT model of the same name, which has the same function.
    used = {instance.master for module in modules.values() for instance in module.instances
            if instance.master not in modules}
    rename = {}
    wrappers = {}
    for master in sorted(used):
        model = master
        if model not in models:
            twin = OTHER_VT.match(master)
            model = twin.group(1) + "R" if twin else None
        if model not in models:
            raise Miss(f"no simulation model for cell {master}")
        if FLOP.match(master):
            wrapper = f"{model}_shift_model"
            if wrapper not in wrappers:
                wrappers[wrapper] = delayed_flop(wrapper, model, *models[model])
            model = wrapper
        if model != master:
            rename[master] = model

    edits = {path: [] for path in texts}
    for module in modules.values():
        for instance in module.instances:
            if instance.master in rename:
                edits[module.path].append((*instance.master_span, rename[instance.master]))
    if cut is not None:
        name, _, _, module_name, instance = design.leaves[cut]
        edits[modules[module_name].path].append((*instance.spans["SI"], ""))

    sources = []
    for number, (path, text) in enumerate(texts.items()):
        pieces = []
        last = 0
        for begin, end, replacement in sorted(edits[path]):
            pieces.append(text[last:begin])
            pieces.append(replacement)
            last = end
        pieces.append(text[last:])
        copy = os.path.join(out, f"netlist_{number}.v")
        with open(copy, "w") as handle:
            handle.write("`timescale 1ns/1ps\n" + "".join(pieces))
        sources.append(copy)
    cells = os.path.join(out, "shift_models.v")
    with open(cells, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n\n".join(wrappers.values()) + "\n")
    sources.append(cells)
    if SRAM in used:
        sources.append(SRAM_MODEL)
    return sources, cell_models


def delayed_flop(wrapper, model, ports, directions):
    outputs = [port for port in ports if directions.get(port) == "output"]
    body = [f"module {wrapper} ({', '.join(ports)});"]
    for port in ports:
        body.append(f"  {directions.get(port, 'input')} {port};")
    for port in outputs:
        body.append(f"  wire {port}_undelayed;")
        body.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_undelayed;")
    pins = ", ".join(f".{port}({port}_undelayed)" if port in outputs else f".{port}({port})"
                     for port in ports)
    body.append(f"  {model} flop ({pins});")
    body.append("endmodule")
    return "\n".join(body)


def write_testbench(path, top, clock, settings, others, scan_in, scan_out, cycles, stimulus_file,
                    trace_file):
    width_in = len(port_bits(top, scan_in))
    width_out = len(port_bits(top, scan_out))
    connections = []
    for port in top.ports:
        if port == clock:
            actual = "clock"
        elif port == scan_in:
            actual = "scan_data"
        elif port == scan_out:
            actual = "scan_result"
        elif top.direction[port] == "input":
            actual = f"{{{len(port_bits(top, port))}{{1'b{settings.get(port, others)}}}}}"
        else:
            actual = ""
        connections.append(f"    .{escape(port)}({actual})")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        "",
        "  reg clock = 1'b0;",
        f"  reg [{width_in - 1}:0] scan_data;",
        f"  wire [{width_out - 1}:0] scan_result;",
        f"  reg [{width_in - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "",
        f"  {escape(top.name)} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Sample scan_out and change scan_in 1 ns before each rising edge",
        "  initial begin",
        f"    $readmemb(\"{stimulus_file}\", stimulus);",
        f"    trace = $fopen(\"{trace_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{SHIFT_PERIOD_NS // 2 - 1};",
        "      $fwrite(trace, \"%b\\n\", scan_result);",
        "      scan_data = stimulus[cycle];",
        "      #1 clock = 1'b1;",
        f"      #{SHIFT_PERIOD_NS // 2} clock = 1'b0;",
        "    end",
        "    $fwrite(trace, \"done\\n\");",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_tool(command, log, timeout, what):
    start = time.time()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Miss(f"{what} ran past {timeout} s")
    except OSError as error:
        raise Miss(f"{what} did not start: {error}")
    output = run.stdout + run.stderr
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    if run.returncode != 0:
        print("\n".join(output.splitlines()[-20:]))
        raise Miss(f"{what} exited with {run.returncode} (see {log})")
    return output, time.time() - start


def chain_result(seen, sent, length, parity):
    """Shift length and polarity found in the samples, and what went wrong."""
    cycles = len(sent)
    flipped = sent.translate(str.maketrans("01", "10"))
    shifted = None
    for delay in range(0, cycles - len(FIXED_PATTERN) + 1):
        for inversion, expected in ((0, sent), (1, flipped)):
            if seen[delay:] == expected[:cycles - delay]:
                shifted = (delay, inversion)
                break
        if shifted:
            break

    loaded = seen[length:]
    expected = flipped if parity else sent
    unknown = sum(1 for value in loaded if value not in "01")
    wrong = sum(1 for got, want in zip(loaded, expected) if got != want)
    problems = []
    if shifted is None:
        problems.append("no shift length matches")
    elif shifted[0] != length:
        problems.append(f"shifts in {shifted[0]} cycles")
    elif shifted[1] != parity:
        problems.append("comes out with the wrong polarity")
    if wrong:
        problems.append(f"{wrong} of {len(loaded)} bits wrong")
    if unknown:
        problems.append(f"{unknown} X or Z")
    return (shifted[0] if shifted else "none"), len(loaded), problems


def flush(arguments, settings):
    misses = []

    # Netlists and chains
    start = time.time()
    try:
        modules, texts = read_netlists(arguments.netlist)
        design = Design(modules, arguments.top)
        for port in [arguments.clock] + list(settings):
            if design.top.direction.get(port) != "input":
                raise NetlistError(f"{arguments.top} has no input port {port}")
        chains = Chains(design, arguments.scan_in, arguments.scan_out)
    except NetlistError as error:
        raise Miss(f"netlist: {error}")
    print(f"read {len(arguments.netlist)} netlist(s) in {time.time() - start:.1f} s: "
          f"{len(design.leaves)} cells, {len(chains.flops)} flops, "
          f"{len(chains.inputs)} scan inputs, {len(chains.outputs)} scan outputs")
    hidden = sorted({leaf[1] for leaf in design.leaves
                     if not KIT_CELL.search(leaf[1]) and leaf[1] != SRAM})
    if hidden:
        misses.append(f"no netlist for {', '.join(hidden)}, so no chain or flop inside is seen")
    if chains.latches:
        print(f"note: {len(chains.latches)} latches, which no chain is expected to hold")
    if len(chains.inputs) != len(chains.outputs):
        misses.append(f"{len(chains.inputs)} scan inputs against {len(chains.outputs)} "
                      f"scan outputs")

    indices = sorted(chains.input_index)
    traced = {}
    for index in indices:
        order, parity, problem = chains.trace(index)
        traced[index] = (order, parity)
        if problem:
            misses.append(f"chain {index} {problem} (after {len(order)} flops)")
    on_chains = sum(len(order) for order, _ in traced.values())
    held = set()
    for order, _ in traced.values():
        held.update(order)
    if len(held) != on_chains:
        misses.append(f"{on_chains - len(held)} flops sit on two chains")
    if on_chains != len(chains.flops):
        stray = [design.leaves[leaf][0] for leaf in chains.flops if leaf not in held][:5]
        misses.append(f"chains hold {on_chains} flops and the netlist has {len(chains.flops)}, "
                      f"not on a chain: {', '.join(stray)}")
    else:
        print(f"chains hold all {on_chains} flops")
    if misses:
        return misses

    # Bad input
    cut = None
    if arguments.break_chain is not None:
        order = traced.get(arguments.break_chain, ([], 0))[0]
        if not order:
            raise Miss(f"--break-chain {arguments.break_chain}: no such chain")
        middle = len(order) // 2
        cut = order[middle]
        name, _, _, module_name, _ = design.leaves[cut]
        print(f"bad input: SI of {name}, flop {middle + 1} of {len(order)} on chain "
              f"{arguments.break_chain}, left open in module {module_name}, which the design "
              f"holds {design.module_count[module_name]} time(s)")

    os.makedirs(arguments.out, exist_ok=True)
    sources, cell_models = simulation_netlists(modules, texts, design, arguments.out, cut)

    # Stimulus
    longest = max(len(order) for order, _ in traced.values())
    cycles = longest + WINDOW
    streams = {index: FIXED_PATTERN + run_bits(index, cycles - len(FIXED_PATTERN))
               for index in indices}
    input_bits = port_bits(design.top, arguments.scan_in)
    stimulus = os.path.join(arguments.out, "stimulus.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[bit[1] if bit[1] is not None else 0][cycle]
                                 for bit in input_bits) + "\n")

    testbench = os.path.join(arguments.out, "scan_flush_tb.v")
    trace_file = os.path.join(arguments.out, "scan_out.trace")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    write_testbench(testbench, design.top, arguments.clock, settings, arguments.others,
                    arguments.scan_in, arguments.scan_out, cycles,
                    os.path.abspath(stimulus), os.path.abspath(trace_file))

    # Compile and run
    image = os.path.join(arguments.out, "scan_flush.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb", testbench] + sources
    for path in cell_models:
        command += ["-l", path]
    compile_log = os.path.join(arguments.out, "compile.log")
    output, seconds = run_tool(command, compile_log, arguments.timeout, "iverilog")
    # A width mismatch or an undriven port only warns in Icarus
    warnings = [line for line in output.splitlines() if "warning" in line.lower()]
    if warnings:
        print("\n".join(warnings[:20]))
        raise Miss(f"iverilog gave {len(warnings)} warnings (see {compile_log})")
    print(f"compiled in {seconds:.0f} s")

    simulate_log = os.path.join(arguments.out, "simulate.log")
    _, seconds = run_tool(["vvp", "-n", image], simulate_log, arguments.timeout, "simulation")
    print(f"simulated {cycles} shift cycles in {seconds:.0f} s")

    # Chains
    try:
        with open(trace_file) as handle:
            rows = handle.read().split()
    except OSError:
        rows = []
    if len(rows) != cycles + 1 or rows[-1] != "done" or \
            any(len(row) != len(chains.outputs) for row in rows[:-1]):
        raise Miss(f"the simulation wrote {max(len(rows) - 1, 0)} of {cycles} scan_out samples")
    output_bits = port_bits(design.top, arguments.scan_out)
    column = {bit[1] if bit[1] is not None else 0: position
              for position, bit in enumerate(output_bits)}
    failed = 0
    for index in indices:
        order, parity = traced[index]
        seen = "".join(row[column[index]] for row in rows[:-1])
        measured, checked, problems = chain_result(seen, streams[index], len(order), parity)
        status = "pass" if not problems else "FAIL " + ", ".join(problems)
        print(f"chain {index}: traced {len(order)} flops, inversion "
              f"{'odd' if parity else 'even'}, shifted length {measured}, "
              f"{checked} bits checked: {status}")
        if problems:
            failed += 1
    if failed:
        misses.append(f"{failed} of {len(indices)} chains failed the flush")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist, repeated for the partition netlist of a top")
    parser.add_argument("--top", required=True, help="module to simulate")
    parser.add_argument("--clock", required=True, help="input port that takes the shift clock")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="hold an input at 0, 1 or x, such as test_mode=1")
    parser.add_argument("--others", default="0", choices=["0", "1", "x"],
                        help="value of every other input")
    parser.add_argument("--out", required=True, help="build folder for the testbench and logs")
    parser.add_argument("--timeout", type=int, default=1800,
                        help="limit in seconds for compiling and for simulating")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="leave open the SI pin in the middle of chain N in the simulated copy")
    arguments = parser.parse_args()

    try:
        settings = {}
        for item in arguments.set:
            port, _, value = item.partition("=")
            if value not in ("0", "1", "x"):
                raise Miss(f"--set {item}: the value must be 0, 1 or x")
            settings[port] = value
        misses = flush(arguments, settings)
    except Miss as miss:
        misses = [str(miss)]
    for miss in misses:
        print(f"MISS {miss}")
    print("SCAN FLUSH PASS" if not misses else "SCAN FLUSH FAIL")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
