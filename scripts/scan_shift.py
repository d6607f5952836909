#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CLOCK_PORTS = ("clk", "pclk")
RESET_PORTS = ("rst_n", "presetn")
PERIOD_NS = 10
MARGIN = 128
SEED = 1

# The kit's cells have zero delay, so a flop's output would change in the same time step as the clock behind a
# deeper branch of the tree, and the next flop would take the new bit. Every flop and latch output is delayed by
# this much instead, well inside the half period.
OUTPUT_DELAY_NS = 0.1

VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


class ScanError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# netlist reading

def tokens(text, path):
    result = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            excerpt = text[position:position + 40].split("\n")[0]
            raise ScanError(f"{path}:{line}: unparsed text: {excerpt}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            result.append(("word", value[1:], line))
        elif kind not in ("space", "comment", "attribute"):
            result.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return result


def constant_bits(text):
    match = re.fullmatch(r"([0-9]*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return None
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    base = match.group(2).lower()
    if base == "b":
        bits = digits
    elif base == "h" and not re.search("[xz?]", digits):
        bits = format(int(digits, 16), "b")
    elif base == "d" and digits.isdigit():
        bits = format(int(digits), "b")
    elif base == "o" and not re.search("[xz?]", digits):
        bits = format(int(digits, 8), "b")
    else:
        return None
    bits = bits.replace("?", "z")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ScanError(f"{path}: cannot read: {error}")
    stream = tokens(text, path)
    modules = {}
    module = None
    index = 0

    def fail(message, at=None):
        at = index if at is None else at
        line = stream[min(at, len(stream) - 1)][2] if stream else 0
        raise ScanError(f"{path}:{line}: {message}")

    def peek(offset=0):
        position = index + offset
        return stream[position][1] if position < len(stream) else None

    def take(value=None):
        nonlocal index
        if index >= len(stream):
            fail("unexpected end of file")
        if value is not None and stream[index][1] != value:
            fail(f"expected '{value}', found '{stream[index][1]}'")
        index += 1
        return stream[index - 1]

    def number():
        kind, value, _ = take()
        if kind != "number" or not value.isdigit():
            fail(f"expected a number, found '{value}'", index - 1)
        return int(value)

    def bit_range():
        take("[")
        msb = number()
        take(":")
        lsb = number()
        take("]")
        return msb, lsb

    def expression():
        if peek() == "{":
            take("{")
            if stream[index][0] == "number" and peek(1) == "{":
                count = number()
                take("{")
                inner = expression()
                while peek() == ",":
                    take(",")
                    inner += expression()
                take("}")
                take("}")
                return inner * count
            parts = expression()
            while peek() == ",":
                take(",")
                parts += expression()
            take("}")
            return parts
        kind, value, _ = take()
        if kind == "number":
            bits = constant_bits(value)
            if bits is None:
                fail(f"unsupported constant {value}", index - 1)
            return bits
        if kind != "word":
            fail(f"unparsed expression at '{value}'", index - 1)
        if peek() == "[":
            take("[")
            first = number()
            if peek() == ":":
                take(":")
                second = number()
                take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{bit}]" for bit in range(first, second + step, step)]
            take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)

    while index < len(stream):
        kind, value, line = stream[index]
        if value == "module" and module is None:
            take()
            module = Module(take()[1])
            if module.name in modules:
                fail(f"module {module.name} defined twice")
            if peek() == "(":
                take("(")
                while peek() != ")":
                    module.port_order.append(take()[1])
                    if peek() == ",":
                        take(",")
                take(")")
            take(";")
            continue
        if module is None:
            fail(f"'{value}' outside a module")
        if value == "endmodule":
            take()
            modules[module.name] = module
            module = None
            continue
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            take()
            span = bit_range() if peek() == "[" else None
            while True:
                name = take()[1]
                if span:
                    module.ranges[name] = span
                if value in ("input", "output", "inout"):
                    module.directions[name] = value
                if peek() == ",":
                    take(",")
                    continue
                break
            take(";")
            continue
        if value == "assign":
            take()
            while True:
                left = expression()
                take("=")
                right = expression()
                if len(left) != len(right):
                    fail(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
                if peek() == ",":
                    take(",")
                    continue
                break
            take(";")
            continue
        if kind == "word":
            cell_type = take()[1]
            if peek() == "#":
                fail(f"parameters on instance of {cell_type}")
            name = take()[1]
            take("(")
            pins = {}
            while peek() != ")":
                if peek() != ".":
                    fail(f"connection by position on {name}")
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell_type, name, pins))
            continue
        fail(f"unparsed statement starting '{value}'")
    if module is not None:
        raise ScanError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise ScanError(f"{path}: no module")
    for module in modules.values():
        for name in module.port_order:
            if name not in module.directions:
                raise ScanError(f"{path}: port {name} of {module.name} has no direction")
    return modules


# cell models

def read_models(cell_files, sim_files):
    kit = {}
    primitives = {}
    for path in cell_files:
        try:
            with open(path, encoding="ascii", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise ScanError(f"{path}: cannot read: {error}")
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M):
            if match.group(1) in kit:
                raise ScanError(f"{path}: module {match.group(1)} is also defined in another cell file")
            kit[match.group(1)] = match.group(0)
    if not kit:
        raise ScanError("no cell models in " + " ".join(cell_files))

    own = {}
    for path in sim_files:
        try:
            with open(path, encoding="ascii") as handle:
                text = handle.read()
        except OSError as error:
            raise ScanError(f"{path}: cannot read: {error}")
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M):
            own[match.group(1)] = match.group(0)
    return kit, primitives, own


def model_ports(text):
    """{port: (direction, bits)} of a cell or model, from either style of port declaration."""
    ports = {}
    pattern = r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\)\s*;)"
    for match in re.finditer(pattern, text, re.S):
        span = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", match.group(2))
        declared = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", match.group(2))
        for name in re.split(r"[\s,]+", declared.strip()):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                continue
            if span:
                msb, lsb = int(span.group(1)), int(span.group(2))
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                bits = [name]
            ports[name] = (match.group(1), bits)
    return ports


# The cell's timing checks are dropped, and the delayed copies of its inputs that they would drive are tied to the
# inputs, because Icarus reports the path conditions of some cells as unsupported.
def simulation_model(name, text):
    body, _, _ = text.partition("// Timing")
    if body == text:
        return re.sub(r"^module\s+\w+", f"module {name}", text)
    ports = {port: direction for port, (direction, _) in model_ports(body).items()}
    lines = [re.sub(r"^module\s+\w+", f"module {name}", body.rstrip())]
    for port in sorted(set(re.findall(r"\bdelayed_(\w+)\b", body))):
        if port in ports:
            lines.append(f"\tassign delayed_{port} = {port};")
    text = "\n".join(lines) + "\nendmodule\n"
    base = name.split("_ASAP7")[0]
    if SCAN_FLOP.match(base) or PLAIN_FLOP.match(base) or LATCH.match(base):
        outputs = [port for port, direction in ports.items() if direction == "output"]
        for output in outputs:
            text, count = re.subn(rf"^(\s*)buf \(({output}),", rf"\1buf #({OUTPUT_DELAY_NS}) (\2,", text,
                                  flags=re.M)
            if count != 1:
                raise ScanError(f"cell model {name}: output {output} is not driven by one buffer")
    return text


# chain tracing

class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.clocks = []
        self.lockups = 0
        self.problem = None

    def add_clock(self, clock, after_latch):
        if self.clocks and self.clocks[-1] != clock and not after_latch and self.problem is None:
            self.problem = f"changes clock from {self.clocks[-1]} to {clock} without a lockup latch"
        if not self.clocks or self.clocks[-1] != clock:
            self.clocks.append(clock)


class Level:
    """One module's connectivity, with the chains found in it."""

    def __init__(self, module, cell_ports, levels):
        self.module = module
        self.levels = levels
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            for a, b in zip(left, right):
                root_a, root_b = find(a), find(b)
                if root_a != root_b:
                    if root_a.startswith("1'b"):
                        root_a, root_b = root_b, root_a
                    parent[root_a] = root_b
        self.find = find

        self.loads = {}
        self.drivers = {}
        for position, (cell_type, name, pins) in enumerate(module.instances):
            if cell_type in levels:
                sub = levels[cell_type].module
                ports = {port: (sub.directions[port], sub.bits(port)) for port in sub.port_order}
            else:
                ports = cell_ports[cell_type]
            for pin, bits in pins.items():
                if pin not in ports:
                    raise ScanError(f"{module.name}: {name} ({cell_type}) has no pin {pin}")
                direction, pin_bits = ports[pin]
                if len(bits) != len(pin_bits):
                    raise ScanError(f"{module.name}: {name}.{pin} takes {len(pin_bits)} bits, "
                                    f"{len(bits)} are connected")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = find(bit)
                    if direction == "output":
                        self.drivers[net] = (position, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((position, pin_bit))
        for port in module.port_order:
            if module.directions[port] == "input":
                for bit in module.bits(port):
                    self.drivers[find(bit)] = (None, bit)
        self.output_ports = {}
        for port in module.port_order:
            if module.directions[port] == "output":
                for bit in module.bits(port):
                    self.output_ports.setdefault(find(bit), []).append(bit)

    def instance(self, position):
        return self.module.instances[position]

    def base(self, position):
        return self.instance(position)[0].split("_ASAP7")[0]

    def net_of(self, position, pin_bit):
        cell_type, _, pins = self.instance(position)
        if cell_type in self.levels:
            sub = self.levels[cell_type].module
            pin = pin_bit.split("[")[0]
            if not pins.get(pin):
                return None
            return self.find(pins[pin][sub.bits(pin).index(pin_bit)])
        bits = pins.get(pin_bit, [])
        return self.find(bits[0]) if bits else None

    def clock_root(self, position, pin_bit):
        """The input port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.net_of(position, pin_bit)
        for _ in range(64):
            if net is None or net not in self.drivers:
                raise ScanError(f"{self.module.name}: clock of {self.instance(position)[1]} has no driver")
            driver, pin = self.drivers[net]
            if driver is None:
                return pin
            base = self.base(driver)
            if CLOCK_GATE.match(base):
                net = self.net_of(driver, "CLK")
            elif BUFFER.match(base) or INVERTER.match(base):
                net = self.net_of(driver, "A")
            else:
                raise ScanError(f"{self.module.name}: clock of {self.instance(position)[1]} passes through "
                                f"{self.instance(driver)[0]} {self.instance(driver)[1]}")
        raise ScanError(f"{self.module.name}: clock trace from {self.instance(position)[1]} too deep")

    def successors(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, inversions))
            for position, pin in self.loads.get(net, []):
                cell_type = self.instance(position)[0]
                base = self.base(position)
                if cell_type in self.levels:
                    if pin in self.levels[cell_type].chains:
                        found.append(("level", (position, pin), inversions))
                elif SCAN_FLOP.match(base) and pin == "SI":
                    found.append(("flop", position, inversions))
                elif LATCH.match(base) and pin == "D":
                    found.append(("latch", position, inversions))
                elif BUFFER.match(base) and pin == "A":
                    stack.append((self.net_of(position, "Y"), inversions))
                elif INVERTER.match(base) and pin == "A":
                    stack.append((self.net_of(position, "Y"), inversions + 1))
        return found

    def trace(self):
        self.chains = {}
        starts = [bit for port in self.module.port_order if port == "scan_in" for bit in self.module.bits(port)]
        for start in starts:
            chain = Chain(start)
            self.chains[start] = chain
            net = self.find(start)
            after_latch = False
            visited = set()
            last = start
            while True:
                found = self.successors(net)
                if len(found) != 1:
                    names = ", ".join(self.describe(item) for item in found)
                    if found:
                        chain.problem = f"the output of {last} feeds {len(found)} scan inputs ({names})"
                    else:
                        chain.problem = f"stops at {last}, whose output reaches no scan input or scan_out port"
                    break
                kind, item, inversions = found[0]
                chain.inversions += inversions
                if kind == "port":
                    chain.end = item
                    break
                if item in visited:
                    chain.problem = f"loops back to {self.describe(found[0])}"
                    break
                visited.add(item)
                if kind == "flop":
                    name = self.instance(item)[1]
                    chain.length += 1
                    chain.inversions += 1
                    chain.flops.append(name)
                    try:
                        chain.add_clock(self.clock_root(item, "CLK"), after_latch)
                    except ScanError as error:
                        chain.problem = str(error)
                        break
                    after_latch = False
                    net = self.net_of(item, "QN")
                    last = name
                elif kind == "latch":
                    name = self.instance(item)[1]
                    chain.lockups += 1
                    try:
                        chain.add_clock(self.clock_root(item, "CLK"), after_latch)
                    except ScanError as error:
                        chain.problem = str(error)
                        break
                    after_latch = True
                    net = self.net_of(item, "Q")
                    last = name
                else:
                    position, pin = item
                    cell_type, name, _ = self.instance(position)
                    sub = self.levels[cell_type].chains[pin]
                    if sub.problem or sub.end is None:
                        chain.problem = f"passes {name} chain {pin}, which is broken"
                        break
                    chain.length += sub.length
                    chain.inversions += sub.inversions
                    chain.lockups += sub.lockups
                    chain.flops.extend(f"{name}/{flop}" for flop in sub.flops)
                    try:
                        for clock in sub.clocks:
                            chain.add_clock(self.clock_root(position, clock), after_latch)
                    except ScanError as error:
                        chain.problem = str(error)
                        break
                    after_latch = False
                    net = self.net_of(position, sub.end)
                    last = f"{name}/{sub.end}"
                if net is None:
                    chain.problem = f"{last} has no output net"
                    break
        return self.chains

    def describe(self, item):
        kind, value, _ = item
        if kind == "port":
            return value
        if kind == "level":
            return f"{self.instance(value[0])[1]}/{value[1]}"
        return self.instance(value)[1]

    def sequential(self, prefix=""):
        """(name, is scan flop) of every flop of this level and the levels below."""
        result = []
        for cell_type, name, _ in self.module.instances:
            if cell_type in self.levels:
                result.extend(self.levels[cell_type].sequential(f"{prefix}{name}/"))
                continue
            base = cell_type.split("_ASAP7")[0]
            if SCAN_FLOP.match(base) or PLAIN_FLOP.match(base):
                result.append((prefix + name, bool(SCAN_FLOP.match(base))))
        return result


# testbench

def testbench(top, cycles, seed):
    width = len(top.bits("scan_in"))
    clocks = [port for port in CLOCK_PORTS if port in top.directions]
    resets = [port for port in RESET_PORTS if port in top.directions]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for clock in clocks:
        lines.append(f"reg {clock} = 1'b0;")
    for reset in resets:
        lines.append(f"reg {reset} = 1'b0;")
    lines.append("reg scan_en = 1'b0;")
    if "test_mode" in top.directions:
        lines.append("reg test_mode = 1'b0;")
    lines.append(f"reg [{width - 1}:0] scan_in = {width}'d0;")
    lines.append(f"wire [{width - 1}:0] scan_out;")
    lines.append("integer seed;")
    lines.append("integer cycle;")
    lines.append("integer bit_index;")
    lines.append("")

    connections = []
    for port in top.port_order:
        if port in clocks or port in resets or port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif top.directions[port] == "input":
            connections.append(f"    .{port}({len(top.bits(port))}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(f"{top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")

    half = PERIOD_NS / 2
    for clock in clocks:
        lines.append(f"always #{half} {clock} = ~{clock};")
    lines.append("")

    reference = clocks[0]
    lines += [
        "initial begin",
        f"    seed = {seed};",
        f"    repeat (8) @(negedge {reference});",
    ]
    for reset in resets:
        lines.append(f"    {reset} = 1'b1;")
    lines.append(f"    repeat (4) @(negedge {reference});")
    if "test_mode" in top.directions:
        lines.append("    test_mode = 1'b1;")
    lines += [
        "    scan_en = 1'b1;",
        f"    repeat (2) @(negedge {reference});",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"        @(negedge {reference});",
        f"        for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1)",
        "            scan_in[bit_index] = $random(seed);",
        "        #1;",
        "        $display(\"shift %b %b\", scan_in, scan_out);",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def measure(stream_in, stream_out, longest):
    """Delay and inversion at which scan_out repeats scan_in over the whole stream, or None."""
    invert = str.maketrans("01", "10")
    total = len(stream_in)
    for delay in range(0, min(longest, total - MARGIN) + 1):
        target = stream_out[delay:]
        source = stream_in[:total - delay]
        if target == source:
            return delay, False
        if target == source.translate(invert):
            return delay, True
    return None


def run(command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise ScanError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} ran past {timeout} s (see {log})")
    with open(log, errors="replace") as handle:
        text = handle.read()
    return result.returncode, text, time.monotonic() - start


def load(paths, cell_files, model_files):
    """The top module, its chains and flops, and the text of the cell models it needs."""
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ScanError(f"{path}: no such netlist")
        for name, module in read_netlist(path).items():
            if name in modules:
                raise ScanError(f"{path}: module {name} is defined in two netlists")
            modules[name] = module
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    roots = sorted(name for name in modules if name not in used)
    if len(roots) != 1:
        raise ScanError(f"the netlists have {len(roots)} top modules: {' '.join(roots)}")
    top = modules[roots[0]]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.directions:
            raise ScanError(f"{top.name} has no {port} port")
    if len(top.bits("scan_in")) != len(top.bits("scan_out")):
        raise ScanError(f"{top.name} has {len(top.bits('scan_in'))} scan inputs and "
                        f"{len(top.bits('scan_out'))} scan outputs")
    if not any(port in top.directions for port in CLOCK_PORTS):
        raise ScanError(f"{top.name} has none of the clock ports {' '.join(CLOCK_PORTS)}")

    # models of the cells in use
    kit, primitives, own = read_models(cell_files, model_files)
    cell_ports = {}
    cell_text = ["`timescale 1ns/1ps", ""] + list(primitives.values())
    for cell_type in sorted(used - set(modules)):
        if cell_type in own:
            cell_ports[cell_type] = model_ports(own[cell_type])
            continue
        match = VT_SUFFIX.match(cell_type)
        source = match.group(1) + "R" if match else cell_type
        if source not in kit:
            raise ScanError(f"no model for cell type {cell_type}")
        model = simulation_model(cell_type, kit[source])
        cell_ports[cell_type] = model_ports(model)
        cell_text.append(model)

    # chains, lowest level first
    levels = {}
    pending = dict(modules)
    while pending:
        ready = [name for name, module in pending.items()
                 if all(cell not in pending or cell == name for cell, _, _ in module.instances)]
        if not ready:
            raise ScanError("the netlists' modules instantiate each other")
        for name in ready:
            levels[name] = Level(pending.pop(name), cell_ports, levels)
            levels[name].trace()
    return top, levels[top.name], "\n".join(cell_text)


def simulate(top, chains, paths, model_files, cell_text, folder, seed, timeout):
    """Per-cycle scan_in and scan_out strings, MSB first, and the compile and run times."""
    os.makedirs(folder, exist_ok=True)
    longest = max([chain.length for chain in chains.values() if chain.problem is None] + [0])
    cycles = longest + MARGIN
    bench = os.path.join(folder, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(top, cycles, seed))
    models = os.path.join(folder, "cells.v")
    with open(models, "w") as handle:
        handle.write(cell_text)

    binary = os.path.join(folder, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary, bench, *model_files, *paths, models]
    status, text, compile_seconds = run(command, os.path.join(folder, "compile.log"), 3600)
    failure = re.compile(r": (error|sorry)\b|error\(s\)|syntax error|I give up")
    if status or failure.search(text):
        lines = [line for line in text.splitlines() if failure.search(line)][:10]
        raise ScanError("iverilog failed:\n" + "\n".join(lines or text.splitlines()[-10:]))
    warnings = len(re.findall(r"warning", text, re.I))

    status, text, run_seconds = run(["vvp", "-n", binary], os.path.join(folder, "run.log"), timeout)
    samples = [line.split()[1:] for line in text.splitlines() if line.startswith("shift ")]
    if status or not samples or samples[-1] != ["done"]:
        raise ScanError(f"vvp stopped early (status {status}):\n" + "\n".join(text.splitlines()[-10:]))
    samples.pop()
    width = len(top.bits("scan_in"))
    if len(samples) != cycles or any(len(sample) != 2 or len(sample[0]) != width or len(sample[1]) != width
                                     for sample in samples):
        raise ScanError(f"vvp printed {len(samples)} shift cycles of {width} chains, {cycles} expected")
    return samples, warnings, compile_seconds, run_seconds


def judge(top, level, samples, report):
    """Compares each scan_out stream with its scan_in stream and the netlist's chain; returns the problems."""
    problems = []
    cycles = len(samples)
    longest = cycles - MARGIN
    chains = level.chains
    report.append(f"{'chain':<13} {'end':<13} {'flops':>6}  {'polarity':<9} {'clock':<10} {'lockups':>7}  "
                  "measured")
    pairs = list(enumerate(zip(top.bits("scan_in"), top.bits("scan_out"))))
    for position, (start, end) in sorted(pairs, key=lambda pair: -pair[0]):
        chain = chains[start]
        stream_in = "".join(sample[0][position] for sample in samples)
        stream_out = "".join(sample[1][position] for sample in samples)
        polarity = "inverted" if chain.inversions % 2 else "true"
        if chain.problem:
            problems.append(f"{start}: {chain.problem}")
        elif chain.end != end:
            problems.append(f"{start} leads to {chain.end}, not {end}")

        if not re.search("01|10", stream_out):
            value = "x" if re.search("[xz]", stream_out[-MARGIN:]) else stream_out[-1:]
            measured = f"stuck at {value}"
            problems.append(f"{end} shows no activity (stuck at {value})")
        else:
            found = measure(stream_in, stream_out, longest)
            if found is None:
                measured = "no match"
                problems.append(f"{end} does not follow {start} at any delay up to {longest}")
            else:
                delay, inverted = found
                measured = f"{delay} {'inverted' if inverted else 'true'}"
                if chain.problem is None and (delay != chain.length or inverted != (chain.inversions % 2 == 1)):
                    problems.append(f"{end} follows {start} after {delay} cycles, "
                                    f"{'inverted' if inverted else 'true'}, but the netlist chain has "
                                    f"{chain.length} flops, {polarity}")
        flops = str(chain.length) if chain.problem is None else "?"
        polarity = polarity if chain.problem is None else "?"
        clocks = ",".join(chain.clocks) or "-"
        report.append(f"{start:<13} {chain.end or '-':<13} {flops:>6}  {polarity:<9} {clocks:<10} "
                      f"{chain.lockups:>7}  {measured}")

    # flops off the chains
    chained = {flop for chain in chains.values() for flop in chain.flops}
    sequential = level.sequential()
    off_scan = [name for name, scan in sequential if scan and name not in chained]
    off_plain = [name for name, scan in sequential if not scan and name not in chained]
    report.append("")
    report.append(f"{len(sequential)} flops: {len(chained)} on chains, {len(off_scan)} scan flops and "
                  f"{len(off_plain)} plain flops on none")
    for name in off_plain[:40]:
        report.append(f"    {name}")
    if len(off_plain) > 40:
        report.append(f"    and {len(off_plain) - 40} more")
    if off_scan:
        problems.append(f"{len(off_scan)} scan flops are on no chain: {' '.join(off_scan[:10])}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Shifts random data through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="+", help="structural Verilog; the top and the levels it instantiates")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="own models of macros and clock gates")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for the simulation")
    arguments = parser.parse_args()

    try:
        top, level, cell_text = load(arguments.netlists, arguments.cells, arguments.models)
        samples, warnings, compile_seconds, run_seconds = simulate(top, level.chains, arguments.netlists, arguments.models,
                                                         cell_text, arguments.out, arguments.seed,
                                                         arguments.timeout)
    except ScanError as error:
        print(f"scan_shift: FAIL: {error}")
        return 1

    report = [f"netlists: {' '.join(arguments.netlists)}",
              f"{top.name}: {len(level.chains)} chains, {len(samples)} shift cycles of {PERIOD_NS} ns, "
              f"seed {arguments.seed}",
              f"iverilog {compile_seconds:.1f} s with {warnings} warnings, vvp {run_seconds:.1f} s", ""]
    problems = judge(top, level, samples, report)
    report.append("")
    report += [f"scan_shift: FAIL: {problem}" for problem in problems]
    if problems:
        report.append(f"scan_shift: {top.name} FAIL, {len(problems)} problems")
    else:
        report.append(f"scan_shift: {top.name} PASS")
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
