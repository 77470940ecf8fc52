# ---------------------------------------------------------------
# rpc_fitter.sdc : constraints of the top level
# ---------------------------------------------------------------

# One file serves every mode. MODE is func or shift as the sign-off
# configuration sets it. The layout flow leaves it unset, which times the
# functional clocks with scan_en free.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------
# Shift runs both clock ports at 25 MHz from the tester
if {$mode eq "shift"} {
  set compute_period  40.0
  set compute_setup   1.2
  set control_period  40.0
  set control_setup   1.2
} else {
  set compute_period  7.30
  set compute_setup   0.219
  set control_period  25.0
  set control_setup   0.75
}
set hold_margin       0.05

create_clock -name clk     -period $compute_period [get_ports clk]
create_clock -name cfg_clk -period $control_period [get_ports cfg_clk]
set_clock_uncertainty -setup $compute_setup [get_clocks clk]
set_clock_uncertainty -setup $control_setup [get_clocks cfg_clk]
set_clock_uncertainty -hold  $hold_margin   [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------
# The clocks are asynchronous and every crossing goes through a
# synchronizer or the register port's handshake, so only the wire and logic
# delay of a crossing is bounded, to one compute period.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The same bound from the slow-control side
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, the synchronizers take any phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Likewise from the slow-control side
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------
if {$mode eq "shift"} {
  # The tester holds both resets inactive while it shifts, since test_mode
  # takes them straight to every flop
  set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]
} else {
  # rst_n and cfg_rst_n assert asynchronously and leave through reset
  # synchronizers, so their wire to the synchronizers is bounded to one
  # compute period instead of timed against a clock.
  set_max_delay 7.30 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
  # Their assertion has no hold relation to either clock
  set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
}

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trk_data* trk_valid reg_ack reg_rdata* reg_err scan_out*}]

# ----------------------------------------------------------------
# Interface budgets
# ----------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set control [at_mean_arrival cfg_clk]

# Hit streams from the TDC block that abuts the notch
set_input_delay  {*}$compute -max 2.55 [get_ports {hit*_data* hit*_end hit*_valid}]
set_input_delay  {*}$compute -min 0.0  [get_ports {hit*_data* hit*_end hit*_valid}]
set_output_delay {*}$compute -max 2.55 [get_ports hit*_ready]
set_output_delay {*}$compute -min 0.0  [get_ports hit*_ready]

# Track stream to the sector-logic serializer
set_input_delay  {*}$compute -max 3.65 [get_ports trk_ready]
set_input_delay  {*}$compute -min 0.0  [get_ports trk_ready]
set_output_delay {*}$compute -max 3.65 [get_ports {trk_data* trk_valid}]
set_output_delay {*}$compute -min 0.0  [get_ports {trk_data* trk_valid}]

# Register port on the slow-control clock
set_input_delay  {*}$control -max 11.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$control -min 0.0  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$control -max 11.0 [get_ports {reg_ack reg_rdata* reg_err}]
set_output_delay {*}$control -min 0.0  [get_ports {reg_ack reg_rdata* reg_err}]

# Scan ports take the tester's budget in shift mode. Chain 7 is the
# slow-control domain's, so its ports count from cfg_clk.
if {$mode eq "shift"} {
  set test_budget 10.0
} else {
  set test_budget 3.65
}
set compute_chains {}
for {set bit 0} {$bit < 24} {incr bit} {
  if {$bit != 7} {
    lappend compute_chains $bit
  }
}
set compute_inputs [get_ports [concat test_mode [lmap bit $compute_chains { string cat scan_in\[ $bit \] }]]]
set compute_scan   [get_ports [lmap bit $compute_chains { string cat scan_out\[ $bit \] }]]

set_input_delay  {*}$compute -max $test_budget $compute_inputs
set_input_delay  {*}$compute -min 0.0          $compute_inputs
set_output_delay {*}$compute -max $test_budget $compute_scan
set_output_delay {*}$compute -min 0.0          $compute_scan
set_input_delay  {*}$control -max $test_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$control -min 0.0          [get_ports {scan_in[7]}]
set_output_delay {*}$control -max $test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$control -min 0.0          [get_ports {scan_out[7]}]

# The layout flow frees scan_en only for the hold of the shift paths, so its
# own tree counts from the clock edge there
if {$mode eq "flow"} {
  set enable_budget 0.0
} else {
  set enable_budget $test_budget
}
set_input_delay  {*}$compute -max $enable_budget [get_ports scan_en]
set_input_delay  {*}$compute -min 0.0            [get_ports scan_en]
