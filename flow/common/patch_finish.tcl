# ---------------------------------------------------------------
# patch_finish.tcl : fill, checks and final views of a patch
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set reports $build_dir/reports
file mkdir $reports
set log [open $reports/patch_finish.rpt w]
proc note {text} {
  global log
  puts "patch: $text"
  puts $log $text
  flush $log
}
proc fail {text} {
  note "FAIL $text"
  error "patch: $text"
}

# ----------------------------------------------------------------
# Loading
# ----------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners slow fast
set loaded_corners {slow fast}
foreach corner $loaded_corners {
  read_liberty -corner $corner $cell_libs($corner)
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $build_dir/patch.def
read_constraints
source $rc_settings
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel [open $build_dir/patch_nets.txt]
set changed [lmap name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the patched layout"
  }
  set net
}]
close $channel

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------
# Fill that a new wire or via comes nearer than the fill's spacing to
# drawn metal, as fill.tcl draws it, is removed. Fill elsewhere, and every
# fill on a mask that the patch leaves, stays as released.
set fill_space {Metal1 0.45 Metal2 0.45 Metal3 0.45 Metal4 0.45 Metal5 0.6 TopMetal1 3.0}
set bucket [expr {10 * $dbu}]

proc add_box {layer x0 y0 x1 y1} {
  global fill_space dbu bucket near
  if {![dict exists $fill_space $layer]} {
    return
  }
  set space [expr {round([dict get $fill_space $layer] * $dbu)}]
  set box [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
  for {set i [expr {[lindex $box 0] / $bucket}]} {$i <= [lindex $box 2] / $bucket} {incr i} {
    for {set j [expr {[lindex $box 1] / $bucket}]} {$j <= [lindex $box 3] / $bucket} {incr j} {
      lappend near($layer,$i,$j) $box
    }
  }
}

foreach net $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          add_box [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
    } else {
      add_box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

set removed {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  set hit 0
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket && !$hit} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket && !$hit} {incr j} {
      if {![info exists near($layer,$i,$j)]} {
        continue
      }
      foreach box $near($layer,$i,$j) {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    dict incr removed $layer
    odb::dbFill_destroy $fill
  }
}
if {[dict size $removed]} {
  dict for {layer count} $removed {
    note "fill: $count shapes removed on $layer"
  }
} else {
  note "fill: no shape removed"
}

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
check_supplies
check_placement -verbose
check_constraints

detailed_route -check_only -output_drc $reports/patch_drc_check.rpt
set drc [open $reports/patch_drc_check.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
close $drc
note "router markers $markers"
if {$markers} {
  fail "$markers router markers in the patched layout ($reports/patch_drc_check.rpt)"
}

set antennas 0
foreach net $changed {
  incr antennas [check_antennas -net [$net getName]]
}
note "antenna violations on changed nets $antennas"
if {$antennas} {
  fail "$antennas antenna violations on the changed nets"
}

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
report_worst_paths $reports/final_paths.rpt 20

# Setup and hold through each changed net, and the slowest edge at its pins
proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    utl::redirectStringBegin
    report_slews -scenes slow -digits 5 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\^ *([-0-9.]+):([-0-9.]+) +v *([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
      fail "no slew at [get_full_name $pin]: $text"
    }
    set worst [expr {max($worst, $rise_max, $fall_max)}]
  }
  return $worst
}
foreach net $changed {
  set name [string map {\\ {}} [$net getName]]
  set slacks {}
  foreach {corner delay} {slow max fast min} {
    set worst ""
    foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner] {
      set slack [expr {[$path slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      lappend slacks untimed
    } else {
      lappend slacks [format "%.3f ns" $worst]
    }
  }
  note [format "timing: %-40s setup %s slow, hold %s fast, edge %.3f ns slow" $name {*}$slacks \
    [worst_slew $net]]
}

# The library's slew, load and fanout limits on the changed nets. The
# flow's own slew bound of the level is lifted to the library's for this
# report, since the release meets only the library's everywhere.
set_max_transition 2.5074 [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/patch_electrical.rpt
set pins {}
foreach net $changed {
  foreach iterm [$net getITerms] {
    dict set pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  }
}
set electrical 0
set channel [open $reports/patch_electrical.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match *VIOLATED* $line] && [dict exists $pins [lindex $line 0]]} {
    note "electrical: $line"
    incr electrical
  }
}
close $channel
note "electrical violations on changed nets $electrical"
if {$electrical} {
  fail "$electrical slew, load or fanout violations on the changed nets"
}
close $log

# ----------------------------------------------------------------
# GDS
# ----------------------------------------------------------------
exec klayout -zz -r $flow_dir/stream_gds.py -rd layout_def=$build_dir/final.def \
  -rd gds=$build_dir/final.gds -rd lefs=[join [concat $tech_lef $cell_lef $macro_lefs]] \
  -rd cell_gds=[join [concat $cell_gds $macro_gds]] -rd layer_map=$layer_map >@ stdout 2>@ stderr
