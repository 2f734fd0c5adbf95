# Gate-level netlist reader and cell models

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}:,.=#;]")
BLOCK_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LINE_COMMENT = re.compile(r"//[^\n]*")
KIT_FLAVORS = ("L", "SL", "R")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        bits = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                bits.extend(self.bits(port))
        return bits


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def strip_comments(text):
    return LINE_COMMENT.sub("", BLOCK_COMMENT.sub("", text))


def constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 4) if digit in "xz?" else list(f"{int(digit, 16):04b}"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 3) if digit in "xz?" else list(f"{int(digit, 8):03b}"))
    else:
        bits = list(f"{int(digits):b}")
    bits = ["x" if bit in "xz?" else bit for bit in bits]
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] == "x" else "0"
        bits = [fill] * (width - len(bits)) + bits
    return ["1'b" + bit for bit in bits[-width:]]


class Parser:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ValueError(f"{self.module.name}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        name = token[1:] if token.startswith("\\") else token
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.module.bits(name)


def parse_range(tokens):
    if tokens and tokens[0] == "[":
        return (int(tokens[1]), int(tokens[3])), tokens[5:]
    return None, tokens


def read_netlist(paths):
    """Read structural Verilog files into a dictionary of modules by name."""
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for body in re.split(r"\bendmodule\b", text):
            tokens = TOKEN.findall(body)
            if "module" not in tokens:
                continue
            tokens = tokens[tokens.index("module"):]
            module = Module(tokens[1])
            modules[module.name] = module
            statements, current = [], []
            for token in tokens:
                if token == ";":
                    statements.append(current)
                    current = []
                else:
                    current.append(token)
            for statement in statements:
                read_statement(module, statement)
    return modules


def read_statement(module, tokens):
    if not tokens:
        return
    keyword = tokens[0]
    if keyword == "module":
        header = [token for token in tokens[2:] if token not in "(),"]
        module.ports = [token.lstrip("\\") for token in header if token not in ("input", "output", "inout", "wire")]
        return
    if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
        rest = tokens[1:]
        if rest and rest[0] in ("wire", "reg", "logic"):
            rest = rest[1:]
        bus, rest = parse_range(rest)
        for token in rest:
            if token == ",":
                continue
            name = token.lstrip("\\")
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if bus is not None or name not in module.ranges:
                module.ranges[name] = bus
        return
    if keyword == "assign":
        split = tokens.index("=")
        left = Parser(tokens[1:split], module).expression()
        right = Parser(tokens[split + 1:], module).expression()
        module.assigns.append((left, right[-len(left):]))
        return
    if keyword in ("timescale", "`timescale"):
        return

    # Read an instance with named connections
    parser = Parser(tokens, module)
    cell = parser.take()
    if parser.peek() == "#":
        depth = 0
        parser.take()
        while True:
            token = parser.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                break
    name = parser.take().lstrip("\\")
    parser.take("(")
    pins = {}
    while parser.peek() not in (")", None):
        if parser.peek() == ",":
            parser.take()
            continue
        parser.take(".")
        pin = parser.take().lstrip("\\")
        parser.take("(")
        if parser.peek() == ")":
            pins[pin] = []
        else:
            pins[pin] = parser.expression()
        parser.take(")")
    module.instances.append(Instance(cell, name, pins))


# Cell models

class Cell:
    def __init__(self, name, inputs, outputs, kind, widths=None):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.kind = kind
        self.widths = widths or {}


def kit_model_texts(kit_dir):
    """Return the kit primitives and cell modules, with their texts."""
    primitives, modules = {}, {}
    for path in sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    empty = Path(kit_dir) / "empty.v"
    if empty.exists():
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*;\s*endmodule", empty.read_text()):
            modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


def write_kit_models(kit_dir, out_path, clock_to_output="0.05"):
    """Write a run-time copy of the kit cell models in all flavors, without timing blocks.

    The delayed_ copies of the inputs, which only the timing checks drive, are assigned from the
    inputs. Flop outputs get a small delay, because a gated clock arrives some delta cycles after the
    ungated one, and a zero-delay output would race into the next flop of a chain.
    """
    primitives, modules = kit_model_texts(kit_dir)
    if not modules:
        raise RuntimeError(f"no cell models in {kit_dir}")
    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(primitives.values())
    for flavor in KIT_FLAVORS:
        for base, text in sorted(modules.items()):
            text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

            # Drive the delayed copies of the inputs
            inputs = []
            for names in re.findall(r"^\s*input\s+([^;]*);", text, re.M):
                inputs.extend(name.strip() for name in names.split(","))
            delayed = [name for name in inputs if re.search(rf"\bdelayed_{name}\b", text)]
            copies = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
            text = re.sub(r"^endmodule", lambda match: copies + match.group(0), text, flags=re.M)

            # Delay flop outputs
            if re.search(r"\baltos_dff", text):
                text = re.sub(r"\bbuf\s*\((\s*QN?\s*,)", rf"buf #({clock_to_output}) (\1", text)
            lines.append(text.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavor}"))
    Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    Path(out_path).write_text("\n".join(lines) + "\n")
    return sorted(modules)


def kit_cells(kit_dir):
    """Describe each kit cell by its pins and kind (comb, flop or latch), in all flavors."""
    _, modules = kit_model_texts(kit_dir)
    cells = {}
    for base, text in modules.items():
        inputs, outputs = [], []
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
            target = inputs if direction == "input" else outputs
            target.extend(name.strip() for name in names.split(","))
        if re.search(r"\baltos_dff", text):
            kind = "flop"
        elif re.search(r"\baltos_latch", text):
            kind = "latch"
        else:
            kind = "comb"
        for flavor in KIT_FLAVORS:
            name = f"{base}_ASAP7_75t_{flavor}"
            cells[name] = Cell(name, inputs, outputs, kind)
    return cells


def macro_cells(paths):
    """Describe SRAM models by their ANSI port lists. Each macro is a storage element."""
    cells = {}
    port = re.compile(r"\b(input|output)\s+(?:logic|wire)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
            inputs, outputs, widths = [], [], {}
            for direction, bus, msb, lsb, name in port.findall(match.group(2)):
                (inputs if direction == "input" else outputs).append(name)
                if bus:
                    widths[name] = (int(msb), int(lsb))
            cells[match.group(1)] = Cell(match.group(1), inputs, outputs, "macro", widths)
    return cells


def pin_bits(cell, pin):
    if pin in cell.widths:
        msb, lsb = cell.widths[pin]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
    return [pin]


class Design:
    """One module with its nets joined through assigns, and the loads of each net."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = {}
        for instance in module.instances:
            for pin, net in self.pins(instance):
                self.loads.setdefault(self.find(net), []).append((instance, pin))
        self.outputs = {}
        for bit in module.port_bits("output"):
            self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def pins(self, instance):
        child = self.modules.get(instance.cell)
        cell = self.cells.get(instance.cell)
        for pin, nets in instance.pins.items():
            if child is not None:
                names = child.bits(pin)
            elif cell is not None:
                names = pin_bits(cell, pin)
            else:
                names = [pin]
            if len(names) != len(nets):
                names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
            yield from zip(names, nets)

    def pin_net(self, instance, pin):
        for name, net in self.pins(instance):
            if name == pin:
                return self.find(net)
        return None
