# ---------------------------------------------------------------
# congestion_map.py : picture of global-route overflow on the die
# ---------------------------------------------------------------
"""Usage: congestion_map.py LAYOUT.def CONGESTION.rpt IMAGE.png LEF..."""

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

def_path, report_path, image_path = sys.argv[1:4]
lef_paths = sys.argv[4:]

# Macro sizes
sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# Die polygon and placed macros
def_text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die_line = re.search(r"DIEAREA (.*?);", def_text).group(1)
die_points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_line)]

layout = kdb.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
levels = [layout.layer(10 + level, 0) for level in range(3)]

if len(die_points) == 2:
    (x0, y0), (x1, y1) = die_points
    die_points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
top.shapes(die_layer).insert(kdb.Polygon([kdb.Point(x, y) for x, y in die_points]))

for name, master, x, y, orient in re.findall(
        r"^\s+- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", def_text, re.M):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = kdb.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    top.shapes(macro_layer).insert(box)

# Overflowing gcell edges, binned by how far they exceed the adjusted capacity
report = open(report_path).read()
count = 0
for over, x0, y0, x1, y1 in re.findall(
        r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
    level = 0 if int(over) <= 1 else (1 if int(over) <= 3 else 2)
    box = kdb.Box(int(float(x0) * units), int(float(y0) * units), int(float(x1) * units), int(float(y1) * units))
    top.shapes(levels[level]).insert(box.enlarged(int(4 * units)))
    count += 1

# Picture
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)
styles = [(die_layer, "#404040", 1), (macro_layer, "#6060a0", 1),
          (levels[0], "#f0c000", 0), (levels[1], "#f07000", 0), (levels[2], "#d00000", 0)]
for layer, color, dither in styles:
    properties = klay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1280, 1280)
print(f"congestion_map: {count} overflowing gcell edges drawn in {image_path}")
