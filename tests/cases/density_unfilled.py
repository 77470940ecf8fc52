#!/usr/bin/env python3
# ---------------------------------------------------------------
# density_unfilled.py : deliberate test fault, a level without fill
# ---------------------------------------------------------------
# Writes a copy of a GDS with every metal fill shape (datatype 22) removed,
# for the density rules to refuse.
import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(source)
removed = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 22 and info.layer in (8, 10, 30, 50, 67, 126):
        for cell in layout.each_cell():
            removed += cell.shapes(layer_index).size()
        layout.clear_layer(layer_index)
if not removed:
    sys.exit(f"density_unfilled: no fill in {source}")
layout.write(target)
print(f"density_unfilled: {removed} fill shapes removed, wrote {target}")
