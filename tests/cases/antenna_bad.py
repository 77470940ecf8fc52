# ---------------------------------------------------------------
# antenna_bad.py : a gate on a large Metal1 plate with no diode
# ---------------------------------------------------------------

# $PYTHON_EXE tests/cases/antenna_bad.py OUTPUT.gds
#
# Writes a layout of one kit inverter whose input pin is joined by a Metal1
# strip to a 30 x 30 um plate, an antenna ratio of several hundred with no
# diode. The stricter antenna check must report it (Ant.b on Metal1).
import os
import sys

import klayout.db as db

output = sys.argv[1]
library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                       "gds", "sg13g2_stdcell.gds")

source = db.Layout()
source.read(library)
layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell("antenna_bad")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(source.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

# Input pin A of the inverter, from its Metal1 pin shapes and label
metal1 = layout.layer(8, 0)
pin_box = None
for shape in inverter.shapes(layout.layer(8, 2)).each():
    box = shape.bbox()
    for label in inverter.shapes(layout.layer(8, 25)).each():
        if label.is_text() and label.text.string == "A" and box.contains(label.text.trans.disp.to_p()):
            pin_box = box
if pin_box is None:
    sys.exit("antenna_bad: no pin A in sg13g2_inv_1")

um = int(round(1 / layout.dbu))
strip = db.Box(-10 * um, pin_box.bottom, pin_box.right, pin_box.top)
plate = db.Box(-40 * um, -15 * um, -10 * um, 15 * um)
top.shapes(metal1).insert(strip)
top.shapes(metal1).insert(plate)
layout.write(output)
print(f"antenna_bad: wrote {output}: pin A at {pin_box}, Metal1 plate of 900 um2")
