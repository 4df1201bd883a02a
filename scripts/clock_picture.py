# Clock tree picture

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png

odb_file = sys.argv[1]
png_file = sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1400

# Colour each tree net by the name of the cell that drives it
# Leave the leaf nets out, because at this scale they only fill the bands.
LEVELS = [
    (r"_arm\d+$|_root$|^core_trunk|^fabric_trunk|^clk_repeater|^test_clk_repeater|^test_clk_west", (200, 0, 0)),
    (r"_tap$|^tap_balance", (255, 140, 0)),
    (r"_level2_\d+$|_level3_\d+$", (30, 90, 200)),
    (r"_level1_\d+$", (60, 170, 90)),
    (r"u_(core|fabric)_(gate|mux)\.", (200, 0, 0)),
]
BACKGROUND = (255, 255, 255)
CORE = (240, 240, 240)
MACRO = (170, 170, 170)


def level_of(name):
    name = name.replace("\\", "")
    for pattern, colour in LEVELS:
        if re.search(pattern, name):
            return colour
    return None


# Read the database
print(f"clock_picture: reading {odb_file}")
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
scale = width_px / die.dx()
height_px = int(die.dy() * scale) + 1
pixels = [bytearray(BACKGROUND * width_px) for _ in range(height_px)]


def to_pixel(x, y):
    return int((x - die.xMin()) * scale), height_px - 1 - int((y - die.yMin()) * scale)


def fill(box, colour):
    x0, y1 = to_pixel(box.xMin(), box.yMin())
    x1, y0 = to_pixel(box.xMax(), box.yMax())
    left = max(0, x0)
    right = min(width_px - 1, x1)
    for y in range(max(0, y0), min(height_px - 1, y1) + 1):
        pixels[y][3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def line(start, end, colour):
    # Draw north-south first, then east-west, as an arm leaves a channel between banks
    (xa, ya), (xb, yb) = to_pixel(*start), to_pixel(*end)
    for y in range(min(ya, yb), max(ya, yb) + 1):
        if 0 <= xa < width_px and 0 <= y < height_px:
            pixels[y][3 * xa:3 * xa + 3] = bytes(colour)
    for x in range(min(xa, xb), max(xa, xb) + 1):
        if 0 <= x < width_px and 0 <= yb < height_px:
            pixels[yb][3 * x:3 * x + 3] = bytes(colour)


# Draw the core and the macros
fill(core, CORE)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)

# Draw each tree net from its driver to every load, upper levels last
drawn = {}
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = None
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
        elif iterm.isInputSignal():
            loads.append(iterm.getInst())
    if driver is None:
        continue
    colour = level_of(driver.getName())
    if colour is None:
        continue
    drawn.setdefault(colour, []).append((driver, loads))

# Draw the upper levels last
order = []
for _, colour in LEVELS:
    if colour not in order:
        order.append(colour)
for colour in reversed(order):
    for driver, loads in drawn.get(colour, []):
        for load in loads:
            line(centre(driver), centre(load), colour)
counts = ", ".join(f"{len(drawn.get(colour, []))}" for colour in order)
print(f"clock_picture: {counts} nets from the upper levels down")

# Write the PNG
write_png(png_file, pixels, width_px, height_px)
print(f"clock_picture: wrote {png_file} ({width_px} x {height_px})")
