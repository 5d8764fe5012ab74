# Placed or routed database as a PNG for runs/
# Usage: openroad -python scripts/layout_picture.py DB.odb OUT.png [WIDTH [CONGESTION.rpt]]
import re
import struct
import sys
import zlib

import odb

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
congestion = sys.argv[4] if len(sys.argv) > 4 else None

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
image = bytearray(b"\xff" * (width * height * 3))

palette = [(70, 110, 180), (200, 120, 60), (90, 160, 90), (170, 80, 150),
           (60, 160, 170), (190, 170, 60), (120, 100, 200), (200, 90, 90)]
groups = {}


def fill(box, color):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
    row = bytes(color) * (x1 - x0)
    for y in range(y0, y1):
        start = (y * width + x0) * 3
        image[start:start + len(row)] = row


# Standard cells shaded by top-level group
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    name = inst.getName()
    group = name.split("/")[0] if "/" in name else "(top)"
    color = groups.setdefault(group, palette[len(groups) % len(palette)])
    fill(inst.getBBox(), tuple(255 - (255 - c) // 2 for c in color))

# Macros and hardened blocks, dark
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (60, 60, 60))

# Overflowing global-route cells, in red
if congestion:
    dbu = block.getDbUnitsPerMicron()
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    marked = 0
    with open(congestion) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = (int(float(value) * dbu) for value in found.groups())
                fill(odb.Rect(x0, y0, x1, y1), (220, 0, 0))
                marked += 1
    print("congestion cells marked", marked)

# Die edge
for box in (odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + 1),
            odb.Rect(die.xMin(), die.yMax() - 1, die.xMax(), die.yMax()),
            odb.Rect(die.xMin(), die.yMin(), die.xMin() + 1, die.yMax()),
            odb.Rect(die.xMax() - 1, die.yMin(), die.xMax(), die.yMax())):
    fill(box, (0, 0, 0))

raw = b"".join(b"\x00" + bytes(image[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print("picture", picture, width, "x", height, "groups", " ".join(sorted(groups)))
