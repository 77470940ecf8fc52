# ---------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $build_dir/route.odb
foreach corner $loaded_corners {
  read_spef -corner $corner $build_dir/route_$corner.spef
}
# The port budgets take their reference register from the extracted wires
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
file mkdir $reports
report_timing_summary $reports/eco_before.rpt

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
# Each net's pins and their places, to find the nets that the repair
# touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      lappend ends [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

set before [net_pins]

# Cells that stand keep their places, so only new and resized cells move
set standing {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

# Settings of the router's own for this repair, where the level has them
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
}
global_route -start_incremental

# A level may ask for capacitance and slew headroom against the extraction
# of sign-off, which reads a few percent above the flow's own
if {[info exists eco_design_margin]} {
  repair_design -cap_margin $eco_design_margin -slew_margin $eco_design_margin
}
# Port buffers stay: sign-off wants a buffer at every switching port
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $repair_hold_margin

foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# Touched nets lose their wires, so that the router takes them up again
set touched 0
dict for {name ends} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $ends} {
    continue
  }
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------
# Route
# ----------------------------------------------------------------
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1

# ----------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------
global_connect
check_supplies
check_placement -verbose
detailed_route -check_only -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antennas.rpt

save_stage eco

extract_corners $build_dir/eco {slow fast}
report_timing_summary $reports/eco_summary.rpt
report_design_area >> $reports/eco_summary.rpt
report_worst_paths $reports/eco_paths.rpt 20
