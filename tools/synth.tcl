# ---------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ---------------------------------------------------------------

source flow/common/kit.tcl

set design   $::env(DESIGN)
set out      $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------
# Standard cells first, since the first library sets the units
read_liberty $cell_libs(slow)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}

# Technology before cells, else a wire load model stands in for the wires
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}

# Scan flops come only from the scan swap in the layout
set_dont_use [concat $dont_use sg13g2_sdf*]

# ----------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------
# Registers keep their names, polarity and copies, so that the register
# checks of sign-off and the equivalence proof pair them with the RTL, and
# the stall copies stay apart.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(RESET_INPUTS)

# Hardened blocks stay instances
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $design {*}$boxes {*}$::env(RTL_FILES)

# ----------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages

report_results                > $out/reports/synth_results.rpt
report_cell_usage -flat       > $out/reports/synth_cells.rpt
report_design_area            > $out/reports/synth_area.rpt
report_checks -path_count 20  > $out/reports/synth_paths.rpt

write_netlist $out/synth.v
