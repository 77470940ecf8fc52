# ---------------------------------------------------------------
# flat_timing_bad.tcl : a planted long stall path and a tighter hold
# ---------------------------------------------------------------

# Read by scripts/flat_timing.tcl through FLAT_TIMING_EDIT, after the
# constraints. The stall copy of tile 2 gets 6 ns more clock-to-output,
# which its setup must fail, and the hold uncertainty of clk grows to
# 0.9 ns, which the bus stages into the tiles must fail.
foreach pin [get_pins -of_objects [get_cells {u_stall.stall_tile*}] -filter "direction == output"] {
  if {[string match {*stall_tile?2?*} [get_full_name $pin]]} {
    set flop [get_property $pin instance]
    set_assigned_delay -cell -corner $corner -from [get_pins [get_full_name $flop]/CLK] -to $pin 6.0
  }
}
set_clock_uncertainty -hold 0.9 [get_clocks clk]
