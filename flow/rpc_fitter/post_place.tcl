# ---------------------------------------------------------------
# post_place.tcl : hold repair of the placed top
# ---------------------------------------------------------------

# The SRAMs ask up to 0.93 ns of hold on their inputs at the slow corner,
# and their write data and masks come straight from registers. Those
# inputs are padded here, at both corners, while the rows are still open;
# the clock tree stage repairs hold again on the built tree.
estimate_parasitics -placement
repair_timing -hold -hold_margin $place_hold_margin
detailed_placement
