#!/usr/bin/env python3
"""Hand-off views of both levels: the same ports in every view, and the tile inside the top's GDS"""

import argparse
import re
import sys
from pathlib import Path

LEVELS = {"tsm_tile": "M5", "yabby_tsm": "M7"}
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
SRAMS = {"fakeram_256x128": 7, "fakeram7_64x28": 2}
TILES = 8
CORRUPTIONS = ["lef-pin", "liberty-bus", "netlist-port", "sdc-port", "spef-port", "truncated", "gds-tile"]

failures = 0


class Unreadable(Exception):
    pass


def expect(condition, message):
    global failures
    if condition:
        print(f"pass: {message}")
    else:
        print(f"FAIL: {message}")
        failures += 1


def read_text(path):
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def bits(name, high, low):
    step = 1 if low <= high else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# LEF: signal pins with their directions, supply pins with their layers, and
# the metal layers of the obstructions
def read_lef(text, level, path):
    macro = re.search(rf"^MACRO {level}\s*$(.*?)^END {level}\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {level}")
    body = macro.group(1)
    pins = {}
    supplies = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.MULTILINE | re.DOTALL):
        name, block = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no direction")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), set(re.findall(r"LAYER (\S+) ;", block)))
        else:
            pins[name] = direction.group(1).lower()
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    if not pins:
        raise Unreadable(f"{path}: no signal pins")
    return pins, supplies, layers


# Liberty: a small parser of groups and attributes, enough for the cell's
# pins and buses
def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]:!&|*^\']+|[(){};:,]', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                end = tokens.index(";", position)
                items.append((name, " ".join(tokens[position + 1:end]).strip('"'), None))
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 1:end] if word != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, None))
            else:
                raise Unreadable(f"{path}: unexpected {tokens[position]!r} after {name!r}")
        raise Unreadable(f"{path}: ends inside a group")

    try:
        if tokens[:1] != ["library"]:
            raise Unreadable(f"{path}: no library group")
        position = 1
        end = tokens.index(")", position)
        position = end + 1
        if tokens[position] != "{":
            raise Unreadable(f"{path}: no library group")
        position += 1
        library = group()
    except (ValueError, IndexError):
        raise Unreadable(f"{path}: cannot be parsed")
    if position != len(tokens):
        raise Unreadable(f"{path}: text after the library group")
    return library


def attribute(items, key):
    for name, value, body in items:
        if name == key and body is None and isinstance(value, str):
            return value
    return None


def read_liberty(text, level, path):
    library = parse_liberty(text, path)
    cells = [body for name, arguments, body in library if name == "cell" and arguments == [level] and body is not None]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {level}")
    types = {}
    for name, arguments, body in library + cells[0]:
        if name == "type" and body is not None:
            high, low = attribute(body, "bit_from"), attribute(body, "bit_to")
            if high is None or low is None:
                raise Unreadable(f"{path}: type {arguments} has no bit range")
            types[arguments[0]] = (int(high), int(low))
    pins = {}
    for name, arguments, body in cells[0]:
        if body is None or name not in ("pin", "bus"):
            continue
        direction = attribute(body, "direction")
        if direction is None:
            raise Unreadable(f"{path}: {name} {arguments[0]} has no direction")
        if name == "pin":
            pins[arguments[0]] = direction
            continue
        bus_type = attribute(body, "bus_type")
        if bus_type not in types:
            raise Unreadable(f"{path}: bus {arguments[0]} of unknown type {bus_type}")
        for bit in bits(arguments[0], *types[bus_type]):
            pins[bit] = direction
    if not pins:
        raise Unreadable(f"{path}: cell {level} has no pins")
    return pins


# Netlist: the module header and its declarations
def read_netlist(text, level, path):
    header = re.search(rf"^module {level} \(([^)]*)\);", text, re.MULTILINE)
    if not header:
        raise Unreadable(f"{path}: no module {level}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Unreadable(f"{path}: module {level} has no end")
    body = text[header.end():end]
    declared = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", body, re.MULTILINE):
        for bit in bits(name, int(high), int(low)) if high else [name]:
            declared[bit] = direction
    pins = {}
    for name in re.findall(r"[^\s,]+", header.group(1)):
        found = {bit: direction for bit, direction in declared.items() if bit == name or bit.startswith(name + "[")}
        if not found:
            raise Unreadable(f"{path}: port {name} has no declaration")
        pins.update(found)
    return pins


# SPEF: the design's name and its ports section, which ends where the nets
# begin
def read_spef(path, level, corruption):
    directions = {"I": "input", "O": "output", "B": "inout"}
    pins = {}
    design = None
    section = False
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*DESIGN "):
                    design = line.split(None, 1)[1].strip().strip('"')
                elif line.startswith("*PORTS"):
                    section = True
                elif line.startswith("*D_NET"):
                    break
                elif section and line.strip():
                    if line.startswith("*"):
                        section = False
                        continue
                    words = line.split()
                    if len(words) < 2 or words[1] not in directions:
                        raise Unreadable(f"{path}: unparsed port line {line.strip()!r}")
                    pins[words[0].replace("\\", "")] = directions[words[1]]
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if design != level:
        raise Unreadable(f"{path}: *DESIGN is {design!r}, not {level}")
    if not pins:
        raise Unreadable(f"{path}: no *PORTS section")
    if corruption == "spef-port" and level == "yabby_tsm":
        pins.pop("ring_so", None)
    return pins


# SDC: every port named, taken as an input where it gets a driver, an input
# delay or a clock and as an output where it gets a load or an output delay
def read_sdc(text, level, corner, mode, path):
    lines = text.split("\n")
    if not lines[0].startswith(f"# {level}, {mode} mode, port delays for the {corner} corner"):
        raise Unreadable(f"{path}: the first line does not name {level}, {mode} and the {corner} corner")
    if f"current_design {level}" not in text:
        raise Unreadable(f"{path}: no current_design {level}")
    for word in ("source", "proc", "-reference_pin"):
        if re.search(rf"(^|\s){re.escape(word)}\s", text):
            raise Unreadable(f"{path}: does not stand alone, it holds {word}")
    roles = {"set_driving_cell": "input", "set_input_delay": "input", "set_input_transition": "input",
             "create_clock": "input", "set_load": "output", "set_output_delay": "output"}
    pins = {}
    for command in re.split(r"\n(?=\S)", text.replace("\\\n", " ")):
        words = command.split()
        if not words or words[0].startswith("#"):
            continue
        for names in re.findall(r"\[get_ports \{([^}]*)\}\]", command):
            for name in names.split():
                direction = roles.get(words[0])
                if direction:
                    if pins.get(name) not in (None, direction):
                        raise Unreadable(f"{path}: {name} is both an input and an output")
                    pins[name] = direction
                else:
                    pins.setdefault(name, None)
    unknown = [name for name, direction in pins.items() if direction is None]
    if unknown:
        raise Unreadable(f"{path}: {len(unknown)} ports without a driver, load or delay, {', '.join(unknown[:5])}")
    return pins


def compare(reference, name, pins, label):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    turned = sorted(port for port in set(reference) & set(pins) if reference[port] != pins[port])
    detail = "; ".join(f"{what} {len(ports)}: {', '.join(ports[:5])}" for what, ports in
                       (("missing", missing), ("extra", extra), ("other direction", turned)) if ports)
    expect(not detail, f"{label} has the {len(reference)} ports of {name}" + (f" ({detail})" if detail else ""))


def corrupt_text(text, corruption, level, view):
    if corruption == "lef-pin" and level == "yabby_tsm" and view == "lef":
        return re.sub(r"^\s*PIN (\S+)\s*\n(\s*DIRECTION \w+ ;\s*\n\s*USE SIGNAL ;.*?)^\s*END \1\s*\n", "",
                      text, count=1, flags=re.MULTILINE | re.DOTALL)
    if corruption == "liberty-bus" and level == "yabby_tsm" and view == "slow.lib":
        return re.sub(r'(type \("sa_data"\) \{.*?bit_from : )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) - 1),
                      text, count=1, flags=re.DOTALL)
    if corruption == "netlist-port" and level == "tsm_tile" and view == "v":
        return re.sub(r"\bpr_load\b", "pr_load_spare", text[:200000], count=2) + text[200000:]
    if corruption == "sdc-port" and level == "yabby_tsm" and view == "shift_slow.sdc":
        return "\n".join(line for line in text.split("\n") if "{mt_valid}" not in line)
    if corruption == "truncated" and level == "tsm_tile" and view == "fast.lib":
        return text[:len(text) // 2]
    return text


def read_view(folder, level, view, corruption, reader, *arguments):
    path = folder / (f"{level}.{view}" if view in ("lef", "v") else f"{level}_{view}")
    try:
        return reader(corrupt_text(read_text(path), corruption, level, view), level, *arguments, path)
    except Unreadable as error:
        expect(False, f"{path.name} is readable ({error})")
        return None


def check_level(folder, level, corruption):
    lef = read_view(folder, level, "lef", corruption, read_lef)
    netlist = read_view(folder, level, "v", corruption, read_netlist)
    if netlist is None:
        return
    name = f"{level}.v"
    if lef:
        pins, supplies, layers = lef
        compare(netlist, name, pins, f"{level}.lef")
        top_layer = LEVELS[level]
        expect({use for use, _ in supplies.values()} == {"POWER", "GROUND"}
               and all(shapes == {top_layer} for _, shapes in supplies.values()),
               f"{level}.lef has its supply pins on {top_layer} ({', '.join(sorted(supplies))})")
        metals = sorted(int(layer[1:]) for layer in layers if re.fullmatch(r"M\d+", layer))
        expect(metals and metals[-1] == int(top_layer[1:]),
               f"{level}.lef has obstructions up to {top_layer} (M{metals[0] if metals else '?'} to M{metals[-1] if metals else '?'})")
    try:
        compare(netlist, name, read_spef(folder / f"{level}.spef", level, corruption), f"{level}.spef")
    except Unreadable as error:
        expect(False, f"{level}.spef is readable ({error})")

    # write_timing_model lists the supply pins as inputs without arcs
    supply_names = set(lef[1]) if lef else {"VDD", "VSS"}
    for corner in CORNERS:
        pins = read_view(folder, level, f"{corner}.lib", corruption, read_liberty)
        if pins is not None:
            found = {pin for pin in supply_names if pins.pop(pin, None) == "input"}
            expect(found == supply_names, f"{level}_{corner}.lib lists the supply pins {', '.join(sorted(supply_names))}")
            compare(netlist, name, pins, f"{level}_{corner}.lib")
        for mode in MODES:
            pins = read_view(folder, level, f"{mode}_{corner}.sdc", corruption, read_sdc, corner, mode)
            if pins is not None:
                compare(netlist, name, pins, f"{level}_{mode}_{corner}.sdc")


# The top's GDS holds the routed tile as the tile's own GDS has it, and the
# SRAMs as the kit's empty black boxes
def check_gds(folder, corruption):
    try:
        import klayout.db as db
    except ImportError as error:
        expect(False, f"klayout's Python module is there ({error})")
        return
    layouts = {}
    for level in LEVELS:
        path = folder / f"{level}.gds"
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            expect(False, f"{path.name} is readable ({error})")
            return
        layouts[level] = layout
    top = layouts["yabby_tsm"]
    tile = layouts["tsm_tile"]
    if corruption == "gds-tile" and top.cell("tsm_tile"):
        top.cell("tsm_tile").clear()

    def summary(layout, cell):
        shapes = {}
        for index in layout.layer_indexes():
            count = cell.shapes(index).size()
            if count:
                shapes[str(layout.get_info(index))] = count
        children = sorted(layout.cell(child).name for child in cell.each_child_cell())
        return shapes, children, cell.dbbox().width(), cell.dbbox().height()

    placed = top.cell("tsm_tile")
    tile_top = tile.top_cells()
    expect(placed is not None and len(tile_top) == 1 and tile_top[0].name == "tsm_tile",
           "yabby_tsm.gds and tsm_tile.gds both hold a cell tsm_tile")
    if placed is None or len(tile_top) != 1:
        return
    copies = sum(1 for _ in placed.each_parent_inst())
    expect(copies == TILES, f"yabby_tsm.gds places tsm_tile {TILES} times ({copies})")
    inside, children, width, height = summary(top, placed)
    own, own_children, own_width, own_height = summary(tile, tile_top[0])
    expect(inside == own and children == own_children and (width, height) == (own_width, own_height),
           f"tsm_tile in yabby_tsm.gds equals tsm_tile.gds ({sum(inside.values())} shapes against {sum(own.values())}, "
           f"{len(children)} cells against {len(own_children)}, {width:.3f} x {height:.3f} um)")
    for name, count in SRAMS.items():
        cell = top.cell(name)
        shapes = sum(cell.shapes(index).size() for index in top.layer_indexes()) if cell else -1
        parents = sum(1 for _ in cell.each_parent_inst()) if cell else 0
        expect(cell is not None and shapes == 0 and cell.child_cells() == 0 and parents == count,
               f"yabby_tsm.gds holds {name} as an empty black box, placed {count} times ({parents})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--corrupt", choices=CORRUPTIONS)
    arguments = parser.parse_args()
    if arguments.corrupt:
        print(f"note: views spoiled on purpose: {arguments.corrupt}")
    for level in LEVELS:
        check_level(arguments.views, level, arguments.corrupt)
    check_gds(arguments.views, arguments.corrupt)
    if failures:
        print(f"check-views: FAIL, {failures} failed")
        return 1
    print("check-views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
