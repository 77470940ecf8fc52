# ---------------------------------------------------------------
# check_floorplan_bad_layout.tcl : placed tile with three planted faults
# ---------------------------------------------------------------

# Read by scripts/check_floorplan.tcl through LAYOUT_EDIT, after the placed
# tile's DEF. Each fault must fail its own check.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# A result pin moved to the top edge
set pin  [lindex [[$block findBTerm res_valid] getBPins] 0]
set box  [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set depth [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $depth}] \
  [expr {[$die xMax] / 2 + $width}] [$die yMax]

# The scan link into the first flop of chain 2 cut, past the port's input
# buffer if there is one
set cut 0
set net [[$block findBTerm {scan_in[2]}] getNet]
while {!$cut && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      set cut 1
    } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set net $next
}
if {!$cut} {
  error "check_floorplan_bad_layout: no scan link of chain 2 to cut"
}

# A second shape of the scan enable pin on TopMetal1
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [$tech findLayer TopMetal1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
