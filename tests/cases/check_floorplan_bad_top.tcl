# ---------------------------------------------------------------
# check_floorplan_bad_top.tcl : placed top with seven planted faults
# ---------------------------------------------------------------

# Read by scripts/check_floorplan.tcl through LAYOUT_EDIT, after the placed
# top's DEF. Each fault must fail its own check.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Inner corner of the notch
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set x [[$points get $index] getX]
  set y [[$points get $index] getY]
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set inner_x $x
    set inner_y $y
  }
}

# One cell in the notch, one in the channel between tiles 1 and 2, and a
# Metal3 signal wire across the notch
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [llength $cells] < 2} {
    lappend cells $inst
  }
}
lassign $cells notch_cell channel_cell
set notch_x [expr {($inner_x + [$die xMax]) / 2}]
set notch_y [expr {($inner_y + [$die yMax]) / 2}]
$notch_cell setLocation $notch_x $notch_y

set tile [[$block findInst u_tile1] getBBox]
$channel_cell setLocation [expr {[$tile xMax] + 10 * $dbu}] [expr {([$tile yMin] + [$tile yMax]) / 2}]

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [odb::dbNet_create $block planted_notch_wire]]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [expr {$notch_x - 50 * $dbu}] $notch_y
$encoder addPoint [expr {$notch_x + 50 * $dbu}] $notch_y
$encoder end

# A pin of layer 3, which belongs on the flat notch edge, on the upright one
set pin [lindex [[$block findBTerm hit3_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set pin_y [expr {($inner_y + [$die yMax]) / 2}]
odb::dbBox_create $pin $layer [expr {$inner_x - $dbu}] $pin_y $inner_x [expr {$pin_y + $dbu / 5}]

# Table bank 1 not mirrored, on the same footprint
foreach inst [$block getInsts] {
  if {[string match {u_coefficient_table.g_macro?1?.*} [string map {\\ {}} [$inst getName]]]} {
    set footprint [$inst getBBox]
    set x [$footprint xMin]
    set y [$footprint yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}

# First flop of chain 7 clocked from clk, found through the input's buffers
set net [[$block findBTerm {scan_in[7]}] getNet]
set first ""
while {$first eq ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first [$iterm getInst]
    } else {
      set output [[$iterm getInst] findITerm X]
      if {$output eq "NULL"} {
        set output [[$iterm getInst] findITerm Y]
      }
      set next [$output getNet]
    }
  }
  set net $next
}
set clock_pin [$first findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]

# A supply strap on TopMetal2
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {100 * $dbu}] [expr {500 * $dbu}] \
  [expr {1500 * $dbu}] [expr {510 * $dbu}] STRIPE

# Tile 3 moved 12 um to the right, which widens its channel past 40 um
set tile [$block findInst u_tile3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 12 * $dbu}] $y
