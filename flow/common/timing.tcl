# ---------------------------------------------------------------
# timing.tcl : timing of a saved stage in one sign-off mode
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
set mode  $::env(MODE)
load_stage $stage

set reports $build_dir/reports
report_timing_summary $reports/${stage}_timing_$mode.rpt
report_worst_paths $reports/${stage}_paths_$mode.rpt 10
