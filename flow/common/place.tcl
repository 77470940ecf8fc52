# ---------------------------------------------------------------
# place.tcl : placement, scan stitching and repair
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/pdn.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------
# First placement, scan chains and pins
# ----------------------------------------------------------------
# The chains are stitched on a rough placement and the pins follow their
# cells, so that the timing-driven placement sees both.
global_placement -skip_io -density $place_density
source $flow_dir/scan_stitch.tcl
source $level_dir/pins.tcl

# ----------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------
global_placement -timing_driven -density $place_density

# Every port that switches meets a buffer of its own first, and no later
# setup repair removes one (-skip_buffer_removal throughout the flow)
buffer_ports
estimate_parasitics -placement
repair_design

# Spare groups go in once the port buffers stand, and the timing repair
# below must leave them as placed
source $flow_dir/spares.tcl
detailed_placement
hold_spare_groups
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement
optimize_mirroring

# Repair of the level's own, where it has one
if {[file exists $level_dir/post_place.tcl]} {
  source $level_dir/post_place.tcl
}

# ----------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement -verbose
check_macros
estimate_parasitics -placement
check_constraints

set reports $build_dir/reports
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_timing_summary $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_cell_usage > $reports/place_cells.rpt
report_worst_paths $reports/place_paths.rpt 20

save_stage place
write_verilog $build_dir/place.v
