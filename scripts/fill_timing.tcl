# ---------------------------------------------------------------
# fill_timing.tcl : setup and hold of a level with its fill
# ---------------------------------------------------------------

# One session a mode (MODE) and a corner (CORNER), in the layout tool with a
# level's environment: the finished layout (LAYOUT) with the flow's
# extraction of it (SPEF), which counts the metal fill. Sign-off extracts
# the same layout without its fill.
source [file join [file normalize flow/common] setup.tcl]
set mode   $::env(MODE)
set corner $::env(CORNER)
set layout $::env(LAYOUT)
set spef   $::env(SPEF)
set report $::env(REPORT)

foreach file [list $layout $spef] {
  if {![file exists $file]} {
    error "fill_timing: no $file"
  }
}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------
# With several corners loaded a propagated clock's latency mixes them, so
# each corner gets its own session. The parasitics come before the
# constraints, as in sign-off, because the port budgets take their reference
# register from the clock arrivals when the file is read.
define_corners $corner
read_liberty -corner $corner $cell_libs($corner)
foreach lib $macro_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $layout
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints
set_operating_conditions -analysis_type on_chip_variation

set failures {}
set fills [llength [[ord::get_db_block] getFills]]
if {$fills == 0} {
  lappend failures "the layout holds no metal fill"
}

# Test inputs plant their faults here
if {[info exists ::env(FILL_TIMING_EDIT)]} {
  source $::env(FILL_TIMING_EDIT)
}

# ----------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------
# A driver without a load has no wire, so no extraction writes a net for it
# (SRAM outputs left open). Every loaded driver must have its parasitics,
# all of them.
proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net  [get_nets -quiet -of_objects $pin]
    set kind [get_property [get_property $pin instance] ref_name]
  } else {
    set net  [get_nets -quiet -of_objects [get_ports -quiet $name]]
    set kind port
  }
  if {![llength $net]} {
    return [list 0 $kind]
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [list [expr {$ends - 1}] $kind]
}

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {[regexp -all {Found [0-9]+ } $annotation] != 2} {
  error "fill_timing: cannot read the annotation report: $annotation"
}

set section ""
set listed 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "annotated in part"}]
    continue
  }
  set driver [string trim $line]
  if {![string match " *" $line] || $driver eq ""} {
    continue
  }
  incr listed
  lassign [driver_loads $driver] loads kind
  if {$loads > 0} {
    lappend failures "$section driver $driver ($kind, $loads [expr {$loads == 1 ? "load" : "loads"}])"
  } else {
    incr unloaded
  }
}

# ----------------------------------------------------------------
# Slack
# ----------------------------------------------------------------
proc worst_end {delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    return [list "" none]
  }
  return [list [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]]]
}

proc failing_ends {delay} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    dict set ends [get_full_name [$path_end pin]] 1
  }
  return [dict size $ends]
}

set out [open $report w]
puts $out "Timing with fill, $design, mode $mode, $corner corner"
puts $out "Layout:      $layout ($fills fill shapes)"
puts $out "Parasitics:  $spef"
puts $out "Drivers without full parasitics: $listed, of which $unloaded have no load"
puts $out ""
puts $out [format "%-6s %9s %11s %8s  %s" check "WNS (ns)" "TNS (ns)" failing "worst end"]
foreach {check delay} {setup max hold min} {
  lassign [worst_end $delay] worst end
  if {$worst eq ""} {
    lappend failures "no $check path"
    puts $out [format "%-6s %9s %11s %8s  %s" $check none - - -]
    continue
  }
  set total [total_negative_slack -$delay]
  puts $out [format "%-6s %9.3f %11.3f %8d  %s" $check $worst $total [failing_ends $delay] $end]
  if {$worst < 0} {
    lappend failures [format "%s: worst slack %.3f ns at %s" $check $worst $end]
  }
}
puts $out ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $out "FAIL $failure"
  }
} else {
  puts $out "PASS $design $mode $corner: every loaded driver annotated, setup and hold met with fill"
}
close $out

set file [open $report]
puts [read $file]
close $file
if {[llength $failures]} {
  exit 1
}
