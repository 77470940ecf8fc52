# ---------------------------------------------------------------
# layout_image.py : floorplan picture of a level's layout
# ---------------------------------------------------------------
"""Usage: layout_image.py LAYOUT.def IMAGE.png CAPTION LEF..."""

import re
import sys
from collections import defaultdict

import numpy as np
import klayout.db as kdb
import klayout.lay as klay

def_path, image_path, caption = sys.argv[1:4]
lef_paths = sys.argv[4:]

# ----------------------------------------------------------------
# Picture settings
# ----------------------------------------------------------------
IMAGE_PIXELS  = 1800      # longer side of the picture
BINS          = 320       # unit map bins along the longer side of the die
BLUR          = 1.5       # spread of the unit map, in bins
BIN_FILL      = 0.15      # least cell area in a bin that shades it
LABEL_SHARE   = 0.001     # least share of the cell area that gets a label
LABEL_HEIGHT  = 0.012     # text heights as shares of the longer side
LARGE_HEIGHT  = 0.015     # units above LARGE_SHARE of the cell area
LARGE_SHARE   = 0.03
MACRO_HEIGHT  = 0.024
LEGEND_HEIGHT = 0.016
NET_DEGREE    = 64        # nets above this take no part in unit assignment

# One colour a unit kind, in the order of the data flow for the legend
KIND_COLOURS = {
    "hit input":         "#80b1d3",
    "conditioner":       "#b3de69",
    "clusterer":         "#fdb462",
    "candidate builder": "#bc80bd",
    "dispatcher":        "#ffed6f",
    "coefficient table": "#8dd3c7",
    "coefficient bus":   "#e5c494",
    "output merger":     "#f4a6c8",
    "register port":     "#c7a26b",
    "register file":     "#9999dd",
    "stall":             "#ff7f50",
    "reset":             "#a0a060",
    "registers":         "#c7a26b",
    "scheduler":         "#bc80bd",
    "context":           "#80b1d3",
    "operands":          "#b3de69",
    "lanes":             "#fdb462",
    "adder tree":        "#ffed6f",
    "round":             "#8dd3c7",
    "residual":          "#f4a6c8",
    "result":            "#9999dd",
}
SPARE_COLOURS = ["#66c2a5", "#e78ac3", "#a6d854", "#ffd92f", "#b3b3b3"]
OTHER_COLOUR  = "#d4d4d4"
DIE_COLOUR    = "#fafafa"
GRID_COLOUR   = "#eeeeee"
TILE_COLOUR   = "#d3dde8"
SRAM_COLOUR   = "#5f6f80"
CLOCK_COLOURS = ["#e00000", "#7a00d0", "#0050e0"]
GATE_COLOUR   = "#ffe000"
SPARE_GROUP_COLOUR = "#00897b"

# Kinds that repeat get short labels, and the SRAMs take their unit's name
SHORT_NAMES = {"hit input": "hit", "conditioner": "cond", "clusterer": "clus"}
SRAM_NAMES  = {"clusterer": "cluster store", "coefficient table": "coefficient SRAM"}


def colour(text):
    return int(text[1:], 16)


def lighter(text, share):
    value = colour(text)
    channels = [(value >> shift) & 255 for shift in (16, 8, 0)]
    return "#" + "".join(f"{round(channel + (255 - channel) * share):02x}" for channel in channels)


def darker(text, share):
    value = colour(text)
    channels = [(value >> shift) & 255 for shift in (16, 8, 0)]
    return "#" + "".join(f"{round(channel * (1 - share)):02x}" for channel in channels)


# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------
macros = {}
routing_layers = []
for path in lef_paths:
    text = open(path).read()
    routing_layers += re.findall(r"^LAYER (\S+)\s+TYPE\s+ROUTING", text, re.M)
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        lef_class = re.search(r"CLASS (\w+(?: \w+)?)", body).group(1)
        outputs = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body))
        inputs = set(re.findall(r"PIN (\S+)\s+DIRECTION INPUT", body))
        macros[name] = (float(size.group(1)), float(size.group(2)), lef_class, outputs, inputs)

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------
component_pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
stripe_pattern = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (?:STRIPE|RING|COREWIRE|BLOCKRING) "
                            r"\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
connection_pattern = re.compile(r"\( (\S+) (\S+) \)")
point_pattern = re.compile(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")

design = None
units_per_micron = 1000
die_points = []
names, masters, places = [], [], []
index_of = {}
stripes = defaultdict(list)
nets = {}
wires = {}

section = None
statement = []
with open(def_path) as layout_file:
    for line in layout_file:
        if section is None:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die_points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue

        # Placed instances
        if section == "COMPONENTS":
            match = component_pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                if master not in macros:
                    sys.exit(f"layout_image: no view of {master} ({name}) among the LEF files")
                index_of[name] = len(names)
                names.append(name.replace("\\", ""))
                masters.append(master)
                places.append((int(x), int(y), orient))

        # Supply straps; rails and vias left out
        elif section == "SPECIALNETS":
            match = stripe_pattern.search(line)
            if match and int(match.group(2)) > 0:
                layer, width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                stripes[layer].append((int(x0), int(y0), int(x1), int(y1), int(width)))

        # Connections of every net, wires of the clock nets only
        elif section == "NETS":
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            net = text.split()[1]
            head = text.find(" + ")
            head = len(text) if head < 0 else head
            pins = connection_pattern.findall(text[:head])
            nets[net] = [(index_of.get(component, -1), pin) for component, pin in pins]
            if " ROUTED " not in text or not any(component.startswith("clkbuf_") for component, pin in pins):
                continue
            segments = []
            for chunk in re.split(r"\b(?:ROUTED|NEW)\b", text[head:])[1:]:
                points = point_pattern.findall(chunk)
                if len(points) < 2 or "RECT" in chunk:
                    continue
                last = None
                for x, y in points:
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last is not None:
                        segments.append((last, point))
                    last = point
            wires[net] = segments

if not names:
    sys.exit(f"layout_image: no placed instances in {def_path}")
if len(die_points) == 2:
    (x0, y0), (x1, y1) = die_points
    die_points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
die = kdb.Polygon([kdb.Point(x, y) for x, y in die_points])
die_box = die.bbox()
longer = max(die_box.width(), die_box.height())
pixel = longer / IMAGE_PIXELS


def box_of(index):
    x, y, orient = places[index]
    width, height = macros[masters[index]][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return kdb.Box(x, y, x + round(width * units_per_micron), y + round(height * units_per_micron))


# ----------------------------------------------------------------
# Instance roles and named units
# ----------------------------------------------------------------
# A unit is the first level of the instance path, or the first two where
# the first is a generate block (g_layer[3].u_clusterer).
def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    unit = parts[0]
    if unit.startswith("g_") and len(parts) > 2:
        unit += "." + parts[1]
    return unit


def kind_of(unit):
    if unit == design:
        return "registers"
    last = re.sub(r"\d+$", "", re.sub(r"^u_", "", unit.split(".")[-1]))
    if last.endswith("_reset"):
        return "reset"
    return last.replace("_", " ")


def index_in(unit):
    return "".join(a or b for a, b in re.findall(r"\[(\d+)\]|(\d+)$", unit))


def title(kind):
    return f"{design} registers" if kind == "registers" else kind


count = len(names)
unit_names = []
unit_index = {}
label = np.full(count, -1)
area = np.zeros(count)
centre = np.zeros((count, 2))
role = [""] * count
clock_cells = set()
gate_masters = {name for name, view in macros.items() if "GCLK" in view[3]}
for index, name in enumerate(names):
    master = masters[index]
    width, height, lef_class = macros[master][:3]
    centre[index] = (box_of(index).center().x, box_of(index).center().y)
    if name.startswith("spare_"):
        role[index] = "spare"
        continue
    if lef_class in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP"):
        role[index] = "filler"
        continue
    if lef_class.startswith("BLOCK"):
        role[index] = "sram" if master.startswith("RM_") else "partition"
    elif name.startswith("clkbuf_") or master in gate_masters:
        role[index] = "clock" if name.startswith("clkbuf_") else "gate"
        clock_cells.add(index)
        continue
    else:
        role[index] = "logic"
        area[index] = width * height

    # The level's own registers keep their RTL names without a path
    unit = unit_of(name)
    if unit is None and "$" in name and role[index] == "logic":
        unit = design
    if unit is None or role[index] == "partition":
        continue
    if unit not in unit_index:
        unit_index[unit] = len(unit_names)
        unit_names.append(unit)
    label[index] = unit_index[unit]

# ----------------------------------------------------------------
# Unit of every unnamed cell
# ----------------------------------------------------------------
# Synthesis names only the registers and a few wires after their units.
# The RTL registers its unit outputs, so an unnamed cell belongs with the
# cells that it drives: each takes the unit that most of its loads belong
# to, one level of logic at a time back from the registers. Cells that
# drive no named cell then take the unit of their neighbours on any side.
loads = defaultdict(list)
neighbours = defaultdict(list)
for net, pins in nets.items():
    members = sorted({index for index, pin in pins if index >= 0 and role[index] in ("logic", "sram")})
    if not 1 < len(members) <= NET_DEGREE:
        continue
    weight = 1.0 / (len(members) - 1)
    for member in members:
        neighbours[member].append((members, weight))
    for source in {index for index, pin in pins if index >= 0 and pin in macros[masters[index]][3]}:
        loads[source].append(([member for member in members if member != source], weight))

# A named net gives its unit to its driver
for net, pins in nets.items():
    unit = unit_of(net.replace("\\", ""))
    if unit not in unit_index:
        continue
    for index, pin in pins:
        if index >= 0 and label[index] < 0 and role[index] == "logic" and pin in macros[masters[index]][3]:
            label[index] = unit_index[unit]


def spread(frontier, links):
    while frontier:
        chosen = {}
        for index in frontier:
            votes = defaultdict(float)
            for members, weight in links[index]:
                for member in members:
                    if label[member] >= 0:
                        votes[label[member]] += weight
            if votes:
                chosen[index] = max(votes.items(), key=lambda vote: (vote[1], -vote[0]))[0]
        if not chosen:
            break
        for index, unit in chosen.items():
            label[index] = unit
        frontier = [index for index in frontier if index not in chosen]
    return frontier


frontier = spread([index for index in range(count) if role[index] == "logic" and label[index] < 0], loads)
unassigned = len(spread(frontier, neighbours))

# ----------------------------------------------------------------
# Unit map
# ----------------------------------------------------------------
found = {kind_of(unit) for unit in unit_names}
kinds = [kind for kind in KIND_COLOURS if kind in found] + sorted(found - set(KIND_COLOURS))
unit_kind = [kinds.index(kind_of(unit)) for unit in unit_names]
spare = iter(SPARE_COLOURS)
kind_colour = [KIND_COLOURS.get(kind) or next(spare) for kind in kinds] + [OTHER_COLOUR]
other = len(kinds)

bin_size = longer / BINS
columns = int(die_box.width() / bin_size) + 1
rows = int(die_box.height() / bin_size) + 1
logic = np.array([role[index] == "logic" for index in range(count)])
column_of = ((centre[:, 0] - die_box.left) / bin_size).astype(int).clip(0, columns - 1)
row_of = ((centre[:, 1] - die_box.bottom) / bin_size).astype(int).clip(0, rows - 1)
kind_of_cell = np.where(label >= 0, np.array(unit_kind + [other])[label], other)
shares = np.zeros((other + 1, rows, columns))
np.add.at(shares, (kind_of_cell[logic], row_of[logic], column_of[logic]), area[logic])

# Each kind's cell area is spread by a Gaussian, so that a unit whose cells
# mix with its neighbours' still shows as one area; the densest kind takes
# the bin.
reach = np.arange(-int(3 * BLUR), int(3 * BLUR) + 1)
kernel = np.exp(-0.5 * (reach / BLUR) ** 2)
kernel /= kernel.sum()
for kind in range(other + 1):
    shares[kind] = np.apply_along_axis(np.convolve, 0, shares[kind], kernel, "same")
    shares[kind] = np.apply_along_axis(np.convolve, 1, shares[kind], kernel, "same")
filled = shares.sum(axis=0) >= BIN_FILL * (bin_size / units_per_micron) ** 2
winner = np.where(filled, shares.argmax(axis=0), -1)

layout = kdb.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("floorplan")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[name])


die_region = kdb.Region(die)
for kind in range(other + 1):
    region = kdb.Region()
    for row, column in zip(*np.nonzero(winner == kind)):
        region.insert(kdb.Box(die_box.left + round(column * bin_size), die_box.bottom + round(row * bin_size),
                              die_box.left + round((column + 1) * bin_size),
                              die_box.bottom + round((row + 1) * bin_size)))
    region.merge()
    shapes(f"kind {kind}").insert(region & die_region)

# ----------------------------------------------------------------
# Supply grid, faint: the two upper strap layers
# ----------------------------------------------------------------
for layer in [layer for layer in routing_layers if layer in stripes][-2:]:
    for x0, y0, x1, y1, width in stripes[layer]:
        half = width // 2
        shapes("grid").insert(kdb.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------
partitions = [index for index in range(count) if role[index] == "partition"]
srams = [index for index in range(count) if role[index] == "sram"]
for index in partitions:
    shapes("partition").insert(box_of(index))
for index in srams:
    shapes("sram").insert(box_of(index))

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# The nets that feed a clock buffer are the trunk and the branches above
# the leaves, each drawn in the colour of the clock port at its root.
driver = {}
clock_input = {}
for net, pins in nets.items():
    for index, pin in pins:
        if index < 0:
            continue
        if pin in macros[masters[index]][3]:
            driver[net] = index
        elif index in clock_cells and (role[index] == "clock" or pin == "CLK"):
            clock_input[index] = net
upper_nets = {net for net, pins in nets.items()
              if any(index >= 0 and role[index] == "clock" and pin in macros[masters[index]][4] for index, pin in pins)}


def root_of(net):
    """Clock port at the root of a net, and whether a clock gate lies between."""
    gated = False
    for step in range(64):
        if any(index < 0 for index, pin in nets[net]):
            return net, gated
        source = driver.get(net)
        if source is None or source not in clock_input:
            return None, gated
        gated = gated or role[source] == "gate"
        net = clock_input[source]
    return None, gated


# Nets that feed only leaf buffers are drawn thin and lighter, the trunk
# above the clock gates widest. A tree without wires yet is drawn straight
# from each driver to its loads.
roots = []
for net in sorted(upper_nets):
    root, gated = root_of(net)
    if root is None:
        continue
    if root not in roots:
        roots.append(root)
    tree = roots.index(root)
    bottom = all("leaf" in names[index] for index, pin in nets[net] if index >= 0 and role[index] == "clock"
                 and pin in macros[masters[index]][4])
    width = round((1.0 if bottom else 2.0 if gated else 3.0) * pixel)
    segments = wires.get(net)
    if not segments and net in driver:
        x0, y0 = centre[driver[net]]
        segments = [((round(x0), round(y0)), (round(centre[index][0]), round(centre[index][1])))
                    for index, pin in nets[net] if index >= 0 and index != driver[net]]
    wire_shapes = shapes(f"branch {tree}" if bottom else f"clock {tree}")
    for start, end in segments or []:
        wire_shapes.insert(kdb.Path([kdb.Point(*start), kdb.Point(*end)], width, width // 2, width // 2))

# Buffers and gates are drawn a few pixels wide, whatever their size, the
# leaf buffers small and in the colour of the branches
for index in sorted(clock_cells):
    net = clock_input.get(index)
    root = root_of(net)[0] if net else None
    tree = roots.index(root) if root in roots else 0
    leaf = "leaf" in names[index]
    size = round((1.5 if leaf else 4.0 if role[index] == "clock" else 6.0) * pixel)
    x, y = round(centre[index][0]), round(centre[index][1])
    layer = "gate" if role[index] == "gate" else f"branch {tree}" if leaf else f"clock {tree}"
    shapes(layer).insert(kdb.Box(x - size, y - size, x + size, y + size))

# ----------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------
# One mark a group, at the centre of its cells
groups = {}
for index in range(count):
    if role[index] == "spare":
        groups.setdefault(names[index].split("_")[1], []).append(centre[index])
for members in groups.values():
    x, y = np.mean(members, axis=0)
    size = round(7 * pixel)
    shapes("spare").insert(kdb.Box(round(x) - size, round(y) - size, round(x) + size, round(y) + size))

# ----------------------------------------------------------------
# Labels
# ----------------------------------------------------------------
generator = kdb.TextGenerator.default_generator()


def text_region(text, height):
    return generator.text(text.upper(), layout.dbu, height / generator.dheight() * layout.dbu)


placed_boxes = []


def inside_die(box):
    return all(die.inside(point) for point in (box.p1, box.p2, kdb.Point(box.left, box.top),
                                                kdb.Point(box.right, box.bottom)))


def place_label(text, height, x, y):
    """Put a label at (x, y), or at the nearest free place with a leader."""
    region = text_region(text, height)
    region.move(round(x - region.bbox().center().x), round(y - region.bbox().center().y))
    box = region.bbox().enlarged(round(0.3 * height), round(0.2 * height))
    step = 0.5 * height
    for ring in range(0, 16):
        offsets = [(dx, dy) for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1)
                   if max(abs(dx), abs(dy)) == ring]
        offsets.sort(key=lambda offset: (2 * abs(offset[1]) + abs(offset[0]), offset))
        for dx, dy in offsets:
            shift = kdb.Vector(round(dx * step), round(dy * step))
            moved = box.moved(shift)
            if inside_die(moved) and not any(moved.overlaps(other_box) for other_box in placed_boxes):
                placed_boxes.append(moved)
                if ring > 2:
                    shapes("leader").insert(kdb.Path([kdb.Point(round(x), round(y)), moved.center()],
                                                     round(1.0 * pixel)))
                    dot = round(3 * pixel)
                    shapes("leader").insert(kdb.Box(round(x) - dot, round(y) - dot, round(x) + dot, round(y) + dot))
                shapes("halo").insert(kdb.Box(moved))
                shapes("text").insert(region.moved(shift))
                return
    print(f"layout_image: no free place for the label {text}")


label_height = LABEL_HEIGHT * longer

# Partitions by instance name
for index in partitions:
    box = box_of(index)
    place_label(names[index], MACRO_HEIGHT * longer, box.center().x, box.center().y)

# SRAMs by the unit that holds them, inside their outlines
for index in srams:
    unit = unit_of(names[index])
    kind = kind_of(unit) if unit else ""
    number = "".join(re.findall(r"\[(\d+)\]", names[index]))
    text = f"{SRAM_NAMES.get(kind, kind + ' SRAM')} {number}".strip()
    box = box_of(index)
    region = text_region(text, label_height)
    fit = min(1.0, 0.9 * box.width() / region.bbox().width(), 0.6 * box.height() / region.bbox().height())
    region = text_region(text, label_height * fit)
    region.move(box.center() - region.bbox().center())
    shapes("sram text").insert(region)
    placed_boxes.append(region.bbox())

# A label a unit, at its cells' centroid. Units of one kind whose cells mix
# (their centroids closer together than their cells spread) share a label.
assigned = logic & (label >= 0)
unit_area = np.bincount(label[assigned], weights=area[assigned], minlength=len(unit_names))
unit_centre = np.zeros((len(unit_names), 2))
unit_spread = np.zeros(len(unit_names))
for unit in range(len(unit_names)):
    members = logic & (label == unit)
    if unit_area[unit] > 0:
        unit_centre[unit] = np.average(centre[members], axis=0, weights=area[members])
        unit_spread[unit] = np.sqrt(np.average(((centre[members] - unit_centre[unit]) ** 2).sum(axis=1),
                                               weights=area[members]))

labels = []
for number, kind in enumerate(kinds):
    units = [unit for unit in range(len(unit_names))
             if unit_kind[unit] == number and unit_area[unit] >= LABEL_SHARE * unit_area.sum()]
    if len(units) == 1:
        labels.append((unit_area[units[0]], title(kind), *unit_centre[units[0]]))
    elif units:
        gaps = [min(np.hypot(*(unit_centre[unit] - unit_centre[neighbour])) for neighbour in units if neighbour != unit)
                for unit in units]
        if np.median(gaps) < 0.5 * np.median(unit_spread[units]):
            indices = sorted(int(index_in(unit_names[unit]) or 0) for unit in units)
            x, y = np.average(unit_centre[units], axis=0, weights=unit_area[units])
            labels.append((unit_area[units].sum(), f"{kind} {indices[0]} to {indices[-1]}", x, y))
        else:
            for unit in units:
                text = f"{SHORT_NAMES.get(kind, kind)} {index_in(unit_names[unit])}"
                labels.append((unit_area[unit], text, *unit_centre[unit]))
for weight, text, x, y in sorted(labels, key=lambda entry: -entry[0]):
    large = weight >= LARGE_SHARE * unit_area.sum()
    place_label(text, (LARGE_HEIGHT if large else LABEL_HEIGHT) * longer, x, y)

# ----------------------------------------------------------------
# Legend and caption
# ----------------------------------------------------------------
legend_height = LEGEND_HEIGHT * longer
entries = [(title(kind), kind_colour[number], "fill") for number, kind in enumerate(kinds)
           if (winner == number).any()]
if (winner == other).any():
    entries.append(("other logic", OTHER_COLOUR, "fill"))
if partitions:
    entries.append((masters[partitions[0]], TILE_COLOUR, "fill"))
if srams:
    entries.append(("SRAM", SRAM_COLOUR, "fill"))
for number, root in enumerate(roots):
    entries.append((f"{root} tree", CLOCK_COLOURS[number % len(CLOCK_COLOURS)], "line"))
if any(role[index] == "gate" for index in clock_cells):
    entries.append(("clock gate", GATE_COLOUR, "gate"))
if groups:
    entries.append((f"spare group ({len(groups)})", SPARE_GROUP_COLOUR, "spare"))
line_pitch = 1.6 * legend_height
legend_width = 2.6 * legend_height + max(text_region(name, legend_height).bbox().width() for name, *rest in entries)
legend_length = (len(entries) + 1) * line_pitch

# In the largest notch of the outline where it fits, else beside the die
notches = kdb.Region(die_box) - die_region
room = max(notches.each(), key=lambda polygon: polygon.area(), default=None)
if room is not None and room.bbox().width() >= 1.1 * legend_width and room.bbox().height() >= 1.1 * legend_length:
    legend_left = room.bbox().left + 0.5 * (room.bbox().width() - legend_width)
    legend_top = room.bbox().top - 0.5 * (room.bbox().height() - legend_length)
    canvas = kdb.Box(die_box)
else:
    legend_left = die_box.right + 2 * legend_height
    legend_top = die_box.top
    canvas = kdb.Box(die_box.left, die_box.bottom, round(legend_left + legend_width), die_box.top)
canvas = canvas.enlarged(round(0.015 * longer), round(0.015 * longer))
canvas = kdb.Box(canvas.left, round(canvas.bottom - 2.0 * legend_height), canvas.right, canvas.top)

for row, (name, fill, style) in enumerate(entries):
    y = legend_top - (row + 0.5) * line_pitch
    middle = round(legend_left + 0.8 * legend_height)
    if style == "line":
        mark = round(4 * pixel)
        shapes(f"legend {fill}").insert(kdb.Box(round(legend_left), round(y - 1.5 * pixel),
                                                round(legend_left + 1.6 * legend_height), round(y + 1.5 * pixel)))
        shapes(f"legend {fill}").insert(kdb.Box(middle - mark, round(y) - mark, middle + mark, round(y) + mark))
    elif style in ("gate", "spare"):
        mark = round(6 * pixel)
        shapes(style).insert(kdb.Box(middle - mark, round(y) - mark, middle + mark, round(y) + mark))
    else:
        swatch = kdb.Box(round(legend_left), round(y - 0.45 * legend_height),
                         round(legend_left + 1.6 * legend_height), round(y + 0.45 * legend_height))
        shapes(f"legend {fill}").insert(swatch)
        shapes("legend frame").insert(swatch)
    region = text_region(name, legend_height)
    shapes("text").insert(region.moved(round(legend_left + 2.2 * legend_height - region.bbox().left),
                                       round(y - region.bbox().center().y)))

region = text_region(caption, legend_height)
shapes("text").insert(region.moved(round(die_box.left - region.bbox().left),
                                   round(canvas.bottom + 0.5 * legend_height - region.bbox().bottom)))

# ----------------------------------------------------------------
# Picture
# ----------------------------------------------------------------
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.show_layout(layout, False)
view.select_cell(top.cell_index(), cellview)


def style(name, fill, frame=None, dither=0, width=1):
    if name not in layers:
        return
    properties = klay.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.source_cellview = cellview
    properties.fill_color = colour(fill)
    properties.frame_color = colour(frame or fill)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Each layer is drawn over the ones before it
shapes("die").insert(die)
style("die", DIE_COLOUR, "#505050", width=2)
style("grid", GRID_COLOUR)
for kind in range(other + 1):
    style(f"kind {kind}", kind_colour[kind], darker(kind_colour[kind], 0.3))
style("partition", TILE_COLOUR, "#404040", width=2)
style("sram", SRAM_COLOUR, "#303030")
for tree in range(len(roots)):
    style(f"branch {tree}", lighter(CLOCK_COLOURS[tree % len(CLOCK_COLOURS)], 0.45))
for tree in range(len(roots)):
    style(f"clock {tree}", CLOCK_COLOURS[tree % len(CLOCK_COLOURS)])
style("gate", GATE_COLOUR, "#000000", width=2)
style("spare", SPARE_GROUP_COLOUR, "#000000", width=1)
for name in list(layers):
    if name.startswith("legend #"):
        style(name, name.split()[1])
style("legend frame", "#ffffff", "#404040", dither=1)
style("leader", "#303030")
style("halo", "#ffffff")
style("text", "#101010")
style("sram text", "#ffffff")

view.max_hier()
width = IMAGE_PIXELS if canvas.width() >= canvas.height() else round(IMAGE_PIXELS * canvas.width() / canvas.height())
height = round(width * canvas.height() / canvas.width())
view.save_image_with_options(image_path, width, height, 0, 2, 0, canvas.to_dtype(layout.dbu), False)
print(f"layout_image: {design}: {len(unit_names)} units, {int(logic.sum())} cells ({unassigned} without a unit), "
      f"{len(upper_nets)} clock nets above the leaves, {len(clock_cells)} clock buffers and gates; "
      f"{width} x {height} pixels in {image_path}")
