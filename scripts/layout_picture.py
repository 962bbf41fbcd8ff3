# Layout picture for the README and runs/

import os
import re
import struct
import sys
import zlib

import odb

# colours by unit, taken from the instance name
UNITS = [
    ("u_store_queue", (230, 85, 13)),
    ("u_store_pipe", (253, 174, 107)),
    ("u_load_queue", (49, 130, 189)),
    ("g_load_pipe[0]", (107, 174, 214)),
    ("g_load_pipe[1]", (158, 202, 225)),
    ("u_cache/u_tag_ctrl", (49, 163, 84)),
    ("u_cache/u_data_ctrl", (116, 196, 118)),
    ("u_cache/u_miss_unit", (117, 107, 177)),
    ("u_cache", (161, 217, 155)),
    ("u_event_counters", (99, 99, 99)),
    ("u_ring_node", (99, 99, 99)),
]
OTHER = (189, 189, 189)
MACRO = (165, 15, 21)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


# read the placed database
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_DB"])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
scale = width / die.dx()
height = int(die.dy() * scale)
pixels = [bytearray(BACKGROUND * width) for _ in range(height)]


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
    run = bytes(colour) * (x1 - x0)
    for row in range(y0, y1):
        pixels[row][3 * x0:3 * x1] = run


# draw standard cells, then macros on top
count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"):
        continue
    fill(inst.getBBox(), colour_of(inst.getName()))
    count += 1
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)

# Optionally mark each violation box of a detailed-route report
# (PICTURE_DRC) in black, at least 3 pixels wide so that a lone one shows.
# A line of the report that names a box but cannot be read stops the
# picture, so that no marker is dropped silently.
markers = 0
if os.environ.get("PICTURE_DRC"):
    unit = database.getTech().getDbUnitsPerMicron()
    for line in open(os.environ["PICTURE_DRC"]):
        if "bbox" not in line:
            continue
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if not found:
            sys.exit(f"layout_picture: cannot read the box in: {line.strip()}")
        x0, y0, x1, y1 = (int(float(value) * unit) for value in found.groups())
        pad = int(1.5 / scale)
        fill(odb.Rect(x0 - pad, y0 - pad, x1 + pad, y1 + pad), (0, 0, 0))
        markers += 1
    if markers == 0:
        sys.exit(f"layout_picture: no violation box in {os.environ['PICTURE_DRC']}")

# write the PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(os.environ["PICTURE_PNG"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        image.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"layout_picture: {count} cells, the macros and {markers} violation markers drawn into {os.environ['PICTURE_PNG']} ({width} x {height})")
sys.exit(0)
