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

# A level with its own trunk names the nets below it that want a tree, in
# passes from the leaves up, so that each pass balances the one below by
# its insertion delay
set tree_passes {{}}
if {[info exists clock_tree_passes]} {
  set tree_passes [lmap nets $clock_tree_passes {list -clk_nets $nets}]
}

# Without a skew bound the builder spends skew on timing, which moves the
# port registers away from the mean arrival of the port budgets. Leaves
# span up to clock_leaf_diameter so that they fill to the fanout limit.
#
# A later pass resizes the buffers of the trees below it, nearly all to the
# largest, which moved the top's register medians by under 10 ps but doubled
# its clock buffer area. Each buffer gets back the size of its own pass.
set tree_db [ord::get_db]
set tree_sizes [dict create]
set pass_buffers [lrepeat [llength $tree_passes] [list $clock_buffers $clock_root_buffer]]
if {[info exists clock_pass_buffers]} {
  if {[llength $clock_pass_buffers] != [llength $tree_passes]} {
    error "clock tree: [llength $clock_pass_buffers] buffer lists for [llength $tree_passes] passes"
  }
  set pass_buffers $clock_pass_buffers
}
foreach tree_nets $tree_passes buffers $pass_buffers {
  lassign $buffers buffer_list root_buffer
  clock_tree_synthesis -buf_list $buffer_list -root_buf $root_buffer \
    -sink_clustering_size $clock_fanout -sink_clustering_max_diameter $clock_leaf_diameter \
    -max_skew $clock_max_skew {*}$tree_nets
  dict for {name master} $tree_sizes {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$tree_db findMaster $master]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      dict set tree_sizes [$inst getName] [[$inst getMaster] getName]
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Changes of the level's own to the built tree, where it has one
if {[file exists $level_dir/post_tree.tcl]} {
  source $level_dir/post_tree.tcl
}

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
