# ---------------------------------------------------------------
# route_capacity.tcl : global route with scaled layer adjustments
# ---------------------------------------------------------------

# ADJUSTMENT_SCALE multiplies the level's layer adjustments: 1 repeats the
# flow's global route, 0 routes against the full track capacity. Nothing
# is saved.
source flow/common/setup.tcl
set ::clock_tree_built 1
load_design $build_dir/cts.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer [expr {$::env(ADJUSTMENT_SCALE) * $adjustment}]
}
global_route -congestion_report_file $::env(CONGESTION_REPORT) -verbose
