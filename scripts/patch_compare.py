#!/usr/bin/env python3
# ---------------------------------------------------------------
# patch_compare.py : masks and cells that a patch changed
# ---------------------------------------------------------------
"""Usage: patch_compare.py START_DIR RESULT_DIR LAYER_MAP START_SECONDS

Compares START_DIR/final.{gds,def} with RESULT_DIR/final.{gds,def}: the
shapes of the top cell and its vias on each GDS layer and datatype, exactly
as drawn, and the placement of every cell. Writes
RESULT_DIR/reports/eco_patch.rpt from the stage's own reports with these
figures and the wall time since START_SECONDS, and exits 1 when a cell
moved or a mask changed that the patch may not change (the masks line of
the stage's edit report)."""

import collections
import sys
import time

import klayout.db as db


def layer_names(map_file):
    names = {}
    for line in open(map_file):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
            continue
        key = (int(fields[2]), int(fields[3]))
        if fields[0] == "NAME":
            names.setdefault(key, "%s label" % fields[1].split("/")[0])
        else:
            names.setdefault(key, "%s %s" % (fields[0], fields[1].split(",")[0].lower()))
    return names


def components(def_file):
    placed = {}
    inside = False
    for line in open(def_file):
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.startswith("    - "):
            fields = line.split()
            placed[fields[1]] = line.strip()
    if not placed:
        raise SystemExit("patch_compare: no components in %s" % def_file)
    return placed


def drawn(gds, masters, layout):
    layout.read(gds)
    top = layout.top_cell()
    cells = [layout.cell(name).cell_index() for name in masters if layout.has_cell(name)]
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        walk = top.begin_shapes_rec(index)
        walk.unselect_cells(cells)
        region = db.Region(walk)
        walk = top.begin_shapes_rec(index)
        walk.unselect_cells(cells)
        texts = collections.Counter(str(text) for text in db.Texts(walk).each())
        shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def main():
    start_dir, result_dir, map_file, started = sys.argv[1:5]
    edits = [line.rstrip("\n") for line in open(result_dir + "/reports/patch_edits.rpt")]
    masks = [line.split()[1:] for line in edits if line.startswith("masks ")]
    if len(masks) != 1:
        raise SystemExit("patch_compare: the edit report names no masks")
    masks = masks[0]
    names = layer_names(map_file)
    report = []

    # Cells
    before = components(start_dir + "/final.def")
    after = components(result_dir + "/final.def")
    moved = sorted(name for name in before if name in after and before[name] != after[name])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    report.append("cells moved %d, added %d, removed %d" % (len(moved), len(added), len(removed)))
    for name in (moved + added + removed)[:20]:
        report.append("  cell %s" % name)

    # Masks
    masters = {line.split()[2] for line in list(before.values()) + list(after.values())}
    # A region read from a layout refers to it, so both layouts stay loaded
    layouts = (db.Layout(), db.Layout())
    first = drawn(start_dir + "/final.gds", masters, layouts[0])
    second = drawn(result_dir + "/final.gds", masters, layouts[1])
    empty = (db.Region(), collections.Counter())
    changed = []
    report.append("%-24s %8s %12s %12s %12s" % ("layer", "gds", "shapes", "only start", "only result"))
    for key in sorted(set(first) | set(second)):
        region_a, texts_a = first.get(key, empty)
        region_b, texts_b = second.get(key, empty)
        only_a = region_a.not_in(region_b).count() + sum((texts_a - texts_b).values())
        only_b = region_b.not_in(region_a).count() + sum((texts_b - texts_a).values())
        name = names.get(key, "unmapped")
        report.append("%-24s %8s %12d %12d %12d" % (name, "%d/%d" % key, region_b.count() + sum(texts_b.values()),
                                                  only_a, only_b))
        if only_a or only_b:
            changed.append((name, key))
    report.append("masks changed: %s" % (", ".join("%s (%d/%d)" % (name, *key) for name, key in changed)
                                         or "none"))
    outside = [name for name, key in changed if name.split()[0] not in masks]

    # Stage reports and verdict
    lines = ["# Patch of %s from %s" % (result_dir, start_dir)]
    for part in ("patch_edits.rpt", "patch_finish.rpt"):
        lines.append("")
        lines.extend(line.rstrip("\n") for line in open("%s/reports/%s" % (result_dir, part)))
    lines.append("")
    lines.extend(report)
    lines.append("wall time %.0f s" % (time.time() - float(started)))
    verdict = []
    if moved or added or removed:
        verdict.append("%d cells moved, %d added, %d removed" % (len(moved), len(added), len(removed)))
    if outside:
        verdict.append("masks outside %s changed: %s" % (" ".join(masks), ", ".join(outside)))
    if not changed:
        verdict.append("no mask changed")
    lines.append("FAIL " + "; ".join(verdict) if verdict else "PASS")
    with open(result_dir + "/reports/eco_patch.rpt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(report + lines[-2:]))
    sys.exit(1 if verdict else 0)


if __name__ == "__main__":
    main()
