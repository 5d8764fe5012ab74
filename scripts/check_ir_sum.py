#!/usr/bin/env python3
"""Static IR drop of the tile and the top together, per rail"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
RAILS = ["VDD", "VSS"]
TILE = "tsm_tile"
TOP = "yabby_tsm"

ITEM = re.compile(r"^\s*([0-9.eE+-]+) % \(at most [0-9.eE+-]+\), ([0-9.eE+-]+) mV at (.+?)\s*$")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V\s*$", re.MULTILINE)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{what} is not a number ({text!r})")
    if value != value or value in (float("inf"), float("-inf")):
        fail(f"{what} is not a number ({text!r})")
    return value


# Worst drop per rail from one level's ir check, and the supply that its
# percentages are taken of
def read_level(folder, name, corrupt):
    folder = Path(folder)
    if not folder.is_dir():
        fail(f"no sign-off run of {name}: {folder} is not a folder")
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no report of {name}: {path} is missing")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} is not readable JSON ({error})")
    if not isinstance(report, dict):
        fail(f"{path} holds no report")
    if report.get("top") != name:
        fail(f"{path} is the run of {report.get('top')!r}, not of {name}")

    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        fail(f"{path} has no ir check")
    if ir.get("status") not in ("pass", "fail", "open"):
        fail(f"the ir check of {name} did not judge ({ir.get('status')!r}) in {path}")
    items = {item.get("name"): item.get("text") for item in ir.get("items", []) if isinstance(item, dict)}
    if corrupt == "ir-rail" and name == TOP:
        items.pop("drop/VSS", None)
        print(f"corrupt: drop/VSS taken out of the {name} report")

    # The check's percentages are of its nominal supply, which the worst
    # figures give to more digits than the items' rounded millivolts.
    figures = report.get("figures", {})
    worst_pct = number(figures.get("ir_drop_pct"), f"ir_drop_pct of {name}")
    worst_mv = number(figures.get("ir_drop_mv"), f"ir_drop_mv of {name}")
    if worst_pct <= 0 or worst_mv <= 0:
        fail(f"{name} reports no drop ({worst_pct} %, {worst_mv} mV), so its supply is unknown")
    supply_mv = 100 * worst_mv / worst_pct

    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        if text is None:
            fail(f"{path} has no ir item drop/{rail}")
        match = ITEM.match(text)
        if not match:
            fail(f"ir item drop/{rail} of {name} is not understood: {text!r}")
        pct = number(match.group(1), f"drop/{rail} percent of {name}")
        mv = number(match.group(2), f"drop/{rail} mV of {name}")
        # The item prints its millivolts to three significant digits (24.5,
        # 26), so they agree within half a unit of the last digit printed.
        digits = match.group(2).split(".")[1] if "." in match.group(2) else ""
        tolerance = 0.5 * 10 ** -len(digits) + 1e-4 * mv
        if pct < 0 or abs(pct * supply_mv / 100 - mv) > tolerance:
            fail(f"drop/{rail} of {name} gives {pct} % and {mv} mV, which do not agree "
                 f"with a {supply_mv:.1f} mV supply")
        drops[rail] = {"pct": pct, "place": match.group(3)}
    if abs(max(drop["pct"] for drop in drops.values()) - worst_pct) > 1e-4:
        fail(f"ir_drop_pct of {name} ({worst_pct}) is not the worst of its rails' items")
    return {"folder": folder, "supply_mv": supply_mv, "drops": drops, "report": report}


# The top's drop at the supply pins of the tile copies, from the ir check's
# voltage file. Returns the worst per rail, or the reason why it is not there.
def tile_pin_drops(top, supply_mv):
    folder = top["folder"]
    instances_path = folder / "power" / "instances.tsv"
    if not instances_path.is_file():
        return None, f"{instances_path} is missing"
    with instances_path.open(newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell"} <= set(reader.fieldnames):
            return None, f"{instances_path} has no instance and cell columns"
        copies = {row["instance"] for row in reader if row["cell"] == TILE}
    if not copies:
        return None, f"{instances_path} lists no {TILE} instance"

    result = {}
    for rail in RAILS:
        log_path = folder / "ir" / f"{rail}.log"
        voltage_path = folder / "ir" / f"{rail}.voltage.csv"
        if not log_path.is_file() or not voltage_path.is_file():
            return None, f"{log_path.name} or {voltage_path.name} is missing"
        supply = SUPPLY.findall(log_path.read_text(errors="replace"))
        if len(supply) != 1:
            return None, f"{log_path} gives no single supply voltage"
        ideal_mv = 1000 * number(supply[0], f"supply voltage in {log_path}")

        worst = {}
        with voltage_path.open(newline="") as stream:
            reader = csv.DictReader(stream)
            if not reader.fieldnames or not {"Instance", "Voltage"} <= set(reader.fieldnames):
                return None, f"{voltage_path} has no Instance and Voltage columns"
            for row in reader:
                if row["Instance"] in copies:
                    drop = abs(ideal_mv - 1000 * number(row["Voltage"], f"a voltage in {voltage_path}"))
                    worst[row["Instance"]] = max(drop, worst.get(row["Instance"], 0.0))
        if set(worst) != copies:
            return None, f"{voltage_path.name} has the pins of {len(worst)} of {len(copies)} {TILE} copies"
        place = max(worst, key=worst.get)
        result[rail] = {"pct": 100 * worst[place] / supply_mv, "place": f"{place} pins"}
    return result, f"{len(copies)} {TILE} copies"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's sign-off run folder")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--corrupt", choices=["ir-drop", "ir-rail"],
                        help="raise the top's VDD drop by the limit, or take its VSS item out, to see the check fail")
    args = parser.parse_args()

    tile = read_level(args.tile, TILE, args.corrupt)
    top = read_level(args.top, TOP, args.corrupt)
    # The top's analysis draws each tile copy's current from the tile's own
    # run only when its levels check passed. Otherwise the tiles draw what
    # their Liberty states, and the drop at their pins comes out near zero
    # (0.08 mV on the second pass's whole run, 13.4 mV with the tiles' power).
    levels = top["report"].get("checks", {}).get("levels")
    if not isinstance(levels, dict) or levels.get("status") != "pass":
        status = levels.get("status") if isinstance(levels, dict) else None
        fail(f"the top's run did not pass its levels check ({status!r}), so its ir check "
             f"left out the tiles' own power")
    if abs(tile["supply_mv"] - top["supply_mv"]) > 1e-3 * tile["supply_mv"]:
        fail(f"the levels' ir checks use different supplies ({tile['supply_mv']:.1f} and {top['supply_mv']:.1f} mV)")
    supply_mv = tile["supply_mv"]

    # Each tile copy sits on the top's grid at its pins, so the two drops add
    # there. The top's worst drop anywhere bounds the drop at those pins and
    # stands in when the voltage file does not give them.
    pins, reason = tile_pin_drops(top, supply_mv)
    if pins:
        top_drops = pins
        print(f"method: the top's worst drop at the tile supply pins ({reason}) plus the tile's own worst")
        for rail in RAILS:
            if pins[rail]["pct"] > top["drops"][rail]["pct"] + 1e-3:
                print(f"note: {rail} drop at the tile pins is above the top's reported worst "
                      f"({pins[rail]['pct']:.5f} and {top['drops'][rail]['pct']:.5f} %)")
    else:
        top_drops = top["drops"]
        print(f"method: the top's worst drop anywhere plus the tile's own worst, since the top report "
              f"does not give the drop at the tile pins ({reason})")

    if args.corrupt == "ir-drop":
        top_drops["VDD"]["pct"] += LIMIT_PCT
        print(f"corrupt: the top's VDD drop raised by {LIMIT_PCT:g}% of the supply")

    # Sum per rail
    failures = 0
    for rail in RAILS:
        tile_pct = tile["drops"][rail]["pct"]
        top_pct = top_drops[rail]["pct"]
        total = tile_pct + top_pct
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}: {rail} tile {tile_pct:.3f}% ({tile_pct * supply_mv / 100:.2f} mV at "
              f"{tile['drops'][rail]['place']}) + top {top_pct:.3f}% ({top_pct * supply_mv / 100:.2f} mV at "
              f"{top_drops[rail]['place']}) = {total:.3f}% of {supply_mv:.0f} mV, at most {LIMIT_PCT:g}%")

    if failures:
        print(f"check_ir_sum: {failures} failed")
        sys.exit(1)
    print("check_ir_sum: all passed")


if __name__ == "__main__":
    main()
