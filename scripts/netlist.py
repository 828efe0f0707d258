# ----------------------------------------------------------------------
# netlist.py
# Structural Verilog and Liberty readers for the checks
# ----------------------------------------------------------------------

import os
import re


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\'\[\]$]+|[(){}:;,]|\\\n', re.S)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = []
        self.is_flop = False
        self.is_latch = False
        self.is_gate = False
        self.gate_output = None

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def buffer_input(self):
        """The input pin of a buffer or an inverter, else None."""
        if self.is_flop or self.is_latch or self.is_gate:
            return None
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        name = inputs[0]
        return name if function in (name, "!" + name, name + "'") else None


def _liberty_groups(text):
    """Yield (kind, argument, body tokens) of every cell group."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if t != "\\\n"]
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] == "cell" and index + 3 < count and tokens[index + 1] == "(":
            name = tokens[index + 2].strip('"')
            start = index + 4
            while start < count and tokens[start] != "{":
                start += 1
            depth = 1
            end = start + 1
            while end < count and depth:
                if tokens[end] == "{":
                    depth += 1
                elif tokens[end] == "}":
                    depth -= 1
                end += 1
            yield name, tokens[start + 1:end - 1]
            index = end
        else:
            index += 1


def _read_cell(name, tokens):
    cell = LibertyCell(name)
    stack = []
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < count else ""

        # Group opening
        if following == "(":
            close = index + 2
            while close < count and tokens[close] != ")":
                close += 1
            argument = " ".join(tokens[index + 2:close]).strip('"')
            if close + 1 < count and tokens[close + 1] == "{":
                stack.append((token, argument))
                if token == "ff":
                    cell.is_flop = True
                elif token == "latch":
                    cell.is_latch = True
                index = close + 2
            else:
                index = close + 2
            continue

        if token == "}":
            if stack:
                stack.pop()
            index += 1
            continue

        # Simple attribute
        if following == ":":
            value = tokens[index + 2].strip('"') if index + 2 < count else ""
            group, argument = stack[-1] if stack else ("cell", name)
            if group == "pin" and len(stack) == 1:
                if token == "direction":
                    cell.directions[argument] = value
                elif token == "function":
                    cell.functions[argument] = value
                elif token == "clock_gate_out_pin" and value == "true":
                    cell.gate_output = argument
            elif group == "ff" and token == "clocked_on" and value.strip("()") not in cell.clock_pins:
                cell.clock_pins.append(value.strip("()"))
            elif not stack and token == "clock_gating_integrated_cell":
                cell.is_gate = True
            index += 3
            continue

        index += 1
    return cell


def read_liberty(paths, wanted=None):
    """Cells of the Liberty files, limited to the names in wanted if given."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"Liberty file {path} not found")
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for name, body in _liberty_groups(text):
            if wanted is not None and name not in wanted:
                continue
            cells[name] = _read_cell(name, body)
    return cells


# ----------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\\\S+|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=#]|\S")

KEYWORDS_SKIPPED = {"parameter", "localparam", "specparam", "timescale", "genvar", "integer", "real", "time", "defparam"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self.supplies = {}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.named = {}
        self.ordered = []


def _strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return text


def _name(token):
    """An escaped identifier loses its backslash, so names compare plainly."""
    return token[1:] if token.startswith("\\") else token


class _Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.index - 8):self.index + 8])
            raise NetlistError(f"expected '{expected}' and found '{token}' near: {context}")
        self.index += 1
        return token

    def skip_to(self, stop):
        depth = 0
        while self.index < len(self.tokens):
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == stop and depth <= 0:
                return
        raise NetlistError(f"no '{stop}' before the end of the file")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self):
        """One connection as a list of items: (name, bit or None) or a constant."""
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                times = int(self.take())
                self.take("{")
                inner = []
                while True:
                    inner.extend(self.expression())
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take("}")
                self.take("}")
                return inner * times
            items = []
            while True:
                items.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return items
        if "'" in token:
            self.take()
            return _constant_bits(token)
        if re.fullmatch(r"\d+", token):
            self.take()
            return _constant_bits(f"32'd{token}")
        name = _name(self.take())
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [("net", name, bit) for bit in range(first, second + step, step)]
            self.take("]")
            return [("net", name, first)]
        return [("whole", name, None)]


def _constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        raise NetlistError(f"unreadable constant {token}")
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xz?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d in "xz?" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    bits = bits.rjust(width, "0")[-width:]
    return [("constant", bit, None) for bit in bits]


def read_verilog(path):
    """Modules of a structural netlist, by name."""
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} not found")
    with open(path, encoding="utf-8", errors="replace") as handle:
        tokens = VERILOG_TOKEN.findall(_strip_verilog(handle.read()))
    parser = _Parser(tokens)
    modules = {}
    while parser.index < len(tokens):
        token = parser.take()
        if token not in ("module", "macromodule"):
            continue
        module = Module(_name(parser.take()))
        if parser.peek() == "#":
            parser.take("#")
            parser.take("(")
            parser.skip_to(")")
        if parser.peek() == "(":
            parser.take("(")
            _read_header(parser, module)
        parser.take(";")
        _read_body(parser, module)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


def _read_header(parser, module):
    direction = None
    span = None
    while parser.peek() != ")":
        token = parser.peek()
        if token in ("input", "output", "inout"):
            direction = parser.take()
            span = None
            continue
        if token in ("wire", "reg", "logic", "signed"):
            parser.take()
            continue
        if token == "[":
            span = parser.range()
            continue
        if token == ",":
            parser.take()
            continue
        name = _name(parser.take())
        module.ports.append(name)
        if direction:
            module.directions[name] = direction
            if span:
                module.ranges[name] = span
    parser.take(")")


def _read_body(parser, module):
    while True:
        token = parser.peek()
        if token == "":
            raise NetlistError(f"module {module.name} has no endmodule")
        if token == "endmodule":
            parser.take()
            return
        if token in DECLARATIONS:
            _read_declaration(parser, module)
            continue
        if token == "assign":
            parser.take()
            while True:
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                module.assigns.append((left, right))
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                break
            parser.take(";")
            continue
        if token in KEYWORDS_SKIPPED:
            parser.skip_to(";")
            continue
        if token in ("always", "initial", "function", "task", "generate", "always_ff", "always_comb"):
            raise NetlistError(f"module {module.name} is not structural ('{token}')")
        _read_instance(parser, module)


def _read_declaration(parser, module):
    kind = parser.take()
    span = None
    while parser.peek() in ("wire", "reg", "logic", "signed", "tri"):
        parser.take()
    if parser.peek() == "[":
        span = parser.range()
    while True:
        name = _name(parser.take())
        if parser.peek() == "[":
            raise NetlistError(f"memory {name} in module {module.name} is not structural")
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
        if span:
            module.ranges[name] = span
        if kind in ("supply0", "supply1"):
            module.supplies[name] = "0" if kind == "supply0" else "1"
        if parser.peek() == "=":
            parser.take("=")
            module.assigns.append(([("whole", name, None)], parser.expression()))
        if parser.peek() == ",":
            parser.take(",")
            continue
        break
    parser.take(";")


def _read_instance(parser, module):
    cell = _name(parser.take())
    if parser.peek() == "#":
        parser.take("#")
        parser.take("(")
        parser.skip_to(")")
    instance = Instance(cell, _name(parser.take()))
    if parser.peek() == "[":
        raise NetlistError(f"instance array {instance.name} is not supported")
    parser.take("(")
    while parser.peek() != ")":
        if parser.peek() == ",":
            parser.take(",")
            continue
        if parser.peek() == ".":
            parser.take(".")
            pin = _name(parser.take())
            parser.take("(")
            items = [] if parser.peek() == ")" else parser.expression()
            parser.take(")")
            instance.named[pin] = items
        else:
            instance.ordered.append(parser.expression())
    parser.take(")")
    parser.take(";")
    module.instances.append(instance)


# ----------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------

class Flat:
    """Leaf cells of a design, with every pin bit joined to a net number."""

    def __init__(self):
        self.parent = []
        self.names = []
        self.cells = []
        self.cell_pins = {}
        self.black_boxes = {}
        self.ports = {}

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def _bits(module, name):
    span = module.ranges.get(name)
    if span is None:
        return [None]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def flatten(modules, top, leaf_names):
    """Flatten top into leaf cells. Cells that are neither are counted as black boxes."""
    if top not in modules:
        raise NetlistError(f"top module {top} not found")
    flat = Flat()
    constants = {bit: flat.new_net(f"constant {bit}") for bit in "01xz"}
    top_nets = _expand(flat, modules, modules[top], "", {}, leaf_names, constants, 0)
    for name in modules[top].ports:
        flat.ports[name] = top_nets[name]
    return flat


def _expand(flat, modules, module, prefix, bound, leaf_names, constants, depth):
    if depth > 64:
        raise NetlistError(f"hierarchy deeper than 64 levels at {prefix}")
    nets = {}

    def net_list(name):
        if name not in nets:
            if name in bound:
                nets[name] = bound[name]
            else:
                nets[name] = [flat.new_net(f"{prefix}{name}" if bit is None else f"{prefix}{name}[{bit}]")
                              for bit in _bits(module, name)]
            if name in module.supplies:
                for net in nets[name]:
                    flat.join(net, constants[module.supplies[name]])
        return nets[name]

    def resolve(items):
        result = []
        for kind, name, bit in items:
            if kind == "constant":
                result.append(constants[name if name in constants else "x"])
            elif kind == "whole":
                result.extend(net_list(name))
            else:
                bits = _bits(module, name)
                if bit not in bits:
                    if bits == [None] and bit == 0:
                        result.append(net_list(name)[0])
                        continue
                    raise NetlistError(f"bit {name}[{bit}] is outside its range in {module.name}")
                result.append(net_list(name)[bits.index(bit)])
        return result

    for name in module.ports:
        net_list(name)

    for left, right in module.assigns:
        targets = resolve(left)
        sources = resolve(right)
        if len(sources) < len(targets):
            sources = [constants["0"]] * (len(targets) - len(sources)) + sources
        for target, source in zip(targets, sources[-len(targets):] if targets else []):
            flat.join(target, source)

    for instance in module.instances:
        path = prefix + instance.name
        if instance.cell in modules:
            child = modules[instance.cell]
            connections = dict(instance.named)
            for position, items in enumerate(instance.ordered):
                if position >= len(child.ports):
                    raise NetlistError(f"{path} has more connections than {child.name} has ports")
                connections[child.ports[position]] = items
            child_bound = {}
            for port in child.ports:
                width = len(_bits(child, port))
                if port in connections and connections[port]:
                    outside = resolve(connections[port])
                    if len(outside) < width:
                        outside = [constants["z"]] * (width - len(outside)) + outside
                    child_bound[port] = outside[-width:]
            for port in connections:
                if port not in child.ports:
                    raise NetlistError(f"{path} connects {port}, which {child.name} does not have")
            _expand(flat, modules, child, path + "/", child_bound, leaf_names, constants, depth + 1)
        elif instance.cell in leaf_names:
            if instance.ordered:
                raise NetlistError(f"{path} connects cell {instance.cell} by position")
            pins = {pin: resolve(items) for pin, items in instance.named.items()}
            flat.cells.append((path, instance.cell, pins))
            flat.cell_pins[path] = pins
        else:
            flat.black_boxes[instance.cell] = flat.black_boxes.get(instance.cell, 0) + 1
    return nets


def top_module(modules):
    """The one module that no other module instantiates."""
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops))}; give --top")
    return tops[0]


def kit_liberty(cell_names):
    """Slow-corner Liberty files of the kit that hold the named cells."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    library = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib")
    paths = [os.path.join(library, "sg13g2_stdcell_slow_1p08V_125C.lib")]
    if any(name.startswith("sg13g2_IOPad") for name in cell_names):
        paths.append(os.path.join(library, "sg13g2_io_slow_1p08V_3p0V_125C.lib"))
    for name in sorted(cell_names):
        if name.startswith("RM_IHPSG13_"):
            paths.append(os.path.join(library, f"{name}_slow_1p08V_125C.lib"))
    return paths
