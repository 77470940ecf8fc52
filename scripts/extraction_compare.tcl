# ---------------------------------------------------------------
# extraction_compare.tcl : worst setup ends on two extractions
# ---------------------------------------------------------------

# One session an extraction, in the layout tool with a level's environment,
# at the slow corner in MODE. The reference session (sign-off's SPEF) finds
# the COUNT worst setup ends and writes them to ENDS. The session on the
# flow's SPEF is given those ends as REFERENCE, and each end's slack must
# agree with the reference within LIMIT ns. Both sessions read the same
# layout and constraints, so only the parasitics differ.
source [file join [file normalize flow/common] setup.tcl]
set layout $::env(LAYOUT)
set spef   $::env(SPEF)
set label  $::env(LABEL)
set ends_file $::env(ENDS)
set count  [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 200}]
set limit  [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.02}]

foreach file [list $layout $spef] {
  if {![file exists $file]} {
    error "extraction_compare: no $file"
  }
}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------
# The parasitics come before the constraints, as in sign-off, because the
# port budgets take their reference register from the clock arrivals when
# the file is read.
define_corners slow
read_liberty -corner slow $cell_libs(slow)
foreach lib $macro_libs(slow) {
  read_liberty -corner slow $lib
}
read_db $layout
read_spef -corner slow $spef
set ::clock_tree_built 1
read_constraints
set_operating_conditions -analysis_type on_chip_variation

# The unit of an end: its first level of hierarchy, with the index of a
# generate loop kept and the bit of a register dropped
proc unit_of {name} {
  if {![regexp {^([^.\[]+(\[[0-9]+\])?)\.([^.\[$]+)} $name -> first index second]} {
    return [lindex [split $name {[$/}] 0]
  }
  if {$index ne ""} {
    return "$first.$second"
  }
  return $first
}

# ----------------------------------------------------------------
# Ends
# ----------------------------------------------------------------
set slack_of [dict create]
if {![info exists ::env(REFERENCE)]} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {5 * $count}] -endpoint_path_count 1 \
                      -sort_by_slack] {
    if {[$path_end check_role] ne "setup"} {
      continue
    }
    set name [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $slack_of $name] || $slack < [dict get $slack_of $name]} {
      dict set slack_of $name $slack
    }
  }
  set worst [lrange [lsort -real -stride 2 -index 1 $slack_of] 0 [expr {2 * $count - 1}]]
  if {[dict size $worst] < $count} {
    error "extraction_compare: only [dict size $worst] setup ends"
  }
  set out [open $ends_file w]
  dict for {name slack} $worst {
    puts $out [format "%s\t%.4f" $name $slack]
  }
  close $out
  puts [format "extraction_compare: %s: %d worst setup ends, %.3f to %.3f ns, in %s" $label $count \
    [lindex $worst 1] [lindex $worst end] $ends_file]
  exit 0
}

# ----------------------------------------------------------------
# Comparison with the reference
# ----------------------------------------------------------------
set rows {}
set reference [open $::env(REFERENCE)]
while {[gets $reference line] >= 0} {
  lassign [split $line \t] name expected
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "extraction_compare: no end $name in $layout"
  }
  set slack [get_property $pin slack_max]
  lappend rows [list $name $expected $slack [expr {$slack - $expected}]]
}
close $reference
if {[llength $rows] != $count} {
  error "extraction_compare: [llength $rows] ends in $::env(REFERENCE), $count wanted"
}

set out [open $::env(REPORT) w]
puts $out "Extraction comparison, $label, slow corner, mode $::env(MODE)"
puts $out "Layout:    $layout"
puts $out "Reference: $::env(REFERENCE_SPEF)"
puts $out "Compared:  $spef"
puts $out ""

set differences [lmap row $rows {lindex $row 3}]
set largest [tcl::mathfunc::max {*}[lmap difference $differences {expr {abs($difference)}}]]
set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
set lowest [tcl::mathfunc::min {*}$differences]
set highest [tcl::mathfunc::max {*}$differences]
puts $out [format "%-34s %d" "Ends compared:" $count]
puts $out [format "%-34s %.3f ns" "Worst slack, reference:" [lindex $rows 0 1]]
puts $out [format "%-34s %.3f ns" "Worst of these ends, compared:" [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]]
puts $out [format "%-34s mean %+.4f ns, from %+.4f to %+.4f ns" "Compared less reference:" $mean $lowest $highest]
puts $out [format "%-34s %.4f ns (limit %.3f ns)" "Largest difference:" $largest $limit]
puts $out ""

puts $out "The 20 worst ends of the reference:"
puts $out ""
puts $out [format "%9s %9s %8s  %-34s %s" reference compared change unit end]
foreach row [lrange $rows 0 19] {
  lassign $row name expected slack difference
  puts $out [format "%9.3f %9.3f %+8.4f  %-34s %s" $expected $slack $difference [unit_of $name] $name]
}
puts $out ""

puts $out "The 10 largest differences:"
puts $out ""
puts $out [format "%9s %9s %8s  %-34s %s" reference compared change unit end]
set by_size [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 3])}] $row}]]
foreach entry [lrange $by_size 0 9] {
  lassign [lindex $entry 1] name expected slack difference
  puts $out [format "%9.3f %9.3f %+8.4f  %-34s %s" $expected $slack $difference [unit_of $name] $name]
}
puts $out ""

if {$largest > $limit} {
  puts $out [format "FAIL %s: largest difference %.4f ns over %.3f ns" $label $largest $limit]
} else {
  puts $out [format "PASS %s: every end within %.3f ns" $label $limit]
}
close $out

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$largest > $limit} {
  exit 1
}
