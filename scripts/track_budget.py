# Horizontal track budget of the top at vertical cuts
# Usage: openroad -python scripts/track_budget.py DB.odb [X_UM ...]   (TRACK_BUDGET=0.60)
import os
import sys

import odb

# Every signal net with pins on both sides of a cut needs a horizontal wire
# across it. The budget is 60% of the tracks free of macro obstructions and
# power straps, as the design review sets it.
BUDGET = float(os.environ.get("TRACK_BUDGET", "0.60"))

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def cuts_from_macros():
    # Through the centre, at both edges of the centre and over the nearest tiles
    tiles = sorted((inst.getBBox().xMin(), inst.getBBox().xMax())
                   for inst in block.getInsts() if inst.getMaster().getName() == "tsm_tile")
    if len(tiles) != 8:
        raise SystemExit("track_budget: expected 8 tiles, found %d" % len(tiles))
    west_edge = tiles[3][1]
    east_edge = tiles[4][0]
    return [(tiles[3][0] + tiles[3][1]) // 2, west_edge + 1, (west_edge + east_edge) // 2,
            east_edge - 1, (tiles[4][0] + tiles[4][1]) // 2]


cuts = [int(float(x) * dbu) for x in sys.argv[2:]] or cuts_from_macros()

horizontal = [layer for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and layer.getDirection() == "HORIZONTAL"
              and layer.getRoutingLevel() <= 7]
if not horizontal:
    raise SystemExit("track_budget: no horizontal routing layers")

tracks = {}
for grid in block.getTrackGrids():
    ys = []
    for index in range(grid.getNumGridPatternsY()):
        start, count, step = grid.getGridPatternY(index)
        ys.extend(start + step * k for k in range(count))
    tracks[grid.getTechLayer().getName()] = sorted(ys)


def blocked_spans(layer, x):
    spans = []
    # Macros with an obstruction on this layer block it over their whole
    # height: the SRAMs' and the tile abstract's obstructions cover the
    # macro on every layer they name.
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        if not box.xMin() <= x <= box.xMax():
            continue
        names = {obstruction.getTechLayer().getName() for obstruction in master.getObstructions()
                 if obstruction.getTechLayer()}
        if layer.getName() in names:
            spans.append((box.yMin(), box.yMax()))
    # Power and ground straps
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != layer.getName():
                    continue
                if wire.xMin() <= x <= wire.xMax():
                    spans.append((wire.yMin(), wire.yMax()))
    return spans


def free_tracks(layer, x):
    spans = blocked_spans(layer, x)
    pitch = layer.getPitch()
    free = 0
    for y in tracks.get(layer.getName(), []):
        if not any(low - pitch // 2 < y < high + pitch // 2 for low, high in spans):
            free += 1
    return free


def crossing_nets(x):
    count = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        xs = []
        for term in net.getITerms():
            found, px, py = term.getAvgXY()
            if found:
                xs.append(px)
        for term in net.getBTerms():
            found, px, py = term.getFirstPinLocation()
            if found:
                xs.append(px)
        if xs and min(xs) < x < max(xs):
            count += 1
    return count


failed = False
print("cut_um  " + "  ".join("%s_free" % layer.getName() for layer in horizontal)
      + "  free  nets  used_pct  budget_pct")
for x in cuts:
    per_layer = [free_tracks(layer, x) for layer in horizontal]
    free = sum(per_layer)
    nets = crossing_nets(x)
    used = 100.0 * nets / free if free else float("inf")
    verdict = "ok" if used <= 100 * BUDGET else "OVER"
    failed |= verdict != "ok"
    print("%7.2f  " % (x / dbu) + "  ".join("%6d" % n for n in per_layer)
          + "  %5d  %4d  %7.1f  %5.0f  %s" % (free, nets, used, 100 * BUDGET, verdict))
print("track_budget:", "over budget at some cut" if failed else "every cut within budget")
sys.stdout.flush()
os._exit(1 if failed else 0)
