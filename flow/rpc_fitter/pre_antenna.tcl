# ---------------------------------------------------------------
# pre_antenna.tcl : diodes at the tiles' pins
# ---------------------------------------------------------------

# The tile's abstract has no antenna areas, so the router's check cannot
# see a long top-level wire that charges a gate inside a tile, or a gate of
# the top that a tile drives through its upper metal only. A diode goes
# beside every tile input and beside every gate that a tile output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_cell]

proc add_diode {net box} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "tile_diode_[llength $diodes]"]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  lappend diodes $inst
}

global_route -start_incremental
set diodes {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $tile_master} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net [$iterm getBBox]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $tile} {
          add_diode $net [$load getBBox]
        }
      }
    }
  }
}
global_connect
detailed_placement
global_route -end_incremental
puts "tile diodes: [llength $diodes] beside the pins of the tiles and the gates that they drive"
