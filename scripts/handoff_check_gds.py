# Block GDS read back

import re
import sys

import klayout.db as db

gds_file = sys.argv[1]
lef_file = sys.argv[2]
failures = []

# Read the footprint from the abstract
with open(lef_file) as stream:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", stream.read(), re.M)
if size is None:
    sys.exit(f"handoff_check_gds: FAIL no SIZE in {lef_file}")
width, height = float(size.group(1)), float(size.group(2))

# Load the layout
print(f"handoff_check_gds: reading {gds_file}")
layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["freesia_tm"]:
    sys.exit(f"handoff_check_gds: FAIL top cells {tops}, not freesia_tm alone")
top = layout.top_cell()

# Compare the outline with the abstract
box = top.dbbox()
if box.left < 0 or box.bottom < 0 or box.right > width or box.top > height:
    failures.append(f"layout spans {box}, outside the abstract's 0,0 to {width},{height}")
print(f"handoff_check_gds: layout spans {box}, abstract {width} x {height} um")

# Check that every placed master has a layout
# A master left empty by the merge would pass every tool that reads only the abstract.
masters = [layout.cell(index) for index in top.each_child_cell()]
empty = sorted(cell.name for cell in masters if cell.bbox().empty())
if empty:
    failures.append(f"{len(empty)} placed masters without shapes: {', '.join(empty[:10])}")
srams = sorted(cell.name for cell in masters if cell.name.startswith("RM_IHPSG13_"))
print(f"handoff_check_gds: {len(masters)} placed masters, SRAMs {', '.join(srams)}")
if not srams:
    failures.append("no SRAM among the placed masters")

for failure in failures:
    print(f"handoff_check_gds: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"handoff_check_gds: PASS {gds_file}")
