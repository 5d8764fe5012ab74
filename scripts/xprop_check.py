#!/usr/bin/env python3
"""Four-state run from power-up: no control output unknown once reset has applied,
idle and, at the top, under a window of traffic through every tile"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

REPOSITORY = netlist_sim.REPOSITORY
ICG_MODEL = REPOSITORY / "tb/cells/ICGx1_ASAP7_75t_R.sv"

# Control outputs by level. The data outputs (mt_data, rs_data) are not
# reset. scan_out is checked on RTL, where it is tied off, and left out on
# netlists, where every chain ends on a data flop that no reset clears.
CONTROLS = {
    "yabby_tsm": ["sa_ready", "sb_ready", "mt_valid", "mt_last", "ring_so"],
    "tsm_tile": ["pr_ready", "rs_valid"],
}

# Reset sequence in core clock cycles (clk 0.8888 ns, ring_clk 4 ns): both
# resets from power-up, then the core reset alone and the ring reset alone in
# mid-run. The check starts once the synchronizers and the output registers
# have seen the power-up reset: three ring_clk edges and one more are 16 ns.
SEQUENCES = {
    "yabby_tsm": {"release": 32, "check_from": 24, "core_reset": (600, 616),
                  "ring_reset": (1000, 1036), "end": 1500},
    "tsm_tile": {"release": 16, "check_from": 2, "core_reset": (300, 308),
                 "ring_reset": None, "end": 600},
}

# Traffic run of the top: power-up as above, then a lone trailer a side and
# one window, offered from cycle start on with mt_ready high. The window must
# be out, trailer and all, by cycle limit. On a gate netlist every flop starts
# at a random 0 or 1 in this run. Started at x, the feeders' live_count
# registers stay unknown through reset, since their synthesized D logic reduces
# to Q and not Q there, which a four-state simulator cannot resolve, and the
# unknown reaches the pair generator and mt_valid once traffic starts.
TRAFFIC = {"yabby_tsm": {"start": 40, "limit": 3000}}
TILE_PINS = ("pr_load", "pr_half", "pr_ready", "rs_valid", "rs_ready")


def stimulus_constant(name):
    """A localparam of the top testbench's stimulus package"""
    text = (REPOSITORY / "tb/top/tsm_stimulus_pkg.sv").read_text()
    match = re.search(rf"localparam [^=;]*\b{name} = (-?)(?:\d+'d)?(\d+);", text)
    if not match:
        netlist_sim.fail(f"no localparam {name} in tb/top/tsm_stimulus_pkg.sv")
    return -int(match.group(2)) if match.group(1) else int(match.group(2))


# Step constants of each side and the ring's reset values (phi_lo, bin_shift)
ROTATION = (stimulus_constant("ROT_A"), stimulus_constant("ROT_B"))
STEP = (stimulus_constant("T1_A"), stimulus_constant("T1_B"))
PHI_LO = stimulus_constant("RESET_PHI_LO")
BIN_WIDTH = 1 << stimulus_constant("RESET_BIN_SHIFT")
DIAGONAL = (0, 5, 9, 12, 14)
VARIANCE = 2000


def rnd(value, shift):
    half = 1 << (shift - 1)
    return (value + half) >> shift if value >= 0 else -((-value + half) >> shift)


def field(value, width):
    return value & ((1 << width) - 1)


def segment_beats(side, track, window, identifier):
    """Three beats of a segment whose stepped parameters are (y, z, phi, 0, 0)"""
    y, z, phi = track
    params = (y - rnd(phi * STEP[side], 12), z, phi - ROTATION[side], 0, 0)
    head = sum(field(p, 20) << (20 * k) for k, p in enumerate(params)) | window << 100 | identifier << 108
    covariance = [VARIANCE if k in DIAGONAL else 0 for k in range(15)]
    middle = sum(c << (16 * k) for k, c in enumerate(covariance[:8]))
    tail = sum(c << (16 * k) for k, c in enumerate(covariance[8:]))
    return [(0, head), (0, middle), (0, tail)]


def trailer_beats(window):
    return [(0, 1 << 127 | window << 100), (0, 0), (1, 0)]


def traffic_window(corrupt):
    """Beats of both sides and the merged records they must give.

    Both sides send the same four tracks in each of bins 10 to 12, 4,000 LSB
    apart in y, so each side-A segment meets its own twin with a zero residual
    among the 8 or 12 side-B segments of its bins: 112 pairs, enough to load
    every tile several times. The twin's chi-square is 0 and its combined
    parameters are the side-A segment's own, so every merged record is known
    without the model."""
    tracks = [(4000 * j - 6000 + 300 * (b - 10), 3000 * (b - 10) - 4000 + 700 * j,
               PHI_LO + b * BIN_WIDTH + 1024 * (j + 1), b)
              for b in range(10, 13) for j in range(4)]
    window = 21
    beats = []
    for side in (0, 1):
        side_beats = trailer_beats(window - 1)
        for index, (y, z, phi, _) in enumerate(tracks):
            side_beats += segment_beats(side, (y, z, phi), window, index)
        if not (corrupt == "no-trailer" and side == 1):
            side_beats += trailer_beats(window)
        beats.append(side_beats)

    records = []
    for index, (y, z, phi, _) in enumerate(tracks):
        parameters = field(y, 20) | field(z, 20) << 20 | field(phi, 20) << 40
        records.append(parameters | index << 116 | 1 << 124 | (index == 0) << 125)
    pairs = sum(1 for a in tracks for b in tracks if abs(a[3] - b[3]) <= 1)
    count = len(tracks)
    records.append(window | count << 8 | count << 17 | pairs << 46 | count << 62 | 1 << 126)
    return beats, records, pairs


def rtl_netlist(level, out, timeout):
    """Icarus cannot read the RTL's SystemVerilog (array parameters in the
    schedule package, concurrent assertions), so the RTL is elaborated by
    read_slang and written back as plain Verilog after proc, with no other
    optimization. Initial values are dropped, as in synthesis."""
    design = json.loads((REPOSITORY / f"designs/{level}.json").read_text())
    files = " ".join(str(REPOSITORY / f) for f in design["files"])
    models = " ".join(str(f) for f in netlist_sim.SRAM_MODELS + [ICG_MODEL])
    target = out / f"{level}.rtl.v"
    script = (f"read_verilog -sv -lib {models}; read_slang --ignore-assertions {files} --top {level}; "
              f"setattr -unset init; hierarchy -top {level}; proc; opt_clean; "
              f"write_verilog -noattr {target}")
    netlist_sim.run(["yosys", "-q", "-p", script], out / f"{level}.yosys.log", timeout)
    return target


def tile_pin(kind, tile, pin):
    """A pin of a tile instance. Read_slang flattens the RTL and keeps the
    tile's nets under escaped names, and the netlist keeps the tile whole."""
    return f"dut.\\u_tile{tile}.{pin} " if kind == "RTL" else f"dut.u_tile{tile}.{pin}"


def traffic_text(level, kind, corrupt):
    """Declarations, per-cycle steps and summary of the traffic run, which +traffic selects"""
    settings = TRAFFIC[level]
    beats, records, pairs = traffic_window(corrupt)
    tables = []
    for name, side_beats in zip(("a", "b"), beats):
        tables.append(f"  reg [128:0] {name}_beats [0:{len(side_beats) - 1}];")
    tables.append(f"  reg [127:0] merged [0:{len(records) - 1}];")
    tables.append("  initial begin")
    for name, side_beats in zip(("a", "b"), beats):
        for index, (last, data) in enumerate(side_beats):
            tables.append(f"    {name}_beats[{index}] = 129'h{last << 128 | data:033x};")
    for index, record in enumerate(records):
        tables.append(f"    merged[{index}] = 128'h{record:032x};")
    tables.append("  end")
    declarations = "\n".join(tables) + f"""
  integer a_next = 0;
  integer b_next = 0;
  reg a_taken = 1'b0;
  reg b_taken = 1'b0;
  integer received = 0;
  integer mismatches = 0;
  integer finished = -1;
  integer tile_pairs [0:7];
  integer tile_beats [0:7];
  integer tile_unknown [0:7];
  integer tile;
  initial for (tile = 0; tile < 8; tile = tile + 1) begin
    tile_pairs[tile] = 0;
    tile_beats[tile] = 0;
    tile_unknown[tile] = 0;
  end
"""
    check_from = SEQUENCES[level]["check_from"]
    tile_counts = []
    for t in range(8):
        pin = {name: tile_pin(kind, t, name) for name in TILE_PINS}
        tile_counts += [
            f"        if (cycle >= {check_from} && {pin['pr_load']} === 1'b1 && {pin['pr_half']} === 1'b1)",
            f"          tile_pairs[{t}] = tile_pairs[{t}] + 1;",
            f"        if (cycle >= {check_from} && {pin['rs_valid']} === 1'b1 && {pin['rs_ready']} === 1'b1)",
            f"          tile_beats[{t}] = tile_beats[{t}] + 1;",
            f"        if (cycle >= {check_from} && (^{{{', '.join(pin.values())}}}) === 1'bx)",
            f"          tile_unknown[{t}] = tile_unknown[{t}] + 1;"]
    tile_text = "\n".join(tile_counts)
    steps = f"""      if (traffic) begin
        if (a_taken) a_next = a_next + 1;
        sa_valid = cycle >= {settings['start']} && a_next < {len(beats[0])};
        {{sa_last, sa_data}} = sa_valid ? a_beats[a_next] : 129'd0;
        a_taken = sa_valid && sa_ready === 1'b1;
        if (b_taken) b_next = b_next + 1;
        sb_valid = cycle >= {settings['start']} && b_next < {len(beats[1])};
        {{sb_last, sb_data}} = sb_valid ? b_beats[b_next] : 129'd0;
        b_taken = sb_valid && sb_ready === 1'b1;

        // mt_ready is high throughout, so a valid record is taken at the next edge
        if (mt_valid === 1'b1) begin
          if (received >= {len(records)} || mt_data !== merged[received]) begin
            if (mismatches < 4) $display("XPROP_RECORD %0d cycle %0d got %h", received, cycle, mt_data);
            mismatches = mismatches + 1;
          end
          if (mt_last === 1'b1 && finished < 0) finished = cycle;
          received = received + 1;
        end

        // Pairs loaded, result beats taken and unknown handshakes, by tile
{tile_text}
      end
"""
    summary = f"""    if (traffic) begin
      $display("XPROP_TRAFFIC finished %0d records %0d of {len(records)} differing %0d pairs {pairs}", finished, received, mismatches);
      for (tile = 0; tile < 8; tile = tile + 1)
        $display("XPROP_TILE %0d pairs %0d beats %0d unknown %0d", tile, tile_pairs[tile], tile_beats[tile], tile_unknown[tile]);
    end
"""
    return declarations, steps, summary


def testbench(level, kind, ports, controls, corrupt, path):
    sequence = SEQUENCES[level]
    declarations = []
    connections = []
    for name, (direction, width, msb, lsb) in ports.items():
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            if name in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
                continue
            value = "1'b1" if name == "mt_ready" else "0"
            declarations.append(f"  reg {vector}{name} = {value};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    declaration_text = "\n".join(declarations)
    connection_text = ",\n".join(["    .clk(clk)", "    .rst_n(rst_n)"] + (
        ["    .ring_clk(ring_clk)", "    .ring_rst_n(ring_rst_n)"] if "ring_clk" in ports else []) + connections)
    power_up = "1'b1" if corrupt == "no-reset" else "1'b0"
    core_from, core_to = sequence["core_reset"]
    ring_steps = ""
    if sequence["ring_reset"]:
        ring_from, ring_to = sequence["ring_reset"]
        ring_steps = (f"      if (!traffic && cycle == {ring_from}) ring_rst_n = 1'b0;\n"
                      f"      if (!traffic && cycle == {ring_to}) ring_rst_n = 1'b1;\n")
    force = ""
    if corrupt == "force-x":
        force = f"      if (cycle == 100) force dut.{controls[0]} = 1'bx;\n"
    checks = "\n".join(
        f"      if ((^{name}) === 1'bx) begin\n"
        f"        if (unknown_{name} == 0) first_{name} = cycle;\n"
        f"        unknown_{name} = unknown_{name} + 1;\n"
        f"      end\n"
        f"      if ({name} !== previous_{name}) begin\n"
        f"        if (changes < 40) $display(\"XPROP_CHANGE cycle %0d {name} %b\", cycle, {name});\n"
        f"        changes = changes + 1;\n"
        f"        previous_{name} = {name};\n"
        f"      end"
        for name in controls)
    counters = "\n".join(
        f"  reg [{ports[name][1] - 1}:0] previous_{name} = {{{ports[name][1]}{{1'bz}}}};\n"
        f"  integer unknown_{name} = 0;\n"
        f"  integer first_{name} = -1;" for name in controls)
    summary = "\n".join(
        f"    $display(\"XPROP_OUTPUT {name} unknown %0d first %0d\", unknown_{name}, first_{name});"
        for name in controls)
    traffic_declarations, traffic_steps, traffic_summary = "", "", ""
    if level in TRAFFIC:
        traffic_declarations, traffic_steps, traffic_summary = traffic_text(level, kind, corrupt)
        limit = f"traffic ? {TRAFFIC[level]['limit']} : {sequence['end']}"
        running = "cycle < last_cycle && (finished < 0 || cycle < finished + 20)"
    else:
        limit = f"{sequence['end']}"
        running = "cycle < last_cycle"
    path.write_text(f"""`timescale 1ns/1ps
module xprop_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = {power_up};
  reg ring_rst_n = {power_up};
{declaration_text}
{counters}
  integer cycle;
  integer checked = 0;
  integer changes = 0;
  reg traffic = 1'b0;
  integer last_cycle;
{traffic_declarations}
  always #0.4444 clk = !clk;
  always #2.0 ring_clk = !ring_clk;

  {level} dut (
{connection_text}
  );

  // Inputs change and outputs are sampled at the falling edge of clk
  initial begin
    traffic = $test$plusargs("traffic");
    last_cycle = {limit};
    for (cycle = 0; {running}; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == {sequence['release']}) begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      if (!traffic && cycle == {core_from}) rst_n = 1'b0;
      if (!traffic && cycle == {core_to}) rst_n = 1'b1;
{ring_steps}{force}{traffic_steps}      if (cycle >= {sequence['check_from']}) begin
        checked = checked + 1;
{checks}
      end
    end
{summary}
{traffic_summary}    $display("XPROP_DONE cycles %0d checked %0d", cycle, checked);
    $finish;
  end
endmodule
""")


def judge_traffic(output, limit):
    """Failures of the traffic run beyond unknown outputs"""
    failed = []
    for line in output.splitlines():
        if line.startswith("XPROP_RECORD"):
            print(f"  merged record {line.split(' ', 1)[1]}")
    summary = [line.split() for line in output.splitlines() if line.startswith("XPROP_TRAFFIC")]
    if not summary:
        return ["no traffic summary"]
    _, _, finished, _, received, _, expected, _, differing, _, pairs = summary[0]
    if int(finished) < 0:
        failed.append(f"no mt_last within {limit} cycles")
        print(f"  window     not complete by cycle {limit}, {received} of {expected} merged records taken")
    else:
        print(f"  window     complete at cycle {finished}, {received} of {expected} merged records taken")
    if int(differing):
        failed.append("merged records")
        print(f"  records    {differing} differ from the expected ones")
    elif int(finished) >= 0 and int(received) != int(expected):
        failed.append("merged records")
    loaded = 0
    idle, missed, unknown = [], [], []
    for line in output.splitlines():
        if line.startswith("XPROP_TILE"):
            _, tile, _, tile_pairs, _, beats, _, unknown_cycles = line.split()
            loaded += int(tile_pairs)
            print(f"  tile {tile}     {tile_pairs} pairs loaded, {int(beats) // 2} results taken"
                  + (f", handshake unknown in {unknown_cycles} cycles" if int(unknown_cycles) else ""))
            if int(tile_pairs) == 0:
                idle.append(tile)
            if int(beats) != 2 * int(tile_pairs):
                missed.append(tile)
            if int(unknown_cycles):
                unknown.append(tile)
    for tiles, text in ((idle, "no pair loaded"), (missed, "results left"), (unknown, "handshake unknown")):
        if tiles:
            failed.append(f"{text} in tile {' '.join(tiles)}")
    if loaded != int(pairs):
        failed.append(f"{loaded} pairs loaded of {pairs}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CONTROLS))
    parser.add_argument("--netlist", help="gate netlist of the level; the RTL when left out")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hard block that the level holds")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--corrupt", choices=["no-reset", "force-x", "no-trailer"],
                        help="run without any reset, force a control output to X, or leave out side B's "
                             "trailer in the traffic run, to see the check fail")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    if args.corrupt == "no-trailer" and args.level not in TRAFFIC:
        netlist_sim.fail(f"{args.level} has no traffic run to corrupt")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    controls = list(CONTROLS[args.level])
    if args.netlist:
        netlist = out / f"{args.level}.sim.v"
        netlist.write_text(netlist_sim.rvt_text(Path(args.netlist).read_text()))
        sources = [netlist]
        for index, item in enumerate(args.block):
            copy = out / f"block{index}.sim.v"
            copy.write_text(netlist_sim.rvt_text(Path(item.split("=", 1)[1]).read_text()))
            sources.append(copy)
        designs = list(sources)
        sources += netlist_sim.cell_model_files() + netlist_sim.SRAM_MODELS
        kind = "netlist"
    else:
        netlist = rtl_netlist(args.level, out, args.timeout)
        sources = [netlist] + netlist_sim.SRAM_MODELS + [ICG_MODEL]
        controls.append("scan_out")
        kind = "RTL"
    ports = netlist_sim.module_ports(netlist, args.level)
    missing = [name for name in controls if name not in ports]
    if missing:
        netlist_sim.fail(f"{args.level} has no port {missing}")

    testbench(args.level, kind, ports, controls, args.corrupt, out / "xprop_tb.v")
    image = netlist_sim.icarus_compile(sources + [out / "xprop_tb.v"], "xprop_tb", out, args.timeout)
    runs = [("reset", image, [])]
    if args.level in TRAFFIC:
        traffic_image = image
        if kind == "netlist":
            work = out / "random_start"
            work.mkdir(exist_ok=True)
            models = netlist_sim.cell_model_files(work, random_start=True)
            traffic_image = netlist_sim.icarus_compile(designs + models + netlist_sim.SRAM_MODELS + [out / "xprop_tb.v"],
                                                       "xprop_tb", work, args.timeout)
        runs.append(("traffic", traffic_image, ["+traffic"]))
    failed = []
    for run, run_image, plusargs in runs:
        output = netlist_sim.vvp(run_image, f"xprop_tb.{run}.log", args.timeout, plusargs)
        done = [line for line in output.splitlines() if line.startswith("XPROP_DONE")]
        if not done:
            netlist_sim.fail(f"the {run} run did not finish (log {run_image.parent}/xprop_tb.{run}.log)")
        for line in output.splitlines():
            if line.startswith("XPROP_CHANGE"):
                print(line.split(" ", 1)[1])
        checked = int(done[0].split()[4])
        run_failed = []
        print(f"{args.level} {kind}, {run} run, {checked} cycles checked from cycle {SEQUENCES[args.level]['check_from']}:")
        for line in output.splitlines():
            if line.startswith("XPROP_OUTPUT"):
                _, name, _, count, _, first = line.split()
                if int(count):
                    run_failed.append(name)
                    print(f"  {name:<10} unknown in {count} cycles, first at cycle {first}")
                else:
                    print(f"  {name:<10} known throughout")
        if run == "traffic":
            run_failed += judge_traffic(output, TRAFFIC[args.level]["limit"])
        if checked == 0:
            run_failed.append("nothing checked")
        failed += [f"{run} run: {item}" for item in run_failed]
    if failed:
        print(f"xprop: FAIL ({'; '.join(failed)})")
        sys.exit(1)
    print("xprop: passed")


if __name__ == "__main__":
    main()
