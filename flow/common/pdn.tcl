# ---------------------------------------------------------------
# pdn.tcl : power grid
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/floorplan.odb

source $level_dir/pdn.tcl
global_connect
pdngen

# Every supply pin on its net, and each net one connected grid
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
