# GDS picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file = sys.argv[1]
png_file = sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1400

# Show the routing layers in the kit's colours
# Hide the cells' inner layers, because at this scale they only grey the picture.
SHOWN = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# Load the layout
print(f"gds_picture: reading {gds_file}")
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(properties)
view.max_hier()

# Hide every layer but the routing
shown = 0
for layer in view.each_layer():
    visible = layer.name in {metal + ".drawing" for metal in SHOWN}
    layer.visible = visible
    shown += visible
if shown == 0:
    sys.exit("gds_picture: none of the routing layers was found in the layer properties")

# Draw the whole die
view.zoom_fit()
bbox = view.active_cellview().cell.dbbox()
height_px = max(1, round(width_px * bbox.height() / bbox.width()))
view.save_image(png_file, width_px, height_px)
print(f"gds_picture: wrote {png_file}, {width_px} x {height_px} pixels, {shown} layers shown")
