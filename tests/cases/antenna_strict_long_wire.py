# ---------------------------------------------------------------------------
# antenna_strict_long_wire.py : inverter input on a long floating wire
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r tests/cases/antenna_strict_long_wire.py -rd gds=FILE

import os
import sys

import pya

CELL = "sg13g2_inv_1"
TOP = "antenna_long_wire"

# Layers (layer, datatype)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# Metal2 of 0.2 x 1000 um on the inverter's 0.24 um2 of gate gives a ratio
# of about 830, with no diffusion on the net at any layer
WIRE_WIDTH = 0.2
WIRE_LENGTH = 1000.0
STUB_LENGTH = 1.4
VIA_SIZE = 0.19

gds = globals().get("gds")
if not gds:
    print("antenna_strict_long_wire: no output GDS given (-rd gds=FILE)")
    sys.exit(1)

# Inverter from the kit's cell library
library = pya.Layout()
library.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                          "sg13g2_stdcell.gds"))
source = library.cell(CELL)
if source is None:
    print(f"antenna_strict_long_wire: {CELL} not in the kit's cell GDS")
    sys.exit(1)

layout = pya.Layout()
layout.dbu = library.dbu
top = layout.create_cell(TOP)
inverter = layout.create_cell(CELL)
inverter.copy_tree(source)
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans()))

# Input pin A: the Metal1 shape under its label
label = None
for shape in inverter.shapes(layout.layer(*METAL1_TEXT)).each():
    if shape.is_text() and shape.text_string == "A":
        label = shape.dtext.trans.disp
pin = None
if label is not None:
    for shape in inverter.shapes(layout.layer(*METAL1)).each():
        if shape.is_box() and shape.dbox.contains(pya.DPoint(label.x, label.y)):
            pin = shape.dbox
if pin is None:
    print(f"antenna_strict_long_wire: no Metal1 shape under pin A of {CELL}")
    sys.exit(1)

# Via1 on the pin, Metal2 east, Via2 and a Metal3 stub at the far end
via = pya.DBox(-VIA_SIZE / 2, -VIA_SIZE / 2, VIA_SIZE / 2, VIA_SIZE / 2).moved(pin.center() - pya.DPoint(0, 0))
y = pin.center().y
wire = pya.DBox(via.left - 0.005, y - WIRE_WIDTH / 2, via.left - 0.005 + WIRE_LENGTH, y + WIRE_WIDTH / 2)
far_via = pya.DBox(wire.right - 0.005 - VIA_SIZE, y - VIA_SIZE / 2, wire.right - 0.005, y + VIA_SIZE / 2)
stub = pya.DBox(wire.right - STUB_LENGTH, y - WIRE_WIDTH / 2, wire.right, y + WIRE_WIDTH / 2)

top.shapes(layout.layer(*VIA1)).insert(via)
top.shapes(layout.layer(*METAL2)).insert(wire)
top.shapes(layout.layer(*VIA2)).insert(far_via)
top.shapes(layout.layer(*METAL3)).insert(stub)

layout.write(gds)
print(f"antenna_strict_long_wire: {CELL} with a {WIRE_LENGTH:g} um Metal2 wire on A, written to {gds}")
