# ---------------------------------------------------------------
# fill_timing_bad.tcl : clock uncertainties past the level's slack
# ---------------------------------------------------------------

# Read by scripts/fill_timing.tcl through FILL_TIMING_EDIT, after the
# constraints. A setup uncertainty of half the compute period must fail
# setup, and a hold uncertainty of 1 ns must fail hold.
set_clock_uncertainty -setup 3.65 [get_clocks clk]
set_clock_uncertainty -hold  1.0  [get_clocks clk]
