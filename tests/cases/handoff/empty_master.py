# Layout with one placed master emptied
# Rerun: $PYTHON_EXE tests/cases/handoff/empty_master.py build/handoff/freesia_tm.gds BROKEN_GDS, then
# $PYTHON_EXE scripts/handoff_check_gds.py BROKEN_GDS build/handoff/freesia_tm.lef, which must fail.

import sys

import klayout.db as db

# Clear the shapes of the inverter cell
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("sg13g2_inv_1")
cell.clear_shapes()
layout.write(sys.argv[2])
print(f"empty_master: wrote {sys.argv[2]} with {cell.name} emptied")
