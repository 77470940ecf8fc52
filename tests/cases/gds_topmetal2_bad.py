#!/usr/bin/env python3
# ---------------------------------------------------------------
# gds_topmetal2_bad.py : deliberate test fault, a TopMetal2 strap
# ---------------------------------------------------------------
# Writes a copy of a GDS with one TopMetal2 box in a subcell, for the layer
# check to refuse.
import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
child = layout.create_cell("DELIBERATE_TM2_FAULT")
child.shapes(layout.layer(134, 0)).insert(kdb.Box(0, 0, 20000, 2000))
top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans()))
layout.write(target)
