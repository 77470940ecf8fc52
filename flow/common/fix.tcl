# ---------------------------------------------------------------
# fix.tcl : diodes at listed pins of the routed, repaired level
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $build_dir/eco.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------
# Each listed pin gets a diode on its net, placed at the pin. Sign-off's
# antenna check finds ratios that the router's own check passes, and the
# level lists those pins in antenna_fixes.txt with the run that found them.
set fixes [open $level_dir/antenna_fixes.txt]
set touched {}
set index 0
foreach line [split [read $fixes] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set slash [string last / $line]
  set inst [$block findInst [string range $line 0 $slash-1]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $line 0 $slash-1]]]
  }
  if {$inst eq "NULL" || [$inst findITerm [string range $line $slash+1 end]] eq "NULL"} {
    error "fix: no pin $line"
  }
  set iterm [$inst findITerm [string range $line $slash+1 end]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "fix: pin $line has no shape"
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] "antenna_fix_$index"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend touched $net
  puts "fix: diode antenna_fix_$index on [$net getName] at $line"
  incr index
}
close $fixes

# Only the diodes move into legal sites
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_fix_* [$inst getName]]} {
    lappend standing $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------
# Route
# ----------------------------------------------------------------
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/fix_drc.rpt -verbose 1

# ----------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------
check_supplies
check_placement -verbose
detailed_route -check_only -output_drc $reports/fix_drc.rpt
check_antennas -report_file $reports/fix_antennas.rpt

save_stage fix

extract_corners $build_dir/fix {slow fast}
report_timing_summary $reports/fix_summary.rpt
report_design_area >> $reports/fix_summary.rpt
report_worst_paths $reports/fix_paths.rpt 20
