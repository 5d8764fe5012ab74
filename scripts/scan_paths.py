#!/usr/bin/env python3
"""Structural proof that no register samples a scan input while scan_en is low"""

import argparse
import gzip
import itertools
import os
import re
import sys
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
SCAN_ENABLE_PIN = "SE"


class CheckError(Exception):
    pass


# Liberty

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.bus_type = None
        self.width = 1


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.registers = []     # (group, {attribute: value}) of ff and latch groups
        self.statetable = False
        self.polarity = "unknown"

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]


LIBERTY_STATEMENT = re.compile(r"""\s*(?:
    (?P<close>\})
  | (?P<name>[A-Za-z_][\w.]*)\s*(?:
        :\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;"\n{}]*)\s*;?
      | \((?P<arguments>(?:[^()"]|"(?:[^"\\]|\\.)*")*)\)\s*(?P<open>\{)?\s*;?
    )
)""", re.X | re.S)
LIBERTY_BRACE = re.compile(r'"[^"\\]*(?:\\.[^"\\]*)*"|[{}]')
LIBERTY_CELL = re.compile(r'cell\s*\(\s*"?([^)"\s]+)')
LIBERTY_TABLE = re.compile(r'"[-+.\deE]+(?:,\s*[-+.\deE]+)+"')
LIBERTY_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "type"}


def unquote(text):
    text = text.strip()
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def skip_group(text, position, source):
    depth = 1
    for match in LIBERTY_BRACE.finditer(text, position):
        if match.group(0) == "{":
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise CheckError(f"{source}: unbalanced braces")


def read_liberty(path, library, bus_types, wanted):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    if not wanted.intersection(LIBERTY_CELL.findall(text)):
        return
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")

    # Tables are dropped first, because the groups that hold them are skipped
    # by brace count and their numbers are most of the text.
    text = LIBERTY_TABLE.sub('""', text)

    stack = []
    position = 0
    while True:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path}: Liberty statement not understood near line {line}")
            break
        position = match.end()

        if match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            continue

        name = match.group("name")
        if match.group("open"):
            if name == "statetable" and stack and isinstance(stack[-1][1], Cell):
                stack[-1][1].statetable = True
            if name not in LIBERTY_GROUPS:
                position = skip_group(text, position, path)
                continue
            argument = unquote(match.group("arguments").split(",")[0])
            outer = stack[-1] if stack else None
            if name == "cell" and argument not in wanted:
                position = skip_group(text, position, path)
                continue
            if name == "cell":
                item = Cell(argument)
                library.setdefault(argument, item)
            elif name in ("pin", "bus") and outer and isinstance(outer[1], Cell):
                if "," in match.group("arguments"):
                    raise CheckError(f"{path}: {outer[1].name} has a pin group of several pins")
                item = Pin(argument)
                outer[1].pins[argument] = item
            elif name in ("ff", "latch") and outer and isinstance(outer[1], Cell):
                item = {}
                outer[1].registers.append((name, item))
            elif name == "type":
                item = {}
                bus_types[argument] = item
            else:
                item = None
            stack.append((name, item))
            continue

        if match.group("value") is None or not stack:
            continue
        value = unquote(match.group("value"))
        item = stack[-1][1]
        if isinstance(item, Pin):
            if name == "direction":
                item.direction = value
            elif name in ("function", "state_function"):
                item.function = value
            elif name == "bus_type":
                item.bus_type = value
        elif isinstance(item, dict):
            item[name] = value

    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open")


def liberty_files(folder, corner):
    files = sorted(path for path in folder.iterdir()
                   if f"_{corner}_" in path.name and path.name.endswith((".lib", ".lib.gz")))
    files += sorted(folder.glob("fake*.lib"))
    if not any("_SEQ_" in path.name for path in files):
        raise CheckError(f"no sequential Liberty file for corner {corner} under {folder}")
    return files


def read_library(folder, corner, wanted):
    """Cells of one corner, from the files that hold any wanted cell"""
    library = {}
    bus_types = {}
    for path in liberty_files(folder, corner):
        read_liberty(path, library, bus_types, wanted)
    for cell in library.values():
        for pin in cell.pins.values():
            if pin.bus_type:
                kind = bus_types.get(pin.bus_type)
                if not kind or "bit_width" not in kind:
                    raise CheckError(f"{cell.name}/{pin.name}: bus type {pin.bus_type} not defined")
                pin.width = int(kind["bit_width"])
    return library


# Liberty Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    while text[position:].strip():
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"function not understood: {text!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, exclusive())

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced parentheses in {text!r}")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("variable", token)
        else:
            raise CheckError(f"function not understood: {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f"function not understood: {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "constant":
        return tree[1]
    if kind == "variable":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "variable":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def buffer_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell"""
    if cell.polarity != "unknown":
        return cell.polarity
    cell.polarity = None
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.registers or cell.statetable or len(inputs) != 1 or len(outputs) != 1:
        return None
    if outputs[0].function is None:
        return None
    tree = parse_function(outputs[0].function)
    name = inputs[0].name
    if variables(tree) != {name}:
        return None
    table = (evaluate(tree, {name: 0}), evaluate(tree, {name: 1}))
    cell.polarity = {(0, 1): 0, (1, 0): 1}.get(table)
    return cell.polarity


def depends_on(tree, pin, fixed):
    """True when some assignment of the free variables makes tree follow pin"""
    free = sorted(variables(tree) - {pin} - set(fixed))
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(zip(free, bits), **fixed)
        if evaluate(tree, dict(values, **{pin: 0})) != evaluate(tree, dict(values, **{pin: 1})):
            return True
    return False


def sampling_fault(cell, pin):
    """Why a register input pin can change the cell's state or outputs with
    SE at 0, or None when it cannot"""
    if not cell.registers:
        return f"{cell.name} is not a register"
    if len(cell.registers) != 1 or cell.registers[0][0] != "ff" or cell.statetable:
        return f"{cell.name} is not a single flip-flop"
    if SCAN_ENABLE_PIN not in cell.pins or cell.pins[SCAN_ENABLE_PIN].direction != "input":
        return f"{cell.name} has no {SCAN_ENABLE_PIN} input"
    if pin == SCAN_ENABLE_PIN:
        return f"{pin} is the scan enable"
    attributes = cell.registers[0][1]
    if "next_state" not in attributes or "clocked_on" not in attributes:
        return f"{cell.name} has no next_state or clocked_on in Liberty"
    for name in ("clocked_on", "clocked_on_also", "clear", "preset"):
        if name in attributes and pin in variables(parse_function(attributes[name])):
            return f"{pin} is in the {name} function"
    for output in cell.outputs():
        if output.function is None:
            return f"{cell.name}/{output.name} has no function in Liberty"
        if pin in variables(parse_function(output.function)):
            return f"{pin} is in the function of {output.name}"
    next_state = parse_function(attributes["next_state"])
    if depends_on(next_state, pin, {SCAN_ENABLE_PIN: 0}):
        return f"next_state {attributes['next_state']!r} depends on {pin} with {SCAN_ENABLE_PIN}=0"
    return None


# Structural Verilog

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name: (direction, msb, lsb)
        self.buses = {}        # name: (msb, lsb), ports and wires
        self.assigns = []      # (left, right) expressions
        self.instances = {}    # name: [master, {pin: expression}]
        self.bits = {}         # instance: {pin bit: net}, filled by Level


def bit_name(name, index):
    """A bus bit; an escaped bus keeps Verilog's space, so that its bits stay
    apart from escaped scalars whose names end in brackets"""
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def range_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [bit_name(name, i) for i in range(msb, lsb + step, step)]


def tokenize(text, path):
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}: unexpected text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped" and SIMPLE_NAME.match(value[1:]) and value[1:] not in KEYWORDS:
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise CheckError(f"{path}: unexpected text at its end")
    tokens.append(("end", None))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if any(c in "xz?" for c in digits):
        width = int(size) if size else 32
        return ["1'bx"] * width
    value = int(digits, base)
    width = int(size) if size else max(1, value.bit_length())
    return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


def read_netlist(path):
    tokens = tokenize(Path(path).read_text(), path)
    index = 0

    def peek(offset=0):
        return tokens[index + offset]

    def take(expected=None):
        nonlocal index
        kind, value = tokens[index]
        if expected is not None and value != expected:
            raise CheckError(f"{path}: expected {expected!r}, found {value!r} (token {index})")
        index += 1
        return value

    def identifier():
        kind, value = peek()
        if kind not in ("name", "escaped"):
            raise CheckError(f"{path}: expected a name, found {value!r} (token {index})")
        take()
        return value

    def number():
        kind, value = peek()
        if kind != "number":
            raise CheckError(f"{path}: expected a number, found {value!r} (token {index})")
        take()
        return int(value)

    def optional_range():
        if peek()[1] != "[":
            return None, None
        take("[")
        msb = number()
        take(":")
        lsb = number()
        take("]")
        return msb, lsb

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            parts = [expression()]
            while peek()[1] == ",":
                take(",")
                parts.append(expression())
            take("}")
            return ("concat", parts)
        if kind == "constant":
            take()
            return ("constant", value)
        name = identifier()
        if peek()[1] == "[":
            take("[")
            msb = number()
            lsb = msb
            if peek()[1] == ":":
                take(":")
                lsb = number()
            take("]")
            return ("select", name, msb, lsb)
        return ("name", name)

    modules = {}
    while peek()[0] != "end":
        take("module")
        module = Module(identifier())
        take("(")
        while peek()[1] != ")":
            module.port_order.append(identifier())
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        while peek()[1] != "endmodule":
            kind, value = peek()
            if kind == "end":
                raise CheckError(f"{path}: module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire"):
                take()
                if peek()[1] == "wire":
                    take()
                msb, lsb = optional_range()
                while True:
                    name = identifier()
                    if value != "wire":
                        module.ports[name] = (value, msb, lsb)
                    if msb is not None:
                        module.buses[name] = (msb, lsb)
                    if peek()[1] != ",":
                        break
                    take(",")
                take(";")
            elif value == "assign":
                take()
                left = expression()
                take("=")
                module.assigns.append((left, expression()))
                take(";")
            else:
                master = identifier()
                if peek()[1] == "#":
                    raise CheckError(f"{path}: parameterized instance of {master}")
                name = identifier()
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    pins[pin] = None if peek()[1] == ")" else expression()
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                    elif peek()[1] != ")":
                        raise CheckError(f"{path}: positional or malformed connection on {name}")
                take(")")
                take(";")
                if name in module.instances:
                    raise CheckError(f"{path}: instance {name} declared twice")
                module.instances[name] = [master, pins]
        take("endmodule")
        missing = [port for port in module.port_order if port not in module.ports]
        if missing:
            raise CheckError(f"{path}: ports without direction in {module.name}: {missing[:5]}")
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def expand(module, tree):
    """Bit nets of an expression, most significant first"""
    kind = tree[0]
    if kind == "concat":
        return [bit for part in tree[1] for bit in expand(module, part)]
    if kind == "constant":
        return constant_bits(tree[1])
    if kind == "select":
        _, name, msb, lsb = tree
        return range_bits(name, msb, lsb) if msb != lsb else [bit_name(name, msb)]
    name = tree[1]
    if name in module.buses:
        return range_bits(name, *module.buses[name])
    return [name]


def is_constant(net):
    return net.startswith("1'b")


def display(net):
    return net.lstrip("\\")


# Connectivity of one level

class Level:
    def __init__(self, module, library, blocks):
        self.module = module
        self.name = module.name
        self.library = library
        self.blocks = blocks
        self.parent = {}
        self.drivers = {}
        self.loads = {}
        self.problems = []
        self.physical = 0
        self.se_results = {}

        for left, right in module.assigns:
            targets, sources = expand(module, left), expand(module, right)
            if len(targets) != len(sources):
                self.problems.append(f"{self.name}: assign of unequal widths")
            for target, source in zip(targets, sources):
                self.join(target, source)

        for name, (direction, msb, lsb) in module.ports.items():
            for bit in range_bits(name, msb, lsb):
                net = self.find(bit)
                if direction in ("input", "inout"):
                    self.drivers.setdefault(net, []).append(("port", bit))
                if direction in ("output", "inout"):
                    self.loads.setdefault(net, []).append(("port", bit))

        for name, (master, pins) in module.instances.items():
            pin_map = self.master_pins(master)
            if pin_map is None:
                if pins:
                    self.problems.append(f"{self.name}: unknown cell {master} ({name})")
                else:
                    self.physical += 1
                continue
            bits = {}
            for pin, tree in pins.items():
                if pin not in pin_map:
                    self.problems.append(f"{self.name}: {master} has no pin {pin} ({name})")
                    continue
                direction, pin_bits = pin_map[pin]
                if tree is None:
                    continue
                nets = expand(module, tree)
                if len(nets) != len(pin_bits):
                    self.problems.append(f"{self.name}: {name}/{pin} takes {len(nets)} bits, "
                                         f"{master} has {len(pin_bits)}")
                    continue
                for bit, net in zip(pin_bits, nets):
                    net = self.find(net)
                    bits[bit] = net
                    if direction not in ("input", "output"):
                        self.problems.append(f"{self.name}: {name}/{bit} is {direction}")
                    elif direction == "output":
                        self.drivers.setdefault(net, []).append((name, bit))
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
            module.bits[name] = bits

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if is_constant(first):
            first, second = second, first
        self.parent[first] = second

    def master_pins(self, master):
        """{pin: (direction, [pin bits])} of a Liberty cell or a block"""
        if master in self.blocks:
            block = self.blocks[master].module
            return {name: (direction, range_bits(name, msb, lsb))
                    for name, (direction, msb, lsb) in block.ports.items()}
        cell = self.library.get(master)
        if cell is None:
            return None
        result = {}
        for pin in cell.pins.values():
            bits = [pin.name] if pin.width == 1 and not pin.bus_type else \
                [f"{pin.name}[{i}]" for i in range(pin.width - 1, -1, -1)]
            result[pin.name] = (pin.direction, bits)
        return result

    def net(self, port_bit):
        return self.find(port_bit)

    def pin_net(self, instance, pin):
        return self.module.bits.get(instance, {}).get(pin)

    def master(self, instance):
        return self.module.instances[instance][0]

    def scan_enable_source(self, net):
        """Trace a scan enable back to this level's scan_en port: (parity,
        buffers, inverters, None) or (None, ..., reason)"""
        start = net
        if start in self.se_results:
            return self.se_results[start]
        parity = buffers = inverters = 0
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = (None, buffers, inverters, f"loop at net {display(net)}")
                break
            seen.add(net)
            if is_constant(net):
                result = (None, buffers, inverters, f"tied to {net[-1]}")
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                what = "undriven" if not drivers else f"{len(drivers)} drivers"
                result = (None, buffers, inverters, f"net {display(net)} has {what}")
                break
            instance, pin = drivers[0]
            if instance == "port":
                if pin == "scan_en":
                    result = (parity, buffers, inverters, None)
                else:
                    result = (None, buffers, inverters, f"driven from port {pin}")
                break
            master = self.master(instance)
            cell = self.library.get(master)
            polarity = buffer_polarity(cell) if cell else None
            if polarity is None:
                result = (None, buffers, inverters, f"driven by {display(instance)}/{pin} ({master})")
                break
            source = self.pin_net(instance, cell.inputs()[0].name)
            if source is None:
                result = (None, buffers, inverters, f"input of {display(instance)} unconnected")
                break
            parity ^= polarity
            inverters += polarity
            buffers += 1 - polarity
            net = source
        self.se_results[start] = result
        return result


# Proof

class Reach:
    """What one scan input reaches at one level, blocks included"""

    def __init__(self):
        self.cells = set()
        self.sinks = []         # pin or port names
        self.flops = []         # (path, parity, buffers, inverters)
        self.feeds = []         # scan_out port bits reached combinationally
        self.errors = []


def trace(level, port, block_reaches):
    reach = Reach()
    stack = [level.net(port)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = level.loads.get(net, [])
        if not loads:
            reach.errors.append(f"net {display(net)} has no load")
        for instance, pin in loads:
            if instance == "port":
                if pin.startswith("scan_out"):
                    reach.sinks.append(pin)
                    reach.feeds.append(pin)
                else:
                    reach.errors.append(f"reaches output port {pin}")
                continue

            master = level.master(instance)
            where = f"{display(instance)}/{pin}"
            if master in level.blocks:
                if not re.match(r"scan_in(\[\d+\])?$", pin):
                    reach.errors.append(f"reaches {where} of block {master}")
                    continue
                reach.sinks.append(where)
                inner = block_reaches[master][pin]
                enable = level.pin_net(instance, "scan_en")
                if enable is None:
                    reach.errors.append(f"{display(instance)}/scan_en unconnected")
                    through = (None, 0, 0, "unconnected")
                else:
                    through = level.scan_enable_source(enable)
                for error in inner.errors:
                    reach.errors.append(f"in {display(instance)}: {error}")
                if through[3]:
                    reach.errors.append(f"{display(instance)}/scan_en: {through[3]}")
                elif through[0]:
                    reach.errors.append(f"{display(instance)}/scan_en: inverted scan_en "
                                        f"({through[2]} inverters)")
                for path, parity, buffers, inverters in inner.flops:
                    if through[0] is not None and parity is not None:
                        parity ^= through[0]
                    else:
                        parity = None
                    reach.flops.append((f"{display(instance)}/{path}", parity,
                                        buffers + through[1], inverters + through[2]))
                reach.cells.update(f"{display(instance)}/{cell}" for cell in inner.cells)
                for feed in inner.feeds:
                    following = level.pin_net(instance, feed)
                    if following is None:
                        reach.errors.append(f"{display(instance)}/{feed} unconnected")
                    else:
                        stack.append(following)
                continue

            cell = level.library[master]
            polarity = buffer_polarity(cell)
            if polarity is not None:
                reach.cells.add(display(instance))
                output = level.pin_net(instance, cell.outputs()[0].name)
                if output is None:
                    reach.errors.append(f"output of {display(instance)} ({master}) unconnected")
                else:
                    stack.append(output)
                continue

            if not cell.registers:
                reach.errors.append(f"reaches {where} of {master}, neither a buffer, an inverter nor a flop")
                continue
            fault = sampling_fault(cell, pin)
            if fault:
                reach.errors.append(f"reaches {where} of {master}: {fault}")
                continue
            reach.sinks.append(where)
            enable = level.pin_net(instance, SCAN_ENABLE_PIN)
            if enable is None:
                reach.errors.append(f"{display(instance)}/{SCAN_ENABLE_PIN} unconnected")
                continue
            parity, buffers, inverters, reason = level.scan_enable_source(enable)
            if reason:
                reach.errors.append(f"{display(instance)}/{SCAN_ENABLE_PIN}: {reason}")
            elif parity:
                reach.errors.append(f"{display(instance)}/{SCAN_ENABLE_PIN}: inverted scan_en "
                                    f"({inverters} inverters)")
            reach.flops.append((display(instance), parity, buffers, inverters))
    return reach


def scan_inputs(module):
    bits = [bit for name, (direction, msb, lsb) in module.ports.items()
            if direction == "input" and name == "scan_in" for bit in range_bits(name, msb, lsb)]
    return sorted(bits, key=lambda bit: int(re.search(r"(\d+)\]$", bit).group(1)) if "[" in bit else 0)


# Deliberate faults, to see the check fail

def first_flop(levels, block_names):
    """Level and instance of the first scan flop reached from the lowest scan_in"""
    for level in levels:
        for port in scan_inputs(level.module):
            stack = [level.net(port)]
            seen = set()
            while stack:
                net = stack.pop(0)
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in level.loads.get(net, []):
                    if instance == "port":
                        continue
                    master = level.master(instance)
                    if master in block_names:
                        continue
                    cell = level.library[master]
                    if buffer_polarity(cell) is not None:
                        output = level.pin_net(instance, cell.outputs()[0].name)
                        if output:
                            stack.append(output)
                    elif cell.registers and pin == "SI":
                        return level, instance
    raise CheckError("no scan flop reached to corrupt")


def corrupt(kind, levels, block_names):
    level, instance = first_flop(levels, block_names)
    pins = level.module.instances[instance][1]
    if kind == "d-pin":
        pins["D"], pins["SI"] = pins["SI"], pins["D"]
        return f"{level.name}: {display(instance)} takes the scan path on D and its data on SI"
    if kind == "se-tie":
        pins[SCAN_ENABLE_PIN] = ("constant", "1'b1")
        return f"{level.name}: {display(instance)}/{SCAN_ENABLE_PIN} tied high instead of scan_en"
    raise CheckError(f"unknown corruption {kind}")


# Report

def report(level_name, port, reach):
    flops = len(reach.flops)
    held = [(buffers, inverters) for _, parity, buffers, inverters in reach.flops if parity == 0]
    parts = []
    if held:
        buffers = [buffers for buffers, _ in held]
        inverters = [inverters for _, inverters in held]
        parts.append(f"scan_en +{min(buffers)}..{max(buffers)} buf, {min(inverters)}..{max(inverters)} inv")
    if len(held) < flops:
        parts.append(f"{flops - len(held)} not from scan_en")
    enable = ", ".join(parts) or "-"
    names = [path for path, _, _, _ in reach.flops]
    first = ", ".join(names[:2]) + (f" +{len(names) - 2}" if len(names) > 2 else "")
    result = "FAIL" if reach.errors else "PASS"
    print(f"{level_name:<10} {port:<12} {len(reach.cells):>5} {len(reach.sinks):>5} {flops:>5}  "
          f"{enable:<30} {result}  {first}")
    for error in reach.errors[:10]:
        print(f"  FAIL: {level_name} {port}: {error}")
    if len(reach.errors) > 10:
        print(f"  FAIL: {level_name} {port}: {len(reach.errors) - 10} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--liberty", default=str(LIBERTY_DIR))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--corrupt", choices=["d-pin", "se-tie"])
    arguments = parser.parse_args()

    start = time.time()
    try:
        block_modules = {}
        for item in arguments.block:
            name, _, path = item.partition("=")
            modules = read_netlist(path)
            if name not in modules:
                raise CheckError(f"{path}: no module {name}")
            block_modules[name] = modules[name]
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise CheckError(f"{arguments.netlist}: no module {arguments.top}")
        read = time.time()

        masters = {master for module in list(block_modules.values()) + [modules[arguments.top]]
                   for master, _ in module.instances.values()}
        library = read_library(Path(arguments.liberty), arguments.corner, masters)
        loaded = time.time()

        blocks = {name: Level(module, library, {}) for name, module in block_modules.items()}
        top = Level(modules[arguments.top], library, blocks)
        levels = list(blocks.values()) + [top]

        if arguments.corrupt:
            print(f"corrupted: {corrupt(arguments.corrupt, levels, set(blocks))}")
            blocks = {name: Level(level.module, library, {}) for name, level in blocks.items()}
            top = Level(modules[arguments.top], library, blocks)
            levels = list(blocks.values()) + [top]
        parsed = time.time()

        problems = [problem for level in levels for problem in level.problems]
        for level in levels:
            if "scan_en" not in level.module.ports:
                problems.append(f"{level.name}: no scan_en port")
            if not scan_inputs(level.module):
                problems.append(f"{level.name}: no scan_in port")
        for problem in problems[:20]:
            print(f"FAIL: {problem}")
        if problems:
            print(f"FAIL: {len(problems)} netlist problems, proof not run")
            return 1

        print(f"{'level':<10} {'port':<12} {'cells':>5} {'sinks':>5} {'flops':>5}  "
              f"{'scan enable of the flops':<30} result  first flops")
        failed = 0
        block_reaches = {}
        for name, level in blocks.items():
            block_reaches[name] = {}
            for port in scan_inputs(level.module):
                reach = trace(level, port, {})
                block_reaches[name][port] = reach
                report(name, port, reach)
                failed += bool(reach.errors)
        for port in scan_inputs(top.module):
            reach = trace(top, port, block_reaches)
            report(top.name, port, reach)
            failed += bool(reach.errors)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    finished = time.time()
    counts = ", ".join(f"{level.name} {len(level.module.instances)} instances "
                       f"({level.physical} without pins or Liberty)" for level in levels)
    print(f"{counts}, {len(library)} Liberty cells ({arguments.corner})")
    print(f"netlists {read - start + parsed - loaded:.1f} s, Liberty {loaded - read:.1f} s, "
          f"proof {finished - parsed:.1f} s")
    if failed:
        print(f"FAIL: {failed} scan inputs can reach more than scan flops held by scan_en")
        return 1
    print("PASS: with scan_en low every scan_in reaches only SI pins of flops that ignore it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
