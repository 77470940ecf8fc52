# ---------------------------------------------------------------
# floorplan.tcl : outline, tracks, pins and scan flops
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/synth.v
check_constraints

# Outline and macros of the level, from the synthesized cells
source $level_dir/floorplan.tcl

# Synthesis buffers go, since placement and repair buffer by distance
remove_buffers

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

source $level_dir/pins.tcl
check_macros

# Flops become scan twins before any placement sees their size
source $flow_dir/scan_swap.tcl

report_design_area
save_stage floorplan
