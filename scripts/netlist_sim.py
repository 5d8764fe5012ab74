"""Netlist reading and Icarus runs shared by the scan and X checks"""

import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
REPOSITORY = Path(__file__).resolve().parent.parent
SRAM_MODELS = sorted((REPOSITORY / "rtl/models").glob("*.sv"))

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)\b")


def cell_model_files(work=None, output_delay=None, random_start=False):
    """The kit's cell models, RVT only; dff.v is a Verilator stand-in that clashes.
    With output_delay (ns), a copy of each model file written to work gives every
    flop and latch output (Q, QN) that delay: the models have none, so behind a
    clock tree a zero-delay run lets a flop whose clock passes more buffers
    than its neighbour's take that neighbour's new value on the same edge.
    With random_start, every plain flop of the copy starts at a random 0 or 1,
    as in silicon, instead of x."""
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if not files or missing:
        fail(f"cell models missing under {CELL_MODELS}: {missing}")
    if output_delay is None and not random_start:
        return files
    copies = []
    delayed = 0
    started = 0
    for path in files:
        text = path.read_text()
        if output_delay is not None:
            text, count = re.subn(r"^(\s*)buf \((QN?),", rf"\1buf #({output_delay}) (\2,", text, flags=re.M)
            delayed += count
        if random_start:
            text, count = re.subn(r"^(\s*)altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);",
                                  r"\1reg start_state;\n\1initial start_state = $random;\n"
                                  r"\1always @(posedge \3) start_state <= \4;\n\1assign \2 = start_state;",
                                  text, flags=re.M)
            started += count
        copy = Path(work) / path.name
        copy.write_text(text)
        copies.append(copy)
    if output_delay is not None and delayed == 0:
        fail("no flop or latch output found in the cell models to delay")
    if random_start and started == 0:
        fail("no flop found in the cell models to start at random")
    return copies


def rvt_text(text):
    """The kit ships Verilog for RVT cells only, and the LVT and SLVT cells
    have the same functions, so every cell is renamed to its RVT twin"""
    return FLAVOUR.sub("_ASAP7_75t_R", text)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, folder=None):
    """Run a tool, keep its output in log; a crash or time-out is a failure"""
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        fail(f"{command[0]} exited with {result.returncode} (log {log}):\n{tail}")
    return result.stdout


def icarus(sources, top, work, timeout, plusargs=()):
    """Compile and run one testbench; returns the simulator's output"""
    image = icarus_compile(sources, top, work, timeout)
    return vvp(image, f"{top}.vvp.log", timeout, plusargs)


def icarus_compile(sources, top, work, timeout):
    work = Path(work).resolve()
    image = work / f"{top}.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", top] + [str(Path(s).resolve()) for s in sources],
        work / f"{top}.iverilog.log", timeout)
    return image


def vvp(image, log_name, timeout, plusargs=()):
    """Run a compiled testbench in its own folder; returns the simulator's output"""
    return run(["vvp", "-n", str(image)] + list(plusargs), image.parent / log_name, timeout, image.parent)


# Flat netlists as written by OpenROAD

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, width, msb, lsb)
        self.port_order = []
        self.instances = {}    # name: (master, {pin bit: net})
        self.aliases = {}      # net: net, from assign statements

    def canonical(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def module_ports(path, name):
    """Ports of one module, read from its declarations alone"""
    text = Path(path).read_text()
    start = re.search(r"\bmodule\s+" + re.escape(name) + r"\b", text)
    if not start:
        fail(f"{path}: no module {name}")
    end = text.find("endmodule", start.end())
    header = text[start.end():text.find(";", start.end())]
    names = {p.strip() for p in header.strip().lstrip("(").rstrip(")").split(",")}
    ports = {}
    for kind, _, msb, lsb, names_text in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
            text[start.end():end], re.M):
        for port in names_text.split(","):
            if port.strip() not in names:
                continue
            high = int(msb) if msb else None
            low = int(lsb) if lsb else None
            ports[port.strip()] = (kind, abs(high - low) + 1 if msb else 1, high, low)
    return ports


def expand_port_bits(module, port):
    direction, width, msb, lsb = module.ports[port]
    if width == 1 and msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def expand_net(expression):
    """A connection as a list of bit nets, most significant first"""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand_net(part))
        return bits
    return [expression]


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, text=None):
    """Modules of a structural netlist: ports, instances and pins by bit"""
    if text is None:
        text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        module.port_order = [p.strip() for p in match.group(2).split(",") if p.strip()]
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                if kind != "wire":
                    msb = int(declaration.group(3)) if declaration.group(2) else None
                    lsb = int(declaration.group(4)) if declaration.group(2) else None
                    width = abs(msb - lsb) + 1 if msb is not None else 1
                    for name in declaration.group(5).split(","):
                        module.ports[name.strip()] = (kind, width, msb, lsb)
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                left = expand_net(assignment.group(1))
                right = expand_net(assignment.group(2))
                for target, source in zip(left, right):
                    module.aliases[target] = source
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: statement not understood: {statement[:120]}")
            master, name, body = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\S+?)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
                pins[pin] = net.strip()
            module.instances[name] = (master, pins)
        modules[module.name] = module
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules
