# ---------------------------------------------------------------
# stream_gds.py : GDS of a routed level with the kit's cells
# ---------------------------------------------------------------
"""Run as klayout -zz -r stream_gds.py -rd layout_def=FILE -rd gds=FILE
-rd lefs="TECH CELLS ..." -rd cell_gds="FILES" -rd layer_map=FILE"""

import pya

# ----------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------
# Every macro becomes an empty cell of its own name, which the kit's GDS
# fills below. The layer map writes each pin shape on the drawing datatype
# as well as on the pin datatype, so that the DRC deck sees pins as metal.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.dbu = 0.001
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

layout = pya.Layout()
layout.read(layout_def, options)
design = layout.top_cell()

# ----------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in cell_gds.split():
    layout.read(library, merge)

missing = sorted({layout.cell(index).name for index in design.each_child_cell()
                  if layout.cell(index).bbox().empty()})
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing[:10]))

# Library cells that the design does not use
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != design.cell_index()]:
    cell.prune_cell()

layout.write(gds)
print("stream: %s, %d cells under %s" % (gds, layout.cells() - 1, design.name))
