# Layout picture

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png

odb_file = sys.argv[1]
png_file = sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1400

# Colour each unit by its instance name
COLOURS = [
    (r"^g_bank\[\d\]\.u_bank\.u_(data|side)\.macro$", (120, 120, 120)),
    (r"^g_bank\[", (70, 130, 180)),
    (r"^g_dir\[\d\]\.u_rx", (60, 179, 113)),
    (r"^g_dir\[\d\]\.u_tx", (255, 140, 0)),
    (r"^g_dir\[\d\]\.u_scheduler", (220, 20, 60)),
    (r"^u_queue_mgr", (148, 0, 211)),
    (r"^u_classifier", (0, 191, 255)),
    (r"^u_(regs|ahb|test_ctrl|core_reset|fabric_reset)", (218, 165, 32)),
]
OTHER = (200, 200, 200)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)


def colour_of(name):
    name = name.replace("\\", "")
    for pattern, colour in COLOURS:
        if re.search(pattern, name):
            return colour
    return OTHER


# Read the database
print(f"layout_picture: reading {odb_file}")
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
scale = width_px / die.dx()
height_px = int(die.dy() * scale) + 1
pixels = [bytearray(BACKGROUND * width_px) for _ in range(height_px)]


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width_px - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height_px - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height_px - 1 - y]
        row[3 * x0:3 * (x1 + 1)] = bytes(colour) * (x1 - x0 + 1)


# Draw the core, then cells, then macros on top
fill(core, CORE)
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    fill(inst.getBBox(), colour_of(inst.getName()))
for inst in macros:
    fill(inst.getBBox(), colour_of(inst.getName()))

# Write the PNG
write_png(png_file, pixels, width_px, height_px)
print(f"layout_picture: wrote {png_file} ({width_px} x {height_px})")
