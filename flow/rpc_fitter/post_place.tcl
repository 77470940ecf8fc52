# ---------------------------------------------------------------
# post_place.tcl : reset tree, SRAM clock lead and repair of the top
# ---------------------------------------------------------------

# ----------------------------------------------------------------
# Core reset tree
# ----------------------------------------------------------------
# The tree replaces the repair chains on the core reset before the repair
# below, which must leave it as built
source $level_dir/reset_tree.tcl
set tree_loads [dict create]
foreach net $tree_nets {
  dict set tree_loads [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}
set tree_masters [lmap inst $tree_insts {[$inst getMaster] getName}]

# ----------------------------------------------------------------
# SRAM clock lead and repair
# ----------------------------------------------------------------

# The clock tree stage taps each SRAM's clock sram_clock_advance ahead of
# the registers around it (post_tree.tcl). Until then the SRAM clock pins
# are given that lead as ideal latency, so that repair here sees the read
# paths and the SRAMs' hold of up to 0.93 ns at the slow corner as they
# will be, and pads no input that the early clock will cover.
set sram_lead_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in [list $store_master $table_master]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $sram_clock_pins} {
        lappend sram_lead_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set_clock_latency [expr {-$sram_clock_advance}] [get_pins $sram_lead_pins]

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement

# ----------------------------------------------------------------
# Reset tree after repair
# ----------------------------------------------------------------
dict for {name loads} $tree_loads {
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]] ne $loads} {
    error "reset tree: repair changed net $name"
  }
}
foreach name $reset_tree_cells master $tree_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "reset tree: repair changed cell $name"
  }
}

# Recovery and removal through the tree at both corners
set root_pin [get_pins [pin_name $root_driver]]
set out [open $reports/reset_tree.rpt a]
foreach corner {slow fast} {
  foreach {delay check} {max recovery min removal} {
    set path [lindex [find_timing_paths -path_group asynchronous -through $root_pin -path_delay $delay \
      -corner $corner -group_path_count 1] 0]
    puts $out [format "%-24s %7.3f ns at %s" "$check slack $corner" [expr {[$path slack] * 1e9}] \
      [get_full_name [$path endpoint]]]
  }
}
close $out
