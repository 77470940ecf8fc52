# ---------------------------------------------------------------
# density_rules.py : density markers of one level, by layer
# ---------------------------------------------------------------

# $PYTHON_EXE scripts/density_rules.py boundary GDS DEF OUTPUT
#     Writes a copy of a level's GDS with the die outline of its DEF on the
#     kit's prBoundary layer (189/0), which the kit's density rules take as
#     the chip area. Without it they take the bounding box, and the top's
#     notch, where the TDC block sits, would count as empty chip area.
#
# $PYTHON_EXE scripts/density_rules.py judge REPORT GDS NAME [LEFT ...]
#     Counts the markers of the kit's density report by rule. LEFT names what
#     the level leaves to the level above or the chip: layers that it must
#     keep empty (TM1, TM2), and "global" for the minimum over the whole
#     level, which a partition meets only as part of the level around it. A
#     window that crosses the die outline of GDS (prBoundary) is judged on its
#     part inside the outline, as the report gives it, because the kit counts
#     the part outside as empty, where the chip places its other blocks. Any
#     other marker, or a missing or unreadable report, fails.
#
# $PYTHON_EXE scripts/density_rules.py expect REPORT NAME RULE ...
#     Passes only if each named rule has markers, for a planted fault.
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def rule_layer(rule):
    slit = re.match(r"Slt\.\w+_(\w+)$", rule)
    if slit:
        return slit.group(1)
    plain = re.match(r"([A-Z]+[0-9]?)(Fil)?\.", rule)
    return plain.group(1) if plain else rule


def report_items(report, name):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"density_rules: {name}: FAIL, report {report} unreadable: {error}")
    items = root.find("items")
    if items is None:
        sys.exit(f"density_rules: {name}: FAIL, report {report} has no item list")
    for item in items:
        values = [value.text or "" for value in item.iter("value")]
        yield item.find("category").text.strip("'"), values


def markers(report, name):
    return Counter(rule for rule, values in report_items(report, name))


def die_outline(gds):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    outline = kdb.Region(layout.top_cell().begin_shapes_rec(layout.layer(189, 0)))
    if outline.is_empty():
        sys.exit(f"density_rules: no die outline (189/0) in {gds}")
    return outline, layout.dbu


def crossing_window_meets(values, outline, dbu):
    """True for a window that crosses the outline and meets the limit on its part inside."""
    import klayout.db as kdb

    text = " ".join(values)
    window = re.search(r"window_bbox_um\s*:\s*\(([-\d.]+),([-\d.]+)\)\s*-\s*\(([-\d.]+),([-\d.]+)\)", text)
    ratio = re.search(r"ratio_percent\s*:\s*([-\d.]+)", text)
    limit = re.search(r"limit_percent\s*:\s*([-\d.]+)\s*\((min|max)\)", text)
    if not window or not ratio or not limit:
        return False
    x1, y1, x2, y2 = (round(float(number) / dbu) for number in window.groups())
    if (kdb.Region(kdb.Box(x1, y1, x2, y2)) - outline).is_empty():
        return False
    inside = float(ratio.group(1))
    bound = float(limit.group(1))
    return inside >= bound if limit.group(2) == "min" else inside <= bound


def judge(report, gds, name, left):
    outline, dbu = die_outline(gds)
    rules = Counter()
    for rule, values in report_items(report, name):
        if rule_layer(rule) in left:
            reason = "layer left to the chip"
        elif "global" in left and any("Global Density Violation" in value for value in values):
            reason = "global minimum left to the level above"
        elif crossing_window_meets(values, outline, dbu):
            reason = "window crosses the die outline and meets the limit inside it"
        else:
            reason = ""
        rules[(rule, reason)] += 1
    failed = 0
    for (rule, reason), count in sorted(rules.items()):
        if reason:
            print(f"density_rules: {name}: {rule}: {count} markers, {reason}")
        else:
            print(f"density_rules: {name}: {rule}: {count} markers")
            failed += count
    if failed:
        print(f"density_rules: {name}: FAIL, {failed} markers on the level's own layers")
        return 1
    print(f"density_rules: {name}: PASS on the level's own layers")
    return 0


def expect(report, name, expected):
    rules = markers(report, name)
    missing = [rule for rule in expected if not rules[rule]]
    for rule in expected:
        print(f"density_rules: {name}: {rule}: {rules[rule]} markers")
    if missing:
        print(f"density_rules: {name}: FAIL, no marker of {' '.join(missing)}")
        return 1
    print(f"density_rules: {name}: PASS, every expected rule has markers")
    return 0


def boundary(gds, def_file, output):
    import klayout.db as kdb

    with open(def_file) as handle:
        text = handle.read(1 << 20)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        sys.exit(f"density_rules: no UNITS or DIEAREA in {def_file}")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    layout = kdb.Layout()
    layout.read(gds)
    scale = 1.0 / (int(units.group(1)) * layout.dbu)
    outline = kdb.Polygon([kdb.Point(round(x * scale), round(y * scale)) for x, y in points])
    layout.top_cell().shapes(layout.layer(189, 0)).insert(outline)
    layout.write(output)
    print(f"density_rules: die outline of {len(points)} corners, area "
          f"{outline.area() * layout.dbu ** 2:.0f} um2, wrote {output}")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "boundary":
        boundary(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) >= 5 and sys.argv[1] == "judge":
        sys.exit(judge(sys.argv[2], sys.argv[3], sys.argv[4], set(sys.argv[5:])))
    elif len(sys.argv) >= 5 and sys.argv[1] == "expect":
        sys.exit(expect(sys.argv[2], sys.argv[3], sys.argv[4:]))
    else:
        sys.exit("usage: density_rules.py boundary GDS DEF OUTPUT | judge REPORT GDS NAME [LEFT ...]"
                 " | expect REPORT NAME RULE ...")
