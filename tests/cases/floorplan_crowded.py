#!/usr/bin/env python3
# ---------------------------------------------------------------
# floorplan_crowded.py : deliberate test fault, a crowded netlist
# ---------------------------------------------------------------
# Writes a copy of a synthesized netlist in which every tenth standard cell
# has a twin, so that the starting utilization leaves the target's half
# point.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().split("\n")

header = re.compile(r"^(\s*)(sg13g2_\S+)\s+(\\\S+|\S+)(\s*\(.*)$")
output = []
cells = 0
twins = 0
index = 0
while index < len(lines):
    match = header.match(lines[index])
    if not match:
        output.append(lines[index])
        index += 1
        continue
    end = index
    while not lines[end].rstrip().endswith(");"):
        end += 1
    block = lines[index:end + 1]
    output.extend(block)
    cells += 1
    if cells % 10 == 0:
        indent, cell, name, rest = match.groups()
        twin = f"{name}_twin " if name.startswith("\\") else f"{name}_twin"
        output.append(f"{indent}{cell} {twin}{rest}")
        output.extend(block[1:])
        twins += 1
    index = end + 1

if not twins:
    sys.exit(f"floorplan_crowded: no standard cells in {source}")
with open(target, "w") as handle:
    handle.write("\n".join(output))
print(f"floorplan_crowded: {twins} twins of {cells} standard cells, wrote {target}")
