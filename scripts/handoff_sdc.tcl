# ---------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints with resolved port budgets
# ---------------------------------------------------------------

# One session a mode and corner (MODE, SDC_CORNER). The constraints are read
# on the final layout after its extraction, as sign-off reads them, and the
# timer writes them back. The port budgets then name the register whose
# clock arrival is the mean at that corner, and no longer need the helper
# that found it.
# Run it in openroad on the DEF, as sign-off reads the layout. On the layout
# tool's database, and on the netlist alone, the top's mean arrival came out
# 1.3 ps off sign-off's, and the budgets named another register.
source [file join [file dirname [info script]] .. flow common setup.tcl]
set corner $::env(SDC_CORNER)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners $corner
read_liberty -corner $corner $cell_libs($corner)
foreach lib $macro_libs($corner) {
  read_liberty -corner $corner $lib
}
read_def $build_dir/final.def
read_spef -corner $corner $::env(SPEF_FILE)

set ::clock_tree_built 1
read_constraints

write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
