# ---------------------------------------------------------------------------
# placed_picture.py : PNG picture of a placed DEF
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/placed_picture.py -rd def=FILE -rd lefs="FILE ..."
#         -rd png=FILE [-rd width=PIXELS]

import os
import re
import sys

import pya

def_file = globals().get("def")
png = globals().get("png")
lefs = globals().get("lefs", "").split()
width = int(globals().get("width", "1200"))

if not def_file or not png or not os.path.isfile(def_file):
    print("placed_picture: no DEF given or found: %s" % def_file)
    sys.exit(1)

# Macro sizes from the LEF files, in micrometres
sizes = {}
for lef in lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
            name = None

# Die outline and placed components
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1)
die_points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die)]
if len(die_points) == 2:
    (lx, ly), (ux, uy) = die_points
    die_points = [(lx, ly), (ux, ly), (ux, uy), (lx, uy)]

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components)

# One layer for each kind of object
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placed")
kinds = {
    "outline": layout.layer(1, 0),
    "cells":   layout.layer(2, 0),
    "srams":   layout.layer(4, 0),
    "slices":  layout.layer(5, 0),
}
top.shapes(kinds["outline"]).insert(pya.Polygon([pya.Point(x, y) for x, y in die_points]))

for master, x, y, orient in placed:
    if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.Box(int(x), int(y), int(x) + int(round(w * units)), int(y) + int(round(h * units)))
    if master.startswith("RM_IHPSG13"):
        kind = "srams"
    elif master.startswith("sg13g2"):
        kind = "cells"
    else:
        kind = "slices"
    top.shapes(kinds[kind]).insert(box)

# View
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = [
    ("outline", 1, 0, "#000000", "#ffffff", -1),
    ("slices",  5, 0, "#2e7d32", "#a5d6a7", 0),
    ("cells",   2, 0, "#9e9e9e", "#9e9e9e", 0),
    ("srams",   4, 0, "#1565c0", "#64b5f6", 0),
]
for name, number, datatype, frame, fill, pattern in styles:
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (number, datatype, index + 1)
    props.name = name
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
box = top.dbbox().enlarged(20.0, 20.0)
view.zoom_box(box)
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(png, width, height)
print("placed_picture: %s (%d x %d), %d components" % (png, width, height, len(placed)))
