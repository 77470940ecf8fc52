#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_views.py : hand-off views present, named and of one build
# ---------------------------------------------------------------
import argparse
import hashlib
import json
import os
import re
import sys

import klayout.db as kdb

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]

parser = argparse.ArgumentParser(description="Check the hand-off views of one level.")
parser.add_argument("folder")
parser.add_argument("design")
parser.add_argument("--macro", action="append", default=[],
                    help="NAME=COUNT: a cell that the GDS must hold, merged, COUNT times at the top")
args = parser.parse_args()

design = args.design
failures = []
notes = []


def fail(item, text):
    failures.append(f"views: FAIL {design} {item}: {text}")


def path(name):
    return os.path.join(args.folder, name)


def sha256(name):
    digest = hashlib.sha256()
    with open(path(name), "rb") as view:
        for block in iter(lambda: view.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def head(name, size=1 << 16):
    with open(path(name), errors="replace") as view:
        return view.read(size)


# ----------------------------------------------------------------
# Presence
# ----------------------------------------------------------------
views = [f"{design}.gds", f"{design}.v", f"{design}.lef"]
views += [f"{design}_{corner}.lib" for corner in CORNERS]
views += [f"{design}_{corner}.spef" for corner in CORNERS]
views += [f"{design}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
views += [f"{design}_spares.txt"]

present = []
for name in views:
    if not os.path.isfile(path(name)):
        fail("presence", f"{name} is missing")
    elif os.path.getsize(path(name)) == 0:
        fail("presence", f"{name} is empty")
    else:
        present.append(name)

# ----------------------------------------------------------------
# One build
# ----------------------------------------------------------------
# make handoff writes build.txt: the layout's hash, the sign-off report
# whose extraction the views carry, and the hash of every view.
stamp = {}
layout_hash = None
report = None
if not os.path.isfile(path("build.txt")):
    fail("build", "build.txt is missing")
else:
    for line in open(path("build.txt")):
        words = line.split()
        if len(words) == 2 and words[0] == "layout":
            layout_hash = words[1]
        elif len(words) == 2 and words[0] == "extraction":
            report = words[1]
        elif len(words) == 2:
            stamp[words[1]] = words[0]
for name in present:
    if name not in stamp:
        fail("build", f"{name} is not in build.txt")
    elif sha256(name) != stamp[name]:
        fail("build", f"{name} has changed since make handoff gathered it")
if report is None or not os.path.isfile(report):
    fail("build", f"the sign-off report of the extraction ({report}) is missing")
else:
    recorded = json.load(open(report)).get("inputs", {}).get(f"build/{design}/final.def")
    if layout_hash is None or recorded != layout_hash:
        fail("build", f"the extraction in {report} is of another layout")

# ----------------------------------------------------------------
# Design names
# ----------------------------------------------------------------
names = {
    f"{design}.v": rf"^module {re.escape(design)} \(",
    f"{design}.lef": rf"^MACRO {re.escape(design)}$",
}
for corner in CORNERS:
    names[f"{design}_{corner}.lib"] = rf'^library \({re.escape(design)}_{corner}\)'
    names[f"{design}_{corner}.spef"] = rf'^\*DESIGN "{re.escape(design)}"'
    for mode in MODES:
        names[f"{design}_{mode}_{corner}.sdc"] = rf"^current_design {re.escape(design)}$"
for name, pattern in names.items():
    if name in present and not re.search(pattern, head(name), re.M):
        fail("design", f"{name} does not name {design}")

# Spare list of the finished layout
spares = f"{design}_spares.txt"
if spares in present and not re.search(rf"^# Spare cells of {re.escape(design)}, .* from final\.odb$", head(spares), re.M):
    fail("spares", f"{spares} is not the list of the finished layout")

# Constraints stand alone
for name in present:
    if name.endswith(".sdc"):
        text = open(path(name)).read()
        if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", text, re.M):
            fail("sdc", f"{name} still calls the sign-off helper")
        if "create_clock" not in text:
            fail("sdc", f"{name} creates no clock")

# ----------------------------------------------------------------
# Ports
# ----------------------------------------------------------------
# Every signal port, bit by bit, in the netlist, the abstract, each
# Liberty view and each extraction.
ports = {}
if f"{design}.v" in present:
    text = open(path(f"{design}.v")).read()
    module = re.search(rf"^module {re.escape(design)} \(.*?^endmodule", text, re.S | re.M)
    body = module.group(0) if module else ""
    bits = set()
    for direction, left, right, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        if left:
            low, high = sorted((int(left), int(right)))
            bits |= {f"{name}[{bit}]" for bit in range(low, high + 1)}
        else:
            bits.add(name)
    ports[f"{design}.v"] = bits
if f"{design}.lef" in present:
    text = open(path(f"{design}.lef")).read()
    ports[f"{design}.lef"] = {pin for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M)
                              if not re.search(r"USE (POWER|GROUND)", body)}
for corner in CORNERS:
    name = f"{design}_{corner}.lib"
    if name in present:
        text = open(path(name)).read()
        widths = {bus: (int(first), int(last)) for bus, first, last in
                  re.findall(r'type \("([^"]+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
        bits = set(re.findall(r'^    pin\("([^"]+)"\)', text, re.M))
        for bus, kind in re.findall(r'^    bus\("([^"]+)"\) \{\s*bus_type : "?([^";]+)"?;', text, re.M):
            low, high = sorted(widths.get(kind, (0, 0)))
            bits |= {f"{bus}[{bit}]" for bit in range(low, high + 1)}
        ports[name] = bits
    name = f"{design}_{corner}.spef"
    if name in present:
        with open(path(name)) as spef:
            names_map, bits, section = {}, set(), None
            for line in spef:
                if line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*D_NET"):
                    break
                elif line.startswith("*") and section == "map" and line.strip():
                    index, _, full = line.strip().partition(" ")
                    names_map[index] = full.replace("\\", "")
                elif section == "ports" and line.strip():
                    bits.add(names_map.get(line.split()[0], line.split()[0]))
        ports[name] = bits
if ports:
    reference_name = f"{design}.v" if f"{design}.v" in ports else sorted(ports)[0]
    reference = ports[reference_name]
    for name, bits in sorted(ports.items()):
        if bits != reference:
            extra, lacking = sorted(bits - reference), sorted(reference - bits)
            fail("ports", f"{name} differs from {reference_name}: {len(extra)} extra {extra[:3]}, "
                          f"{len(lacking)} lacking {lacking[:3]}")
    notes.append(f"{len(reference)} ports in {len(ports)} views")

# ----------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------
# An outline given on the OVERLAP layer marks the part of the bounding box
# that belongs to the neighbour. No obstruction, pin or drawn shape may
# reach into it, and nothing may obstruct TopMetal2.
notch = None
scale = 1000
if f"{design}.lef" in present:
    text = open(path(f"{design}.lef")).read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    layer = None
    shapes = {}
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:5])
            shapes.setdefault(layer, []).append(kdb.Box(x0, y0, x1, y1))
    if "TopMetal2" in shapes:
        fail("notch", "TopMetal2 is obstructed, and the chip grid needs it")

    overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON\s+([^;]+);", obstruction.group(1)) if obstruction else None
    if size and overlap:
        values = [float(value) for value in overlap.group(1).split()]
        outline = kdb.Region(kdb.Polygon([kdb.Point(round(x * scale), round(y * scale))
                                          for x, y in zip(values[0::2], values[1::2])]))
        box = kdb.Region(kdb.Box(0, 0, round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)))
        notch = box - outline
        if notch.is_empty():
            notch = None
        else:
            notes.append(f"notch {notch.bbox().width() / scale:.2f} x {notch.bbox().height() / scale:.2f} um free")

    def intruding(rects):
        return [rect for rect in rects if not (notch & kdb.Region(rect).sized(-1)).is_empty()]

    if notch is not None:
        for layer, rects in shapes.items():
            if intruding(rects):
                fail("notch", f"{len(intruding(rects))} obstructions on {layer} reach into the notch")
        for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
            rects = [kdb.Box(*(round(float(value) * scale) for value in rect))
                     for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)]
            if intruding(rects):
                fail("notch", f"pin {pin} reaches into the notch")

# ----------------------------------------------------------------
# GDS
# ----------------------------------------------------------------
if f"{design}.gds" in present:
    layout = kdb.Layout()
    layout.read(path(f"{design}.gds"))
    top = layout.top_cell()
    if top is None or top.name != design:
        fail("gds", f"the top cell is {top.name if top else 'missing'}, not {design}")
    else:
        placed = {}
        for instance in top.each_inst():
            name = instance.cell.name
            placed[name] = placed.get(name, 0) + instance.size()
        for entry in args.macro:
            name, count = entry.split("=")
            cell = layout.cell(name)
            drawn = 0
            if cell is not None:
                drawn = sum(cell.begin_shapes_rec(index).at_end() is False for index in layout.layer_indexes())
            if cell is None or drawn == 0:
                fail("gds", f"{name} is not merged: the GDS has no drawn cell of that name")
            elif placed.get(name, 0) != int(count):
                fail("gds", f"{name} is placed {placed.get(name, 0)} times, not {count}")
            else:
                notes.append(f"{count} x {name} merged, on {drawn} layers")
        if notch is not None:
            scaled = notch.transformed(kdb.ICplxTrans(0.001 / layout.dbu))
            inside = 0
            for index in layout.layer_indexes():
                shapes = kdb.Region(top.begin_shapes_rec_overlapping(index, scaled.bbox()))
                inside += (shapes & scaled.sized(-1)).count()
            if inside:
                fail("notch", f"{inside} drawn shapes lie in the notch of the GDS")

for line in failures:
    print(line)
if failures:
    print(f"views: FAIL {design}: {len(failures)} faults in {args.folder}")
    sys.exit(1)
print(f"views: PASS {design}: {len(views)} views in {args.folder}, one build; " + "; ".join(notes))
