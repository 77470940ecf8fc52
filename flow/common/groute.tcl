# ---------------------------------------------------------------
# groute.tcl : global route, repair and antenna diodes
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design $build_dir/cts.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------
# Double spacing
# ----------------------------------------------------------------
# Nets that a level names, and nets into the pins that it names, route at
# twice the spacing of each layer, so that switching neighbours couple less
# into them (reset trees, clock trunk, ties into asynchronous resets).
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

if {[info exists spaced_nets] || [info exists spaced_pins]} {
  create_ndr -name double_spacing -spacing *2
  set spaced_count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set spaced 0
    foreach pattern [expr {[info exists spaced_nets] ? $spaced_nets : {}}] {
      if {[string match $pattern [$net getName]]} {
        set spaced 1
        break
      }
    }
    if {!$spaced && [info exists spaced_pins] && [net_span $net] > $spaced_pin_span} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $spaced_pins} {
          set spaced 1
          break
        }
      }
    }
    if {$spaced} {
      assign_ndr -ndr double_spacing -net [$net getName]
      incr spaced_count
    }
  }
  puts "double spacing: $spaced_count nets"
}

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------
# A route that overflows stops the stage here, before any repair.
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $reports/groute_before_repair.rpt
report_worst_paths $reports/groute_before_repair_paths.rpt 20

# ----------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

# ----------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------
# Diodes of the level's own, where it has them
if {[file exists $level_dir/pre_antenna.tcl]} {
  source $level_dir/pre_antenna.tcl
}

# Diodes go in on the global routes; the detailed router cures the rest
# with jumpers.
repair_antennas $diode_cell -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.rpt

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
estimate_parasitics -global_routing
check_constraints
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/groute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  > $reports/groute_hold.rpt
report_timing_summary $reports/groute_summary.rpt
report_design_area >> $reports/groute_summary.rpt
report_worst_paths $reports/groute_paths.rpt 20

save_stage groute
