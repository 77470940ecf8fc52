# ---------------------------------------------------------------
# handoff_sdc_bad.tcl : deliberate test fault, a moved port budget
# ---------------------------------------------------------------
# Sets the stall's input budget to 1.1 ns from the clock edge in place of
# 0.8 ns from the mean arrival, which the comparison must refuse.
set_input_delay 1.1 -clock [get_clocks clk] -max [get_ports stall]
