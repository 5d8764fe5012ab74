#!/usr/bin/env python3
"""Outline and pin table of a block by edge, as a reStructuredText include"""

import argparse
import re
import subprocess
import sys
import tempfile
import textwrap
from pathlib import Path

EDGES = ("north", "east", "south", "west")
TOLERANCE = 0.002

# Pins of a routed database, printed by OpenROAD in the LEF's own terms
ODB_DUMP = """\
read_db {odb}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
puts "SIZE [expr {{[$die dx] / double($dbu)}}] [expr {{[$die dy] / double($dbu)}}]"
foreach bterm [$block getBTerms] {{
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts [format "RECT %s %s %s %s %.4f %.4f %.4f %.4f" [$bterm getName] [$bterm getIoType] \\
        [$bterm getSigType] [[$box getTechLayer] getName] [expr {{[$box xMin] / double($dbu)}}] \\
        [expr {{[$box yMin] / double($dbu)}}] [expr {{[$box xMax] / double($dbu)}}] \\
        [expr {{[$box yMax] / double($dbu)}}]]
    }}
  }}
}}
"""


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction.lower()
        self.use = use.lower()
        self.rects = []


def read_lef(path, macro):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if macro:
        macros = [m for m in macros if m[0] == macro]
    if len(macros) != 1:
        sys.exit(f"pin_table: expected one MACRO in {path}, found {len(macros)}; give --macro")
    name, body = macros[0]

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"pin_table: {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin_name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pin = Pin(pin_name, direction.group(1) if direction else "inout", use.group(1) if use else "signal")
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"pin_table: RECT before LAYER in pin {pin_name}")
                pin.rects.append((layer, *map(float, words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                sys.exit(f"pin_table: {words[0]} in pin {pin_name} is not read")
        if not pin.rects:
            sys.exit(f"pin_table: pin {pin_name} has no shape")
        pins.append(pin)
    return name, width, height, pins


def read_odb(path, threads):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_DUMP.format(odb=path))
    result = subprocess.run(
        ["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit", script.name],
        capture_output=True, text=True, timeout=1800)
    Path(script.name).unlink()
    if result.returncode != 0:
        sys.exit(f"pin_table: openroad failed on {path}\n{result.stderr[-2000:]}")

    width = height = None
    pins = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[2])
        elif words[:1] == ["RECT"]:
            name, direction, use, layer = words[1:5]
            pin = pins.setdefault(name, Pin(name, direction, use))
            pin.rects.append((layer, *map(float, words[5:9])))
    if width is None or not pins:
        sys.exit(f"pin_table: no outline or no pins read from {path}")
    return None, width, height, list(pins.values())


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    touches = {
        "west": abs(x0) < TOLERANCE,
        "east": abs(x1 - width) < TOLERANCE,
        "south": abs(y0) < TOLERANCE,
        "north": abs(y1 - height) < TOLERANCE,
    }
    found = [edge for edge, hit in touches.items() if hit]
    if len(found) != 1:
        return None
    edge = found[0]
    if edge in ("north", "south"):
        return edge, (x0 + x1) / 2
    return edge, (y0 + y1) / 2


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def runs_of(placed):
    """Group pins along one edge into runs of consecutive bits of one bus"""
    runs = []
    for position, pin, layer in placed:
        base, bit = split_bit(pin.name)
        run = runs[-1] if runs else None
        if run and bit is not None and run["base"] == base and run["layer"] == layer \
                and run["direction"] == pin.direction:
            step = bit - run["last_bit"]
            if abs(step) == 1 and run["step"] in (None, step):
                run["pitches"].append(position - run["to"])
                run.update(last_bit=bit, to=position, step=step, count=run["count"] + 1)
                continue
        runs.append(dict(base=base, first_bit=bit, last_bit=bit, layer=layer, direction=pin.direction,
                         start=position, to=position, step=None, pitches=[], count=1))
    return runs


def pitch_label(pitches):
    if not pitches:
        return ""
    low, high = min(pitches), max(pitches)
    if high - low < TOLERANCE:
        return f"{low:.3f}"
    return f"{low:.3f} to {high:.3f}"


def run_label(run):
    if run["first_bit"] is None:
        return f"``{run['base']}``"
    if run["count"] == 1:
        return f"``{run['base']}[{run['first_bit']}]``"
    return f"``{run['base']}[{run['first_bit']}:{run['last_bit']}]``"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def outermost(rects):
    """Shapes that no other shape on the same layer contains"""
    kept = []
    for index, (layer, x0, y0, x1, y1) in enumerate(rects):
        inside = any(
            other != index and olayer == layer and ox0 <= x0 and oy0 <= y0 and ox1 >= x1 and oy1 >= y1
            and (ox0, oy0, ox1, oy1) != (x0, y0, x1, y1)
            for other, (olayer, ox0, oy0, ox1, oy1) in enumerate(rects))
        if not inside:
            kept.append((layer, x0, y0, x1, y1))
    return kept


def supply_rows(pins):
    rows = []
    for pin in sorted(pins, key=lambda p: p.name):
        by_layer = {}
        for layer, x0, y0, x1, y1 in outermost(pin.rects):
            vertical = (y1 - y0) > (x1 - x0)
            centre = round((x0 + x1) / 2 if vertical else (y0 + y1) / 2, 4)
            length = (y1 - y0) if vertical else (x1 - x0)
            width = (x1 - x0) if vertical else (y1 - y0)
            straps = by_layer.setdefault((layer, "vertical" if vertical else "horizontal"), {})
            if centre not in straps or straps[centre][0] < length:
                straps[centre] = (length, width)

        for (layer, orientation), straps in sorted(by_layer.items()):
            centres = sorted(straps)
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            pitch = f"{pitches.pop():.3f}" if len(pitches) == 1 else "varies"
            widths = {round(w, 3) for _, w in straps.values()}
            rows.append([f"``{pin.name}``", layer, orientation, len(centres),
                         "/".join(f"{w:.3f}" for w in sorted(widths)),
                         f"{centres[0]:.3f}", f"{centres[-1]:.3f}", pitch])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", help="abstract LEF of the block")
    source.add_argument("--odb", help="routed OpenROAD database of the block")
    parser.add_argument("--macro", help="MACRO to read when the LEF holds several")
    parser.add_argument("--threads", type=int, default=1, help="OpenROAD threads for --odb")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    if args.lef:
        _, width, height, pins = read_lef(args.lef, args.macro)
        source_path = args.lef
    else:
        _, width, height, pins = read_odb(args.odb, args.threads)
        source_path = args.odb

    signals = [p for p in pins if p.use not in ("power", "ground")]
    supplies = [p for p in pins if p.use in ("power", "ground")]

    placed = {edge: [] for edge in EDGES}
    for pin in signals:
        if len(pin.rects) != 1:
            sys.exit(f"pin_table: signal pin {pin.name} has {len(pin.rects)} shapes")
        found = edge_of(pin.rects[0], width, height)
        if found is None:
            sys.exit(f"pin_table: signal pin {pin.name} is not on exactly one edge")
        edge, position = found
        placed[edge].append((position, pin, pin.rects[0][0]))

    command = "python3 scripts/pin_table.py " + " ".join(
        f"--{key} {value}" for key, value in (("lef", args.lef), ("odb", args.odb), ("macro", args.macro),
                                              ("threads", args.threads if args.odb else None),
                                              ("out", args.out)) if value is not None)
    out = [f".. Generated by scripts/pin_table.py from {source_path}; do not edit, rerun:",
           f"   {command}", ""]

    counts = ", ".join(f"{len(placed[edge])} {edge}" for edge in EDGES if placed[edge])
    out += textwrap.wrap(
        f"The outline is {width:.3f} by {height:.3f} um, with the origin at the lower-left corner. "
        f"It has {len(signals)} signal pins ({counts}). A position is the pin's centre along its "
        "edge: x from the west end for the north and south edges, y from the south end for the "
        "east and west edges. A bus run ``name[a:b]`` has bit a at the first position and bit b "
        "at the last, and the pitch column gives the least and greatest step between "
        "neighbours.", 78)
    out.append("")

    rows = []
    for edge in EDGES:
        for run in runs_of(sorted(placed[edge], key=lambda item: item[0])):
            pitch = pitch_label(run["pitches"])
            rows.append([edge, run_label(run), run["direction"], run["layer"],
                         f"{run['start']:.3f}", f"{run['to']:.3f}" if run["count"] > 1 else "", pitch])
    out += table(["Edge", "Pins", "Direction", "Layer", "First (um)", "Last (um)", "Pitch (um)"], rows)
    out.append("")

    if supplies:
        out += textwrap.wrap("The supply pins are straps across the block. A position is the "
                             "strap's centre: x for a vertical strap, y for a horizontal one.", 78)
        out.append("")
        out += table(["Net", "Layer", "Orientation", "Count", "Width (um)", "First (um)", "Last (um)",
                      "Pitch (um)"], supply_rows(supplies))
        out.append("")

    Path(args.out).write_text("\n".join(out))
    print(f"pin_table: {len(signals)} signal pins in {len(rows)} rows, "
          f"{len(supplies)} supply pins, written to {args.out}")


if __name__ == "__main__":
    main()
