# ---------------------------------------------------------------
# pins.tcl : pin sides of the fit partition
# ---------------------------------------------------------------

# Requests and refits face the coefficient table above the tile, results,
# clock, reset, stall and test pins face the bottom strip.
set top_pins    {}
set bottom_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match fit_* $name] || [string match refit_* $name] || [string match setting_* $name]} {
    lappend top_pins $name
  } else {
    lappend bottom_pins $name
  }
}

set_io_pin_constraint -pin_names $top_pins    -region top:*
set_io_pin_constraint -pin_names $bottom_pins -region bottom:*
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 10
