# ---------------------------------------------------------------
# route.tcl : detailed route and antenna checks
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $build_dir/groute.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Each round of diodes needs the router again for the nets it touched
set rounds 0
while {[check_antennas -report_file $reports/route_antennas.rpt] > 0 && $rounds < 3} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
  incr rounds
}

# ----------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------
global_connect
check_supplies
check_placement -verbose
detailed_route -check_only -output_drc $reports/route_drc.rpt
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
set drc [open $reports/route_drc.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
close $drc

save_stage route

extract_corners $build_dir/route {slow fast}
report_timing_summary $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt
set out [open $reports/route_summary.rpt a]
puts $out "router markers $markers, antenna violations $antennas, diode rounds $rounds"
close $out
report_worst_paths $reports/route_paths.rpt 20
