# ---------------------------------------------------------------
# cts.tcl : clock tree and repair at both corners
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design $build_dir/place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# A level's own trunk, where it has one
if {[file exists $level_dir/pre_tree.tcl]} {
  source $level_dir/pre_tree.tcl
}

# Without a skew bound the builder spends skew on timing, which moves the
# port registers away from the mean arrival of the port budgets. Leaves
# span up to clock_leaf_diameter so that they fill to the fanout limit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_fanout -sink_clustering_max_diameter $clock_leaf_diameter \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Changes of the level's own to the built tree, where it has one
if {[file exists $level_dir/post_tree.tcl]} {
  source $level_dir/post_tree.tcl
}

# ----------------------------------------------------------------
# Clock buffers without loads
# ----------------------------------------------------------------
# A level's own taps can take every load off a leaf of the built tree (an
# SRAM's clock pins moved to an early tap). Such buffers and their nets are
# removed, up the tree while a parent is left empty.
set clock_masters [concat $clock_buffers $clock_root_buffer]
set unloaded_buffers {}
while {1} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $clock_masters} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [llength [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      lappend found $inst
    }
  }
  if {![llength $found]} break
  foreach inst $found {
    lappend unloaded_buffers [$inst getName]
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "clock tree: removed [llength $unloaded_buffers] buffers without loads: $unloaded_buffers"

# ----------------------------------------------------------------
# Port budgets from the tree
# ----------------------------------------------------------------
# The constraints read again now place each budget at the register nearest
# the mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------
global_connect
check_supplies
check_placement -verbose
check_constraints

set reports $build_dir/reports
file mkdir $reports
report_cts -out_file $reports/cts_tree.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  > $reports/cts_hold.rpt
report_timing_summary $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
report_cell_usage > $reports/cts_cells.rpt
report_worst_paths $reports/cts_paths.rpt 20

save_stage cts
