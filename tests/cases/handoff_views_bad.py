#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_views_bad.py : deliberate test faults in a hand-off folder
# ---------------------------------------------------------------
# Writes a copy of a level's hand-off folder with one fault of each kind
# that the view check looks for: an empty Liberty view, a netlist changed
# after gathering, an extraction of another design, a spare list of the
# placed layout, constraints that call the sign-off helper, an abstract
# that closes the notch and obstructs TopMetal2 with a pin inside it, and a
# GDS without its macros and with a shape in the notch.
import os
import re
import shutil
import sys

import klayout.db as kdb

source, target, design = sys.argv[1:4]
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
small = [name for name in os.listdir(source) if not name.endswith((".gds", ".spef"))]
for name in small:
    shutil.copy(os.path.join(source, name), target)

open(os.path.join(target, f"{design}_typ.lib"), "w").close()

with open(os.path.join(target, f"{design}.v"), "a") as netlist:
    netlist.write("// changed after gathering\n")

for corner in ("slow", "typ", "fast"):
    with open(os.path.join(source, f"{design}_{corner}.spef")) as given, \
         open(os.path.join(target, f"{design}_{corner}.spef"), "w") as spef:
        for line in given:
            if line.startswith("*D_NET"):
                break
            spef.write(line.replace(f'*DESIGN "{design}"', '*DESIGN "another_design"'))

spares = os.path.join(target, f"{design}_spares.txt")
text = open(spares).read()
open(spares, "w").write(text.replace(" from final.odb", " from place.odb", 1))

constraints = os.path.join(target, f"{design}_func_slow.sdc")
text = open(constraints).read()
open(constraints, "w").write("source /opt/signoff/sdc.tcl\n" + text)

# Abstract as the writer left it, with the first flat-edge pin pushed into the notch
lef = os.path.join(target, f"{design}.lef")
text = open(lef).read()
size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
width, height = size.group(1), size.group(2)
obstruction = text.index("\n  OBS\n")
text = text[:obstruction] + text[obstruction:].replace(
    "\n    LAYER Metal3 ;\n", f"\n    LAYER Metal3 ;\n     RECT  0 0 {width} {height} ;\n", 1)
text = text.replace("  END\nEND " + design, f"    LAYER TopMetal2 ;\n     RECT  0 0 {width} {height} ;\n  END\nEND " + design)
pin = re.search(r"(^  PIN hit3_data\[0\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, re.S | re.M)
x0, y0, x1, y1 = (float(value) for value in pin.groups()[1:])
text = text[:pin.start(2)] + f"{x0:g} {y0:g} {x1:g} {y1 + 2:g}" + text[pin.end(5):]
open(lef, "w").write(text)

# GDS of the top cell alone, with one Metal2 box in the notch
overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON\s+([^;]+);", text)
points = [float(value) for value in overlap.group(1).split()]
notch_x, notch_y = [(x, y) for x, y in zip(points[0::2], points[1::2])
                    if 0 < x < float(width) and 0 < y < float(height)][0]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
top.shapes(layout.layer(10, 0)).insert(kdb.DBox(notch_x + 50, notch_y + 50, notch_x + 60, notch_y + 60))
layout.write(os.path.join(target, f"{design}.gds"))
