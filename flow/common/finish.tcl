# ---------------------------------------------------------------
# finish.tcl : fill, final database, netlist and parasitics
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $build_dir/$::env(ROUTED_STAGE).odb

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------
filler_placement $fill_cells
global_connect
source $flow_dir/fill.tcl

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement -verbose
check_constraints

# ----------------------------------------------------------------
# Final views
# ----------------------------------------------------------------
save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc $build_dir/final.sdc
extract_corners $build_dir/final

report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  > $reports/final_hold.rpt
report_timing_summary $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
report_clock_skew > $reports/final_skew.rpt
report_worst_paths $reports/final_paths.rpt 20
report_cell_usage > $reports/final_cells.rpt

# ----------------------------------------------------------------
# GDS
# ----------------------------------------------------------------
# KLayout streams the DEF and puts the kit's cell layouts and the macros'
# own in place of their abstracts.
exec klayout -zz -r $flow_dir/stream_gds.py -rd layout_def=$build_dir/final.def \
  -rd gds=$build_dir/final.gds -rd lefs=[join [concat $tech_lef $cell_lef $macro_lefs]] \
  -rd cell_gds=[join [concat $cell_gds $macro_gds]] -rd layer_map=$layer_map >@ stdout 2>@ stderr
