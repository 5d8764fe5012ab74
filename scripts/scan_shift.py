#!/usr/bin/env python3
"""Scan shift simulation of every chain of a placed netlist (Icarus, kit cell models)"""

import argparse
import fnmatch
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

FIRST_STAGES = "*/stage1$*"
MARGIN = 256
MINIMUM_COMPARED = 64


def base(master):
    return netlist_sim.FLAVOUR.sub("", master)


def is_scan_flop(master):
    return base(master).startswith("SDF")


def is_plain_flop(master):
    return base(master).startswith("DFF")


def buffer_kind(master):
    """'buffer', 'inverter' or None for a one-input cell on a scan path"""
    name = base(master)
    if re.match(r"^(BUF|HB|CKBUF)", name):
        return "buffer"
    if re.match(r"^(INV|CKINV)", name):
        return "inverter"
    return None


class Chains:
    """Structural view of one module's chains, walked from its scan_in bits"""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        self.bits = {}
        for name, (master, pins) in module.instances.items():
            bits = {}
            for pin, expression in pins.items():
                bits.update(self.pin_bits(master, pin, expression))
            self.bits[name] = bits
            for pin_bit, net in bits.items():
                net = module.canonical(net)
                if self.is_output(master, pin_bit):
                    self.drivers.setdefault(net, []).append((name, pin_bit))
                else:
                    self.loads.setdefault(net, []).append((name, pin_bit))

    def pin_bits(self, master, pin, expression):
        """Pin bits of one connection: a bus pin takes a concatenation or a
        whole bus port of the level, and may also be written bit by bit"""
        pin = pin.lstrip("\\")
        nets = netlist_sim.expand_net(expression)
        if len(nets) == 1 and nets[0] in self.module.ports and self.module.ports[nets[0]][1] > 1:
            nets = netlist_sim.expand_port_bits(self.module, nets[0])
        if len(nets) == 1:
            return {pin: nets[0]}
        block = self.blocks.get(master)
        if block is not None and pin in block.module.ports:
            names = netlist_sim.expand_port_bits(block.module, pin)
        else:
            names = [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
        return dict(zip(names, nets))

    def is_output(self, master, pin):
        block = self.blocks.get(master)
        if block is not None:
            port = re.sub(r"\[\d+\]$", "", pin)
            return block.module.ports.get(port, ("input",))[0] == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "YS", "YC", "rd_out") or \
            pin.startswith("rd_out")

    def scan_ports(self, direction):
        bits = []
        for port in self.module.port_order:
            if port.startswith(f"scan_{direction}"):
                bits.extend(netlist_sim.expand_port_bits(self.module, port))
        return sorted(bits, key=lambda bit: int(re.search(r"(\d+)\]?$", bit).group(1)))

    def next_stages(self, net):
        """Scan stages reached from a net through buffers and inverters, each
        with the inversions on its way: an SI pin, a block's scan_in pin or a
        scan_out port"""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                master = self.module.instances[name][0]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", name, pin, inversions))
                elif master in self.blocks and pin.startswith("scan_in"):
                    found.append(("block", name, pin, inversions))
                elif buffer_kind(master) and pin == "A":
                    output = self.module.instances[name][1].get("Y")
                    if output:
                        queue.append((self.module.canonical(output),
                                      inversions + (buffer_kind(master) == "inverter")))
            for bit in self.scan_ports("out"):
                if self.module.canonical(bit) == net:
                    found.append(("port", bit, None, inversions))
        return found

    def walk(self, port):
        """Stages from a scan_in bit: (flops, inversions, stages, end, error)"""
        net = self.module.canonical(port)
        flops = 0
        inversions = 0
        stages = []
        visited = set()
        while True:
            if net in visited:
                return flops, inversions, stages, None, f"loop at net {net}"
            visited.add(net)
            following = self.next_stages(net)
            if len(following) != 1:
                what = "open" if not following else f"branches to {len(following)} stages"
                return flops, inversions, stages, None, f"{what} after {len(stages)} stages at net {net}"
            kind, name, pin, on_the_way = following[0]
            inversions += on_the_way
            if kind == "port":
                return flops, inversions, stages, name, None
            master, pins = self.module.instances[name]
            if kind == "flop":
                flops += 1
                inversions += 1
                stages.append(name)
                net = pins.get("QN")
            else:
                block = self.blocks[master]
                index = int(re.search(r"\[(\d+)\]$", pin).group(1))
                flops += block.lengths[index]
                inversions += block.polarities[index]
                stages.append(f"{name}/{pin}")
                net = self.bits[name].get(f"scan_out[{index}]")
            if net is None:
                return flops, inversions, stages, None, f"{name} has no scan output net"
            net = self.module.canonical(net)

    def end_driver(self, port):
        """The cell that drives a scan_out bit, through buffers and inverters"""
        net = self.module.canonical(port)
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            name, pin = drivers[0]
            master, pins = self.module.instances[name]
            if buffer_kind(master):
                net = self.module.canonical(pins["A"])
                continue
            return name, master
        return None


class Block:
    """A hard block's own chains, from its netlist, for the level above"""

    def __init__(self, module, lengths, polarities):
        self.module = module
        self.lengths = lengths
        self.polarities = polarities


def structure(module, blocks, first_stages, problems):
    chains = Chains(module, blocks)
    scan_in = chains.scan_ports("in")
    scan_out = chains.scan_ports("out")
    if not scan_in or len(scan_in) != len(scan_out):
        problems.append(f"{module.name}: {len(scan_in)} scan_in and {len(scan_out)} scan_out bits")
    result = []
    on_chains = {}
    for index, port in enumerate(scan_in):
        flops, inversions, stages, end, error = chains.walk(port)
        expected_end = port.replace("scan_in", "scan_out")
        if error:
            problems.append(f"{module.name} chain {index}: {error}")
        elif end != expected_end:
            problems.append(f"{module.name} chain {index}: ends at {end}, not {expected_end}")
        driver = chains.end_driver(expected_end)
        if driver and fnmatch.fnmatchcase(driver[0], first_stages):
            problems.append(f"{module.name} chain {index}: ends on the synchronizer first stage {driver[0]}")
        elif driver and not (is_scan_flop(driver[1]) or driver[1] in blocks):
            problems.append(f"{module.name} chain {index}: {expected_end} is driven by {driver[0]} ({driver[1]})")
        for stage in stages:
            on_chains[stage] = on_chains.get(stage, 0) + 1
            if fnmatch.fnmatchcase(stage, first_stages):
                problems.append(f"{module.name} chain {index}: synchronizer first stage {stage} is on the chain")
        result.append({"port": port, "flops": flops, "polarity": inversions % 2, "stages": stages})
    scan_flops = [n for n, (m, _) in module.instances.items() if is_scan_flop(m)]
    off = [n for n in scan_flops if n not in on_chains]
    twice = [n for n, count in on_chains.items() if count > 1]
    if off:
        problems.append(f"{module.name}: {len(off)} scan flops on no chain, first {off[:3]}")
    if twice:
        problems.append(f"{module.name}: {len(twice)} stages on more than one chain, first {twice[:3]}")
    plain = [n for n, (m, _) in module.instances.items() if is_plain_flop(m)]
    stray = [n for n in plain if not fnmatch.fnmatchcase(n, first_stages)]
    if stray:
        problems.append(f"{module.name}: {len(stray)} plain flops that are not first stages, first {stray[:3]}")
    return result, len(scan_flops), len(plain)


def corrupt_chain(text, module, chain, how):
    """Bad input on a chain's middle flop: its scan input tied low (cut), or
    taken from the flop before it, which then drops out of the chain (skip)"""
    flops = [s for s in chain["stages"] if s in module.instances]
    victim = flops[len(flops) // 2]
    source = "1'b0"
    if how == "skip":
        source = module.instances[flops[len(flops) // 2 - 1]][1]["SI"]
    pattern = re.compile(re.escape(victim) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    body = re.sub(r"\.SI\((.*?)\)", lambda _: f".SI({source} )", match.group(1), count=1)
    print(f"corrupt: SI of {victim} on chain {chain['port']} now from {source}")
    return text[:match.start(1)] + body + text[match.end(1):]


def corrupt_gate(text, module):
    """Bad input in a clock gate: the test enable of the middle ICG tied low,
    the fault that the top's surviving mutant 6 puts in a tile"""
    gates = sorted(name for name, (cell, pins) in module.instances.items()
                   if cell.startswith("ICG") and "SE" in pins)
    if not gates:
        raise SystemExit("FAIL: no clock gate with a test enable to corrupt")
    victim = gates[len(gates) // 2]
    pattern = re.compile(re.escape(victim) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    body = re.sub(r"\.SE\((.*?)\)", lambda _: ".SE(1'b0 )", match.group(1), count=1)
    print(f"corrupt: SE of {victim} tied low")
    return text[:match.start(1)] + body + text[match.end(1):]


def testbench(module, chain_count, cycles, path):
    connections = []
    for port in module.port_order:
        direction, width, _, _ = module.ports[port]
        if port in ("clk", "ring_clk"):
            value = "clk"
        elif port in ("rst_n", "ring_rst_n", "scan_en", "test_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    port_list = ",\n".join(connections)
    path.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{chain_count - 1}:0] scan_in = 0;
  wire [{chain_count - 1}:0] scan_out;
  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {module.name} dut (
{port_list}
  );

  // Shift with scan_en and test_mode high, both clocks on one 10 ns clock,
  // and scan_out sampled just ahead of each rising edge
  initial begin
    $readmemb("pattern.mem", pattern);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5;
      $fdisplay(log, "%b", scan_out);
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $fclose(log);
    $display("SCAN_SHIFT_DONE %0d", {cycles});
    $finish;
  end
endmodule
""")


def pattern(cycles, seed):
    """Random runs of 1 to 15 equal bits. The logic behind the chains toggles
    far less than under independent bits, which shortens the run several
    times, and the runs still place the pattern to the cycle."""
    generator = random.Random(seed)
    bits = []
    value = generator.randint(0, 1)
    while len(bits) < cycles:
        bits.extend([value] * generator.randint(1, 15))
        value ^= 1
    return bits[:cycles]


def measure(sent, seen):
    """Delay and polarity with which the pattern sent comes out, or None"""
    cycles = len(sent)
    for delay in range(0, cycles - MINIMUM_COMPARED + 1):
        for polarity in (0, 1):
            if all(seen[k] == str(sent[k - delay] ^ polarity) for k in range(delay, cycles)):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hard block that the level holds")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--first-stages", default=FIRST_STAGES,
                        help="instance pattern of the synchronizers' first stages")
    parser.add_argument("--corrupt", choices=["cut", "skip", "gate-test"],
                        help="cut chain 0 in the middle, skip one of its flops, or tie a clock gate's "
                        "test enable low, to see the check fail")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # Blocks first: their chains are stages of the level's chains
    blocks = {}
    block_sources = []
    for item in args.block:
        name, path = item.split("=", 1)
        module = netlist_sim.read_netlist(path)[name]
        chains, scan_flops, plain = structure(module, {}, args.first_stages, problems)
        blocks[name] = Block(module, [c["flops"] for c in chains], [c["polarity"] for c in chains])
        print(f"{name}: {scan_flops} scan flops, {plain} plain flops, chains "
              + ", ".join(f"{c['flops']}" for c in chains))
        block_sources.append(path)

    text = Path(args.netlist).read_text()
    module = netlist_sim.read_netlist(args.netlist, text)[args.top]
    level_start = len(problems)
    chains, scan_flops, plain = structure(module, blocks, args.first_stages, problems)
    if args.corrupt:
        del problems[level_start:]
        if args.corrupt == "gate-test":
            text = corrupt_gate(text, module)
        else:
            text = corrupt_chain(text, module, chains[0], args.corrupt)
        module = netlist_sim.read_netlist(args.netlist, text)[args.top]
        chains, scan_flops, plain = structure(module, blocks, args.first_stages, problems)
    print(f"{args.top}: {scan_flops} scan flops, {plain} plain flops, {len(chains)} chains")

    # Balance of the level's own flops over chains that hold one block chain
    # each, and over all chains of a level without blocks
    own = [sum(1 for s in c["stages"] if s in module.instances) for c in chains]
    with_blocks = [i for i, c in enumerate(chains) if len(c["stages"]) != own[i]]
    groups = [with_blocks] if blocks else [list(range(len(chains)))]
    for group in groups:
        lengths = [own[i] for i in group]
        if lengths and max(lengths) - min(lengths) > 1:
            problems.append(f"{args.top}: own flops unbalanced over chains {group[0]} to {group[-1]}: "
                            f"{min(lengths)} to {max(lengths)}")
    if sum(own) != scan_flops:
        problems.append(f"{args.top}: {sum(own)} flops on chains, {scan_flops} scan flops in the netlist")
    for name, block in blocks.items():
        instances = sorted((n for n, (m, _) in module.instances.items() if m == name), key=natural)
        for t, instance in enumerate(instances):
            for c in range(len(block.lengths)):
                chain = t * len(block.lengths) + c
                wanted = f"{instance}/scan_in[{c}]"
                stages = chains[chain]["stages"] if chain < len(chains) else []
                through = [s for s in stages if s not in module.instances]
                if through != [wanted]:
                    problems.append(f"{args.top} chain {chain}: does not pass through {wanted} alone")
                    continue
                before = stages.index(wanted)
                if before != 0:
                    problems.append(f"{args.top} chain {chain}: {before} own flops before {wanted}, "
                                    f"which must take the chain's scan input directly")

    # Simulation
    netlist = out / f"{args.top}.sim.v"
    netlist.write_text(netlist_sim.rvt_text(text))
    sources = [netlist]
    for index, path in enumerate(block_sources):
        copy = out / f"block{index}.sim.v"
        copy.write_text(netlist_sim.rvt_text(Path(path).read_text()))
        sources.append(copy)
    # Flop and latch outputs change 50 ps after the clock, so that the run
    # follows the chains' order rather than the order of zero-delay events
    # behind the clock tree. Hold is for sign-off to judge.
    sources += netlist_sim.cell_model_files(out, 0.05) + netlist_sim.SRAM_MODELS
    # The window covers the longest chain that the walk found and a balanced
    # share of the flops, so a chain that the walk lost is still measured
    block_longest = max((max(b.lengths) for b in blocks.values()), default=0)
    share = -(-scan_flops // max(len(chains), 1)) + block_longest
    cycles = max([share] + [c["flops"] for c in chains]) + MARGIN
    sent = [pattern(cycles, seed) for seed in range(len(chains))]
    (out / "pattern.mem").write_text(
        "".join("".join(str(sent[i][k]) for i in reversed(range(len(chains)))) + "\n" for k in range(cycles)))
    testbench(module, len(chains), cycles, out / "scan_shift_tb.v")
    output = netlist_sim.icarus(sources + [out / "scan_shift_tb.v"], "scan_shift_tb", out, args.timeout)
    if f"SCAN_SHIFT_DONE {cycles}" not in output:
        netlist_sim.fail("the shift simulation did not finish")
    lines = (out / "scan_out.txt").read_text().split()
    if len(lines) != cycles:
        netlist_sim.fail(f"{len(lines)} samples of scan_out, {cycles} expected")

    print(f"{'chain':>5} {'own':>5} {'through':>18} {'expected':>9} {'measured':>9} {'inverts':>8}  result")
    for index, chain in enumerate(chains):
        seen = [line[len(chains) - 1 - index] for line in lines]
        found = measure(sent[index], seen)
        expected = (chain["flops"], chain["polarity"])
        if found is None:
            verdict = "broken: the pattern never comes out"
            problems.append(f"{args.top} chain {index}: {verdict}")
            measured = "-"
            inverts = "-"
        else:
            measured, inverts = found
            verdict = "ok" if found == expected else f"expected {expected[0]} flops, inverting {expected[1]}"
            if found != expected:
                problems.append(f"{args.top} chain {index}: measured {measured} flops inverting {inverts}, "
                                f"{verdict}")
            inverts = "yes" if inverts else "no"
        through = " ".join(s for s in chain["stages"] if s not in module.instances) or "-"
        print(f"{index:>5} {own[index]:>5} {through:>18} {chain['flops']:>9} {measured:>9} {inverts:>8}  {verdict}")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"scan_shift: {len(problems)} failed")
        sys.exit(1)
    print(f"scan_shift: all {len(chains)} chains passed")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    main()
