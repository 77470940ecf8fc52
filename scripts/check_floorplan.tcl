# ---------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ---------------------------------------------------------------

# Targets of each level: starting utilization, top layer and chain count
# from the specification, pin sides, macro orientations and chain clocks from
# its plan, and a ceiling on the placed utilization that leaves room for the
# clock tree and hold repair. The starting utilization must lie within half
# a point of the target. Pin sides name the die's edges, the two edges
# of a notch included, and the first pattern that matches a pin decides.
set targets {
  fit_tile {
    utilization     0.60
    placed_max      0.70
    top_layer       Metal5
    chains          4
    chain_clocks    {clk {0 1 2 3}}
    pin_sides       {top {fit_* refit_* setting_*} bottom *}
    macro_orients   {}
    tile_master     {}
    channel_max     0
  }
  rpc_fitter {
    utilization     0.52
    placed_max      0.62
    top_layer       TopMetal1
    chains          8
    chain_clocks    {clk {0 1 2 3 4 5 6} cfg_clk {7}}
    pin_sides       {
      notch_upright {hit0_* hit1_* hit2_*}
      notch_flat    {hit3_* hit4_* hit5_*}
      bottom        {clk cfg_clk rst_n trk_* {scan_in\[[89]\]} {scan_in\[1[0-9]\]} {scan_in\[2[0-3]\]}
                     {scan_out\[[89]\]} {scan_out\[1[0-9]\]} {scan_out\[2[0-3]\]}}
      left          {cfg_rst_n reg_* scan_* test_mode}
    }
    macro_orients   {u_coefficient_table.g_macro?[01]?.* MX * R0}
    tile_master     fit_tile
    channel_max     40.0
  }
}

set flow_dir  [file normalize flow/common]
source $flow_dir/kit.tcl
set design    $::env(DESIGN)
set settings  [expr {[info exists ::env(SETTINGS_FILE)] ? $::env(SETTINGS_FILE) : "$::env(LEVEL_DIR)/settings.tcl"}]
set keepouts  {}
set scan_pair_pattern *stage1*
source $settings
set target    [dict get $targets $design]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Test inputs edit the layout here to show that each check can fail
if {[info exists ::env(LAYOUT_EDIT)]} {
  source $::env(LAYOUT_EDIT)
}

set block  [ord::get_db_block]
set units  [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set passed 0
set failed 0

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------
# Corners of the die polygon, in database units
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [list [$point getX] [$point getY]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}

# A notch is the corner of the bounding box that the polygon leaves out.
# Its inner corner is the one vertex off every edge of the box. The core's
# notch lies inside by the margins of the two outer edges that it cuts.
set notch {}
set core_notch {}
set corners [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
                  [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
foreach corner $corners {
  if {$corner in $outline} {
    continue
  }
  lassign $corner corner_x corner_y
  foreach vertex $outline {
    lassign $vertex x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set notch [list [expr {min($x, $corner_x)}] [expr {min($y, $corner_y)}] \
                      [expr {max($x, $corner_x)}] [expr {max($y, $corner_y)}]]
      if {$corner_x == [$die xMax]} {
        set inner_x [expr {$x - ([$die xMax] - [$core xMax])}]
        set outer_x [$core xMax]
      } else {
        set inner_x [expr {$x + ([$core xMin] - [$die xMin])}]
        set outer_x [$core xMin]
      }
      if {$corner_y == [$die yMax]} {
        set inner_y [expr {$y - ([$die yMax] - [$core yMax])}]
        set outer_y [$core yMax]
      } else {
        set inner_y [expr {$y + ([$core yMin] - [$die yMin])}]
        set outer_y [$core yMin]
      }
      set core_notch [list [expr {min($inner_x, $outer_x)}] [expr {min($inner_y, $outer_y)}] \
                           [expr {max($inner_x, $outer_x)}] [expr {max($inner_y, $outer_y)}]]
    }
  }
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}
}

proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# The die and notch hold the outline fixed in the settings
set die_box [list [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
set fixed   [list $die_width $die_height]
if {[llength $notch]} {
  lassign $notch x0 y0 x1 y1
  lappend die_box [expr {($x1 - $x0) / $units}] [expr {($y1 - $y0) / $units}]
  lappend fixed $notch_width $notch_height
}
set same 1
foreach have $die_box want $fixed {
  if {$want eq "" || abs($have - $want) > 0.001} {
    set same 0
  }
}
proc outline_text {sizes} {
  set text [format "die %.2f x %.2f um" {*}[lrange $sizes 0 1]]
  if {[llength $sizes] > 2} {
    append text [format ", notch %.2f x %.2f um" {*}[lrange $sizes 2 3]]
  }
  return $text
}
judge outline $same "[outline_text $die_box], settings [outline_text $fixed]"

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------
set cell_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [$box getDX] * [$box getDY] / $units / $units}]
  if {![$master isBlock] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
    lappend outside [$inst getName]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
if {[llength $core_notch]} {
  lassign $core_notch x0 y0 x1 y1
  set core_area [expr {$core_area - ($x1 - $x0) * ($y1 - $y0) / $units / $units}]
}
set placed [expr {$cell_area / $core_area}]

# Starting utilization: every instance of the synthesized netlist that the
# floorplan reads, flops at their scan size, SRAMs and tile outlines, over
# the core of the same outline
proc netlist_area {path} {
  global scan_twins
  set db    [ord::get_db]
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set in    [open $path]
  set area  0.0
  set count 0
  set unknown {}
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
      continue
    }
    if {$cell eq "module"} {
      continue
    }
    if {[dict exists $scan_twins $cell]} {
      set cell [dict get $scan_twins $cell]
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      lappend unknown $cell
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    incr count
  }
  close $in
  if {[llength $unknown] || !$count} {
    error "check_floorplan: $path has $count known instances and unknown cells [lrange [lsort -unique $unknown] 0 4]"
  }
  return [list $area $count]
}

lassign [netlist_area $::env(FLOORPLAN_NETLIST)] start_area start_count
set start [expr {$start_area / $core_area}]
judge utilization [expr {abs($start - [dict get $target utilization]) <= 0.005}] \
  [format "%.1f%% at the floorplan (%d instances, %.0f um2), target %.0f%% within half a point" \
    [expr {100.0 * $start}] $start_count $start_area [expr {100.0 * [dict get $target utilization]}]]
judge placed_utilization [expr {$placed <= [dict get $target placed_max]}] \
  [format "%.3f of the core (%.0f um2), at most %.2f" $placed $core_area [dict get $target placed_max]]

# ----------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------
# Boxes of the level's settings keep cells out. A notch keeps out every
# shape on every layer: cells, pins, supply and signal wires.
# The halo of a macro (macro_halo in the settings) keeps out other cells.
set intruders {}
foreach box $keepouts {
  lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
}

set in_notch {}
if {[llength $notch]} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend in_notch "cell [$inst getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          lappend in_notch "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          lappend in_notch "supply [$net getName] on [[$box getTechLayer] getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path  [odb::dbWirePath]
      set item  [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
          set shape [$item cget -shape]
          if {[overlaps $notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            lappend in_notch "net [$net getName]"
            break
          }
        }
      }
    }
  }

  # The database closes a notch with an obstruction on each layer and a
  # placement blockage; every routing layer must have its own.
  set closed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
      lappend closed [[$box getTechLayer] getName]
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $closed} {
      lappend in_notch "no obstruction on [$layer getName]"
    }
  }
  set placement_closed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
      set placement_closed 1
    }
  }
  if {!$placement_closed} {
    lappend in_notch "no placement blockage"
  }
}

set in_halo {}
if {[info exists macro_halo]} {
  set halo [expr {round($macro_halo * $units)}]
  set halos {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $halos {
      if {[overlaps $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend in_halo [$inst getName]
        break
      }
    }
  }
}

if {[llength $notch]} {
  set notch_text [format "%d faults in the %.2f x %.2f um notch" [llength $in_notch] \
    [expr {([lindex $notch 2] - [lindex $notch 0]) / $units}] [expr {([lindex $notch 3] - [lindex $notch 1]) / $units}]]
} else {
  set notch_text "no notch"
}
judge keepouts [expr {![llength $outside] && ![llength $intruders] && ![llength $in_notch] && ![llength $in_halo]}] \
  "[llength $outside] cells outside the core, [llength $intruders] in [llength $keepouts] keep-outs,\
 $notch_text, [llength $in_halo] cells in macro halos [lrange [concat $in_notch $in_halo] 0 4]"

# ----------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------
# The side of a pin is the nearest edge of the die polygon. Outer edges are
# bottom, top, left and right, and the edges of a notch are notch_flat and
# notch_upright.
proc edge_name {x0 y0 x1 y1} {
  global die
  if {$y0 == $y1} {
    return [expr {$y0 == [$die yMin] ? "bottom" : $y0 == [$die yMax] ? "top" : "notch_flat"}]
  }
  return [expr {$x0 == [$die xMin] ? "left" : $x0 == [$die xMax] ? "right" : "notch_upright"}]
}

proc pin_side {bterm} {
  global outline
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_gap ""
  foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    set near_x [expr {max(min($x, max($x0, $x1)), min($x0, $x1))}]
    set near_y [expr {max(min($y, max($y0, $y1)), min($y0, $y1))}]
    set gap [expr {hypot($x - $near_x, $y - $near_y)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best_gap $gap
      set best [edge_name $x0 $y0 $x1 $y1]
    }
  }
  return $best
}

set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set side [pin_side $bterm]
  set expected "no side"
  foreach {edge patterns} [dict get $target pin_sides] {
    if {[llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} {
      set expected $edge
      break
    }
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side, not $expected"
  }
}
judge pin_sides [expr {![llength $wrong]}] "[llength $wrong] of $pins pins on the wrong edge [lrange $wrong 0 4]"

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------
set turned {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set allowed {}
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern orients} [dict get $target macro_orients] {
    if {[string match $pattern $name]} {
      set allowed $orients
      break
    }
  }
  if {[$inst getOrient] ni $allowed} {
    lappend turned "$name [$inst getOrient]"
  }
}
judge macro_orientation [expr {![llength $turned]}] "$macros macros, [llength $turned] turned [lrange $turned 0 4]"

# Plain channels between neighbouring tiles of a row
set tile_master [dict get $target tile_master]
if {$tile_master ne ""} {
  set tile_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    lappend tile_boxes [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}] [$inst getName]]
  }
  set tile_boxes [lsort -real -index 0 $tile_boxes]
  set channels {}
  set wide {}
  foreach left [lrange $tile_boxes 0 end-1] right [lrange $tile_boxes 1 end] {
    lassign $left lx0 ly0 lx1 ly1 lname
    lassign $right rx0 ry0 rx1 ry1 rname
    if {$ry0 >= $ly1 || $ry1 <= $ly0} {
      lappend wide "$lname and $rname not side by side"
      continue
    }
    set gap [expr {$rx0 - $lx1}]
    lappend channels [format %.2f $gap]
    if {$gap > [dict get $target channel_max]} {
      lappend wide [format "%s to %s %.2f um" $lname $rname $gap]
    }
  }
  judge tile_channels [expr {[llength $tile_boxes] > 1 && ![llength $wide]}] \
    "[llength $tile_boxes] tiles, channels {$channels} um, at most [dict get $target channel_max] $wide"
}

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------
# Scan loads of a net (or its loads on another flop pin), looking through
# the buffers and inverters that repair may have added; each load comes with
# the number of inversions before it.
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_loads {net {load_pin SCD}} {
  global repeater_cells inverter_cells
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inversions]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq $load_pin} {
        lappend found [list $inst $inversions]
      } elseif {[matches_any $repeater_cells $master]} {
        set out [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet] [expr {$inversions + [matches_any $inverter_cells $master]}]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inversions]
      }
    }
  }
  return $found
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# An unused spare flop is known by its connections, not by its name: D, SCE
# and SCD each driven by a tie cell, and Q open or without a load. Such a
# flop stays off the chains. A spare that a change has put to use is a
# scan flop like any other.
proc tie_driven {iterm} {
  global tie_cells
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $tie_cells} {
      return 1
    }
  }
  return 0
}

proc unused_spare_flop {inst} {
  foreach pin {D SCE SCD} {
    if {![tie_driven [$inst findITerm $pin]]} {
      return 0
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

set scan_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[unused_spare_flop $inst]} {
    incr spare_flops
  } else {
    dict set scan_flops $inst 0
  }
}

set lengths {}
set domain_lengths {}
set chain_clock {}
set faults {}
set inverted 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set bit [string trim [string range [$bterm getName] 7 end] {[]}]
  if {$bit ni [concat {*}[dict values $scan_chains]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set after [expr {$last eq {} ? {scan_in} : [$last getName]}]
      lappend faults "chain $bit [expr {[llength $loads] ? {forks} : {breaks}}] after $after"
      break
    }
    lassign [lindex $loads 0] next inversions
    incr inverted [expr {$inversions % 2}]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    if {[dict get $scan_flops $next]} {
      lappend faults "chain $bit loops at [$next getName]"
      break
    }
    dict set scan_flops $next 1
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    if {$last ne "" && [string match $scan_pair_pattern [$last getName]]} {
      set stage2 [lmap load [scan_loads [[$last findITerm Q] getNet] D] { lindex $load 0 }]
      if {$next ni $stage2} {
        lappend faults "chain $bit leaves the synchronizer stage [$last getName] for another flop"
      }
    }
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} {
    continue
  }
  if {$end ne "scan_out\[$bit\]"} {
    lappend faults "chain $bit ends at '$end', not scan_out\[$bit\]"
  }
  if {[dict size $clocks] != 1} {
    lappend faults "chain $bit mixes clocks [dict keys $clocks]"
  }
  if {[string match $scan_pair_pattern [$last getName]]} {
    lappend faults "chain $bit ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  dict lappend domain_lengths [lindex [dict keys $clocks] 0] $length
  dict set chain_clock $bit [dict keys $clocks]
}

set unchained [lmap {inst seen} $scan_flops { if {$seen} continue; set inst }]
foreach inst [lrange $unchained 0 4] {
  lappend faults "[$inst getName] on no chain"
}
set expected [dict get $target chains]
set configured [llength [concat {*}[dict values $scan_chains]]]
judge chain_count [expr {[llength $lengths] == $expected && $configured == $expected}] \
  "[llength $lengths] chains in the layout, $configured in the settings, target $expected"
judge chain_membership [expr {![llength $unchained] && ![llength $faults]}] \
  "[dict size $scan_flops] scan flops, [llength $unchained] on no chain, $spare_flops unused spare flops,\
 $inverted links inverted [lrange $faults 0 4]"
# Each chain on the clock that the plan gives it
set misclocked {}
dict for {clock bits} [dict get $target chain_clocks] {
  foreach bit $bits {
    if {![dict exists $chain_clock $bit] || [dict get $chain_clock $bit] ne $clock} {
      lappend misclocked "chain $bit on '[expr {[dict exists $chain_clock $bit] ? [dict get $chain_clock $bit] : {}}]', not $clock"
    }
  }
}
judge chain_clocks [expr {![llength $misclocked]}] \
  "[dict size $chain_clock] chains by clock [lsort -stride 2 -integer -index 0 $chain_clock] [lrange $misclocked 0 4]"

# Chains of one clock domain differ by two flops at most
set spread 0
dict for {clock domain} $domain_lengths {
  set spread [expr {max($spread, [tcl::mathfunc::max {*}$domain] - [tcl::mathfunc::min {*}$domain])}]
}
judge chain_lengths [expr {[llength $lengths] && $spread <= 2}] "lengths by clock $domain_lengths"

# ----------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------
set top [[ord::get_db_tech] findLayer [dict get $target top_layer]]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        lappend above "supply [$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        lappend above "net [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
judge settings_layers [expr {$top_layer eq [dict get $target top_layer]
    && [lindex [split $signal_layers -] end] eq $top_layer && [lindex [split $clock_layers -] end] eq $top_layer}] \
  "signal layers $signal_layers, clock layers $clock_layers, top $top_layer, target [dict get $target top_layer]"
judge layers [expr {![llength $above]}] "[llength $above] shapes above [dict get $target top_layer] [lrange [lsort -unique $above] 0 4]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
