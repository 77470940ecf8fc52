#!/usr/bin/env python3
# ---------------------------------------------------------------
# patch_compare_bad.py : deliberate test fault, a moved cell and Metal5
# ---------------------------------------------------------------
# Writes a start and a result folder from one level's final layout: the
# result has one cell moved by a site and one Metal5 box added, and its edit
# report allows Metal1 to Metal3 alone, for patch_compare.py to refuse.
import os
import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
start = os.path.join(target, "start")
result = os.path.join(target, "result")
os.makedirs(start, exist_ok=True)
os.makedirs(os.path.join(result, "reports"), exist_ok=True)
for name in ("final.def", "final.gds"):
    link = os.path.join(start, name)
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(source, name)), link)

moved = False
with open(os.path.join(source, "final.def")) as old, open(os.path.join(result, "final.def"), "w") as new:
    inside = False
    for line in old:
        if line.startswith("COMPONENTS "):
            inside = True
        elif inside and not moved and line.startswith("    - ") and "+ PLACED ( " in line:
            head, tail = line.split("+ PLACED ( ", 1)
            x, rest = tail.split(" ", 1)
            line = "%s+ PLACED ( %d %s" % (head, int(x) + 480, rest)
            moved = True
        new.write(line)

layout = kdb.Layout()
layout.read(os.path.join(source, "final.gds"))
layout.top_cell().shapes(layout.layer(67, 0)).insert(kdb.Box(0, 0, 20000, 2000))
layout.write(os.path.join(result, "final.gds"))

with open(os.path.join(result, "reports", "patch_edits.rpt"), "w") as report:
    report.write("masks Metal1 Via1 Metal2 Via2 Metal3\n")
open(os.path.join(result, "reports", "patch_finish.rpt"), "w").close()
