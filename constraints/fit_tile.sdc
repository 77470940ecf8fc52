# ---------------------------------------------------------------
# fit_tile.sdc : constraints of the fit partition
# ---------------------------------------------------------------

# One file serves every mode. MODE is func or shift as the sign-off
# configuration sets it. The layout flow leaves it unset, which times the
# functional clock with scan_en free.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}

# ----------------------------------------------------------------
# Clock
# ----------------------------------------------------------------
if {$mode eq "shift"} {
  set period        40.0
  set setup_margin  1.2
} else {
  set period        7.30
  set setup_margin  0.219
}
set hold_margin     0.05

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------
# test_mode is static: functional and layout timing hold it at 0, shift
# mode at 1
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode holds scan_en at 1 and functional mode at 0. The layout flow
# leaves it free, so that shift paths get their hold repair.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}


# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------
# Timing views of the tile leave the drivers out, since a driver's delay
# would enter every arc and the top's own cells drive these pins
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------
# Interface budgets
# ----------------------------------------------------------------
# Every input but stall leaves a distribution register of the top placed
# beside the tile, and every output goes to a capture register of the top.
# The budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set bus_inputs     [get_ports fit_*]
set setting_inputs [get_ports setting_*]
set reset_input    [get_ports rst_n]
set test_inputs    [get_ports {test_mode scan_in*}]
set result_outputs [get_ports {res_* refit_*}]
set test_outputs   [get_ports scan_out*]

# Request bus: clock-to-output of the table strip's register and up to
# 2 mm of wire along the strip. The tile registers each input at its pin.
set_input_delay {*}$outside -max 3.0 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs

# Settings: the register file's own registers in the left leg, up to 4 mm
# from the farthest tile
set_input_delay {*}$outside -max 4.0 $setting_inputs
set_input_delay {*}$outside -min 0.0 $setting_inputs

# Reset copy beside the pin
set_input_delay {*}$outside -max 1.0 $reset_input
set_input_delay {*}$outside -min 0.0 $reset_input

# Stall copy beside the pin: clock-to-output and wire, straight into the
# clock gate enables
set_input_delay {*}$outside -max 0.8 [get_ports stall]
set_input_delay {*}$outside -min 0.0 [get_ports stall]

# Results: the wire to the capture register and its setup
set_output_delay {*}$outside -max 2.5 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Scan ports take the top's scan budget in shift mode
if {$mode eq "shift"} {
  set test_budget 10.0
} else {
  set test_budget 1.0
}
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0.0          $test_outputs

# The layout flow frees scan_en only for the hold of the shift paths, so its
# own tree counts from the clock edge there
if {$mode eq "flow"} {
  set enable_budget 0.0
} else {
  set enable_budget $test_budget
}
set_input_delay  {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0            [get_ports scan_en]
