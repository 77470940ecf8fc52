# ---------------------------------------------------------------
# views.tcl : abstract and timing view of a level at one corner
# ---------------------------------------------------------------

# One session a corner: with several corners loaded, the fast view would get
# the slow clock-to-output and hide hold misses at the top. The constraints
# leave out the drivers here (TIMING_VIEW), whose delay would enter every arc.
source [file join [file dirname [info script]] setup.tcl]
set stage  $::env(STAGE)
set corner $::env(VIEW_CORNER)
set ::env(TIMING_VIEW) 1
load_stage $stage [list $corner]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -corner $corner -library_name ${design}_$corner $build_dir/${design}_$corner.lib
