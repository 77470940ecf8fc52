# ---------------------------------------------------------------
# compare_sdc_slack.tcl : hand-off constraints against sign-off's slack
# ---------------------------------------------------------------

# One plain timer session a mode and corner: the routed netlist, the macros'
# Liberty, sign-off's extraction and the hand-off SDC, with nothing of the
# sign-off helper loaded. Every endpoint's worst slack must equal the one
# that sign-off recorded (SIGNOFF_FACTS) within TOLERANCE_NS.
set report    $::env(REPORT)
set tolerance [expr {[info exists ::env(TOLERANCE_NS)] ? $::env(TOLERANCE_NS) : 0.001}]
set label     $::env(LABEL)

# ----------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
  error "the sign-off helper is loaded"
}
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Test inputs edit the constraints here to show that the comparison fails
if {[info exists ::env(SDC_EDIT)]} {
  source $::env(SDC_EDIT)
}

# Sign-off's analysis settings, which an SDC cannot carry
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------
# Sign-off's figures
# ----------------------------------------------------------------
set expected [dict create]
set expected_worst [dict create]
set facts [open $::env(SIGNOFF_FACTS)]
while {[gets $facts line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    slack {
      lassign $fields - side role - slack pin
      set key [list $side $role $pin]
      if {![dict exists $expected $key] || $slack < [dict get $expected $key]} {
        dict set expected $key $slack
      }
    }
    worst {
      dict set expected_worst [lindex $fields 1] [lindex $fields 2]
    }
  }
}
close $facts

# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------
set out [open $report w]
set failed 0
foreach side {max min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set wanted [dict get $expected_worst $side]
  # An endpoint can close paths of several groups: its worst slack counts
  set found [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set key [list $side [$end check_role] [get_full_name [$end pin]]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $found $key] || $slack < [dict get $found $key]} {
      dict set found $key $slack
    }
  }

  set largest 0.0
  set farthest none
  set compared 0
  set missing {}
  dict for {key slack} $found {
    if {![dict exists $expected $key]} {
      lappend missing [lindex $key 2]
      continue
    }
    set difference [expr {abs($slack - [dict get $expected $key])}]
    if {$difference > $largest} {
      set largest $difference
      set farthest [lindex $key 2]
    }
    incr compared
  }
  set recorded [llength [lsearch -all -index 0 [dict keys $expected] $side]]
  set status PASS
  if {abs($worst - $wanted) > $tolerance || $largest > $tolerance || [llength $missing] || $compared != $recorded} {
    set status FAIL
    set failed 1
  }
  puts $out [format "%s %s %-5s worst %9.6f ns, sign-off %9.6f ns, %6d of %6d endpoints, largest difference %.6f ns at %s%s" \
    $status $label [expr {$side eq "max" ? "setup" : "hold"}] $worst $wanted $compared $recorded $largest $farthest \
    [expr {[llength $missing] ? ", not in sign-off: [lrange $missing 0 4]" : ""}]]
}
close $out

set text [open $report]
puts -nonewline [read $text]
close $text
if {$failed} {
  exit 1
}
