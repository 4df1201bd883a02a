# IR drop picture

import csv
import os
import struct
import sys
import tomllib
import zlib

import numpy
import odb

odb_file = sys.argv[1]
ir_folder = sys.argv[2]
toml_file = sys.argv[3]
png_file = sys.argv[4]
width_px = int(sys.argv[5]) if len(sys.argv) > 5 else 1000
SUPPLY = 1.2
NETS = ("VDD", "VSS")
BLOCK = 2

# Name the palette
WHITE, GREY, BLACK = 0, 1, 2
SHADES = 200
FIRST_SHADE = 3


def shade(fraction):
    # Run blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 190, 230), (40, 190, 60), (250, 220, 0), (220, 0, 0)]
    position = fraction * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[c] + (high[c] - low[c]) * part) for c in range(3))


palette = [(255, 255, 255), (205, 205, 205), (0, 0, 0)]
palette += [shade(i / (SHADES - 1)) for i in range(SHADES)]

# Draw text in a 5 x 7 font
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "x": "00000 00000 10001 01010 00100 01010 10001",
}


def text(image, x, y, string, scale=2):
    for character in string:
        rows = FONT[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale,
                          x + column * scale:x + (column + 1) * scale] = BLACK
        x += 6 * scale


# Read the die, the macros and the taps
print(f"ir_picture: reading {odb_file}")
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / dbu
die_height = die.dy() / dbu
scale = width_px / die_width
panel_px = int(die_height * scale) + 1
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
with open(toml_file, "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]

# Read each rail's drop at every supply pin
drops = {}
for net in NETS:
    path = os.path.join(ir_folder, f"{net}.voltage.csv")
    print(f"ir_picture: reading {path}")
    xs, ys, volts = [], [], []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_picture: FAIL unexpected columns in {path}: {header}")
        for row in rows:
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not volts:
        sys.exit(f"ir_picture: FAIL no voltages in {path}")
    volts = numpy.array(volts)
    drop = (SUPPLY - volts) if net.startswith("VDD") else volts
    drops[net] = (numpy.array(xs), numpy.array(ys), drop * 1e3)

# Share one colour scale between the rails
low = min(float(drop.min()) for _, _, drop in drops.values())
high = max(float(drop.max()) for _, _, drop in drops.values())
span = max(high - low, 1e-6)

# Lay out the panels, the labels and the colour bar
margin = 8
label_px = 22
bar_px = 16
height_px = margin + 2 * (label_px + panel_px + margin) + bar_px + label_px + margin
image = numpy.full((height_px, width_px + 2 * margin), WHITE, dtype=numpy.uint8)

top = margin
for net in NETS:
    xs, ys, drop = drops[net]
    worst = int(drop.argmax())
    worst_percent = drop.max() / (SUPPLY * 10)
    text(image, margin, top, f"{net} {drop.min():.1f} to {drop.max():.1f} mV  max {worst_percent:.3f}%")
    top += label_px

    # Fill the macros, then each pixel with its worst drop
    panel = numpy.full((panel_px, width_px), WHITE, dtype=numpy.uint8)
    for box in macros:
        x0 = int((box.xMin() - die.xMin()) / dbu * scale)
        x1 = int((box.xMax() - die.xMin()) / dbu * scale)
        y0 = int((box.yMin() - die.yMin()) / dbu * scale)
        y1 = int((box.yMax() - die.yMin()) / dbu * scale)
        panel[panel_px - 1 - y1:panel_px - y0, x0:x1 + 1] = GREY
    # Bin over blocks of pixels taller than a row pair, so that no pixel row falls between supply pins
    columns = numpy.clip((xs * scale).astype(int), 0, width_px - 1)
    rows = numpy.clip(panel_px - 1 - (ys * scale).astype(int), 0, panel_px - 1)
    bins = (panel_px // BLOCK + 1, width_px // BLOCK + 1)
    worst_bin = numpy.full(bins, -1.0)
    numpy.maximum.at(worst_bin, (rows // BLOCK, columns // BLOCK), drop)
    worst_drop = worst_bin.repeat(BLOCK, axis=0).repeat(BLOCK, axis=1)[:panel_px, :width_px]
    filled = worst_drop >= 0
    levels = ((worst_drop - low) / span * (SHADES - 1)).round().astype(int)
    panel[filled] = FIRST_SHADE + numpy.clip(levels[filled], 0, SHADES - 1)

    # Mark the taps with squares and the worst pin with a ring
    for layer, x, y in sources.get(net, []):
        column, row = int(x * scale), panel_px - 1 - int(y * scale)
        panel[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = BLACK
    column, row = int(columns[worst]), int(rows[worst])
    for angle in numpy.linspace(0, 2 * numpy.pi, 120):
        ring_row = int(row + 9 * numpy.sin(angle))
        ring_column = int(column + 9 * numpy.cos(angle))
        if 0 <= ring_row < panel_px and 0 <= ring_column < width_px:
            panel[ring_row, ring_column] = BLACK
    image[top:top + panel_px, margin:margin + width_px] = panel
    image[top - 1, margin - 1:margin + width_px + 1] = BLACK
    image[top + panel_px, margin - 1:margin + width_px + 1] = BLACK
    image[top - 1:top + panel_px + 1, margin - 1] = BLACK
    image[top - 1:top + panel_px + 1, margin + width_px] = BLACK
    top += panel_px + margin

# Draw the colour bar with its ends in mV
bar = (numpy.arange(width_px) / (width_px - 1) * (SHADES - 1)).round().astype(numpy.uint8)
image[top:top + bar_px, margin:margin + width_px] = FIRST_SHADE + bar
top += bar_px + 4
text(image, margin, top, f"{low:.1f} mV")
end_label = f"{high:.1f} mV"
text(image, margin + width_px - 12 * len(end_label), top, end_label)

# Write the PNG with a palette
raw = b"".join(b"\x00" + row.tobytes() for row in image)
chunks = [
    (b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 3, 0, 0, 0)),
    (b"PLTE", b"".join(bytes(colour) for colour in palette)),
    (b"IDAT", zlib.compress(raw, 9)),
    (b"IEND", b""),
]
with open(png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        stream.write(struct.pack(">I", len(data)) + kind + data)
        stream.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"ir_picture: wrote {png_file} ({image.shape[1]} x {image.shape[0]}), drop {low:.1f} to {high:.1f} mV")
