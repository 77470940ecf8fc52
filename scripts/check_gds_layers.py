#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_gds_layers.py : no shape on a forbidden GDS layer
# ---------------------------------------------------------------
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Fail if a GDS holds any shape on the given layer numbers.")
parser.add_argument("gds")
parser.add_argument("--layer", type=int, action="append", required=True,
                    help="GDS layer number that must stay empty, any datatype (TopMetal2 is 134)")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
if layout.top_cell() is None:
    print(f"gds_layers: FAIL {args.gds} has no top cell")
    sys.exit(1)

# Every cell counts, so shapes inside macros and partitions are seen too
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in args.layer:
        continue
    for cell in layout.each_cell():
        count = cell.shapes(index).size()
        if count:
            found.append(f"{count} on {info.layer}/{info.datatype} in {cell.name}")

if found:
    print(f"gds_layers: FAIL {args.gds}: " + "; ".join(found[:20]))
    sys.exit(1)
print(f"gds_layers: PASS {args.gds}: no shape on layers {args.layer} in {layout.cells()} cells")
