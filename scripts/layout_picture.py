# ---------------------------------------------------------------------------
# layout_picture.py : PNG picture of a level's GDS
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE
#         [-rd width=PIXELS] [-rd hide=LAYER/DATATYPE,...]

import os
import sys

import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", "1600"))
hide = [item for item in globals().get("hide", "").split(",") if item]

if not gds or not png or not os.path.isfile(gds):
    print("layout_picture: no GDS given or found: %s" % gds)
    sys.exit(1)

# View set-up
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
layer_props = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
view.load_layer_props(layer_props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Layers left out
for item in view.each_layer():
    layer = "%d/%d" % (item.source_layer, item.source_datatype)
    if layer in hide:
        item.visible = False

# Picture
view.zoom_fit()
box = view.box()
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(png, width, height)
print("layout_picture: %s (%d x %d)" % (png, width, height))
