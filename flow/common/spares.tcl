# ---------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only changes
# ---------------------------------------------------------------

# ----------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------
# One group serves a small patch: a decode, a sticky status bit, a gated
# enable or a mux on a read path. Each tie-low cell holds at most eight
# inputs, Liberty's fanout limit.
#                  name     master             tied inputs
set spare_group {
                   nand2_0  sg13g2_nand2_1     {A B}
                   nand2_1  sg13g2_nand2_1     {A B}
                   nor2_0   sg13g2_nor2_1      {A B}
                   nor2_1   sg13g2_nor2_1      {A B}
                   inv_0    sg13g2_inv_2       {A}
                   inv_1    sg13g2_inv_2       {A}
                   buf      sg13g2_buf_4       {A}
                   aoi      sg13g2_a21oi_1     {A1 A2 B1}
                   oai      sg13g2_o21ai_1     {A1 A2 B1}
                   mux      sg13g2_mux2_1      {A0 A1 S}
                   xnor     sg13g2_xnor2_1     {A B}
                   dff      sg13g2_sdfrbpq_1   {D SCE SCD}
                   tiehi    sg13g2_tiehi       {}
                   diode_0  sg13g2_antennanp   {}
                   diode_1  sg13g2_antennanp   {}
}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8
set spare_row_width  24.0

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Clock and reset of the spare flops
# ----------------------------------------------------------------
# The flops join the main clock at its port and the reset net with the
# most reset pins that logic or a port drives, so that the tree builder and
# the reset tree take them as sinks.
set spare_clock_net [[$block findBTerm clk] getNet]
set reset_counts [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
  dict incr reset_counts [$net getName]
}
set spare_reset_net ""
set most 0
dict for {name count} $reset_counts {
  if {$count > $most} {
    set most $count
    set spare_reset_net [$block findNet $name]
  }
}
if {$spare_clock_net eq "NULL" || $spare_reset_net eq ""} {
  error "spares: no clock or reset net for the spare flops"
}

# ----------------------------------------------------------------
# Sites
# ----------------------------------------------------------------
# The groups cover every free row site within spare_radius, less a margin,
# since the tree, repair and the diodes at the tiles' pins later put cells
# into channels that hold none yet. The rest of the share goes where the
# placed cells are densest.
set cell_file $build_dir/spare_cells.txt
set site_file $build_dir/spare_sites.txt
set std_area 0.0
set channel [open $cell_file w]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set step [expr {int($spare_bin * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach macro $macro_boxes {
      lassign $macro x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      puts $channel [format "%.3f %.3f 0.001" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
# Global placement leaves some cells over the macros, which legalization
# moves out later. A group set down there was legalized up to 500 um away
# (23 of the top's 230 groups in the first layout of release 1.4, and the
# two split groups of release 1.3), so such cells count for the area only.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set std_area [expr {$std_area + $area}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set over 0
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set over 1
      break
    }
  }
  if {!$over} {
    puts $channel [format "%.3f %.3f %.4f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $area]
  }
}
close $channel

proc master_area {name} {
  global db dbu
  set master [$db findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set group_area 0.0
set tied_inputs 0
foreach {name master pins} $spare_group {
  set group_area [expr {$group_area + [master_area $master]}]
  incr tied_inputs [llength $pins]
}
set tie_count [expr {($tied_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set group_area [expr {$group_area + $tie_count * [master_area $spare_tie_master]}]
set target [expr {int(round($spare_share * $spare_growth * $std_area / $group_area))}]
set limit  [expr {int($spare_share_max * $spare_growth * $std_area / $group_area)}]
puts [exec python3 $flow_dir/spare_sites.py $cell_file [expr {$spare_radius - $spare_margin}] \
  $target $limit $spare_bin $site_file]

# ----------------------------------------------------------------
# Groups
# ----------------------------------------------------------------
set group 0
set spare_names {}
set channel [open $site_file]
while {[gets $channel line] >= 0} {
  lassign $line centre_x centre_y
  set prefix [format "spare_%03d" $group]
  set members {}
  foreach {name master pins} $spare_group {
    lappend members $name $master $pins
  }
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    lappend members tielo_$tie $spare_tie_master {}
  }

  # Three short rows around the centre; detailed placement legalizes them
  set row_x 0.0
  set row 0
  set insts {}
  foreach {name master pins} $members {
    set cell [$db findMaster $master]
    set width [expr {double([$cell getWidth]) / $dbu}]
    if {$row_x + $width > $spare_row_width} {
      set row_x 0.0
      incr row
    }
    set inst [odb::dbInst_create $block $cell ${prefix}_$name]
    $inst setLocation [expr {int(($centre_x - $spare_row_width / 2 + $row_x) * $dbu)}] \
      [expr {int(($centre_y + ($row - 1) * 3.78) * $dbu)}]
    $inst setPlacementStatus PLACED
    set row_x [expr {$row_x + $width}]
    dict set insts $name $inst
    lappend spare_names ${prefix}_$name
  }

  # Tied inputs, eight to a tie cell
  set tied 0
  foreach {name master pins} $spare_group {
    foreach pin $pins {
      set tie [expr {$tied / $spare_tie_fanout}]
      set net [$block findNet ${prefix}_low_$tie]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_low_$tie]
        [[dict get $insts tielo_$tie] findITerm L_LO] connect $net
      }
      [[dict get $insts $name] findITerm $pin] connect $net
      incr tied
    }
  }
  set flop [dict get $insts dff]
  [$flop findITerm CLK] connect $spare_clock_net
  [$flop findITerm RESET_B] connect $spare_reset_net
  incr group
}
close $channel

# Repair leaves every spare but the flops as it stands: a flop that
# cannot be changed stops the tree builder
foreach name $spare_names {
  if {[string match *_dff $name]} continue
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect

set spare_total [expr {$group * $group_area}]
puts [format "spares: %d groups of %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells; flops on %s and %s" \
  $group [expr {[llength $spare_names] / max($group, 1)}] $spare_total [expr {100.0 * $spare_total / $std_area}] \
  $std_area [$spare_clock_net getName] [$spare_reset_net getName]]

# ----------------------------------------------------------------
# Groups held in place
# ----------------------------------------------------------------
# Once legalized with the rest, every spare is held where it stands. The
# timing repair that follows adds a thousand buffers, and the legalization
# after it had pushed the wide spare flops out of full neighbourhoods: in
# the top's first layout of run 028 a flop ended 250 um from its group.
proc hold_spare_groups {} {
  global spare_names
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach name $spare_names {
    regexp {^(spare_[0-9]+)_} $name -> prefix
    dict lappend groups $prefix [$block findInst $name]
  }
  set widest 0
  dict for {prefix insts} $groups {
    set xs [lmap inst $insts {[$inst getBBox] xMin}]
    set ys [lmap inst $insts {[$inst getBBox] yMin}]
    set centre_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set centre_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    foreach inst $insts {
      set box [$inst getBBox]
      set widest [expr {max($widest, abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y))}]
      $inst setPlacementStatus FIRM
    }
  }
  puts [format "spares: %d cells held in place, at most %.1f um from the median of their group" \
    [llength $spare_names] [expr {double($widest) / $dbu}]]
}
