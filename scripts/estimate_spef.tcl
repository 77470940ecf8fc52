# ---------------------------------------------------------------
# estimate_spef.tcl : estimated wires of a placed level as SPEF
# ---------------------------------------------------------------

# For flat timing where a level has no extracted parasitics yet. The
# estimate follows the placement and the kit's layer values, as the
# layout flow's own timing does.
source flow/common/setup.tcl
set stage $::env(STAGE)
load_design $build_dir/$stage.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
