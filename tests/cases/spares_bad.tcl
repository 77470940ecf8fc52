# ---------------------------------------------------------------
# spares_bad.tcl : spare groups with two planted faults
# ---------------------------------------------------------------

# Read by scripts/check_spares.tcl through LAYOUT_EDIT, after the layout.
# Each fault must fail its own item.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]{3})_} [$inst getName] -> group]} {
    lappend groups $group
  }
}
set groups [lsort -unique $groups]
if {[llength $groups] < 2} {
  error "spares_bad: [llength $groups] spare groups, at least two needed"
}

# The flop of the second group removed. Its clock and reset nets may be
# dont_touch, which forbids the removal.
set flop [$block findInst spare_[lindex $groups 1]_dff]
if {$flop eq "NULL"} {
  error "spares_bad: spare_[lindex $groups 1] has no flop to remove"
}
$flop setDoNotTouch 0
foreach iterm [$flop getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $flop

# Every spare xnor gate moved to the lower left corner of the core. The
# placement holds spares in place, which forbids the move.
foreach group $groups {
  set gate [$block findInst spare_${group}_xnor]
  if {$gate ne "NULL"} {
    $gate setDoNotTouch 0
    $gate setPlacementStatus PLACED
    $gate setLocation [$core xMin] [$core yMin]
  }
}
