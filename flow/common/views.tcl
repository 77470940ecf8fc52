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

# The abstract writer covers the bounding box on every occupied layer. An
# outline other than a rectangle gets its obstructions cut to the die polygon,
# so that the notch stays free for the block beside it, and TopMetal2 is left
# to the chip grid, which no level draws on.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    foreach value $point {
      lappend outline [expr {double($value) / $dbu}]
    }
  }
  if {[llength [lsort -unique [lmap {x y} $outline { list $x $y }]]] > 4} {
    exec python3 $flow_dir/outline_lef.py $build_dir/$design.lef $outline TopMetal2 >@ stdout
  }
}
write_timing_model -corner $corner -library_name ${design}_$corner $build_dir/${design}_$corner.lib
