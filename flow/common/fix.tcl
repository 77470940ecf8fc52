# ---------------------------------------------------------------
# fix.tcl : last repairs on the routed, repaired level
# ---------------------------------------------------------------

# Scripted repairs on the routed database, each from a rule, so that a
# rebuild gives the same edits:
#   clock leaves  a clock pin whose slew at the typical corner exceeds
#                 fix_clock_slew gets a repeater beside it on its leaf net
#   delay cells   a hold delay cell on a failing setup path becomes a
#                 buffer where every corner's hold slack through it stays
#                 at least fix_hold_keep
#   slow nets     a buffer whose edge at a far load is slower than
#                 fix_net_slew shares its net with a copy of itself
#   buffer runs   a run of more than fix_run_length buffers on a failing
#                 path keeps every other one
#   heavy loads   a cell on a failing path whose edge is slower than
#                 fix_heavy_slew takes a larger size
#   detours       on a path under fix_setup_target, a repeater run far
#                 longer than the straight line loses its last load to a
#                 repeater of its own
#   margin        on such a path, a repeater whose edge is slower than
#                 fix_margin_slew takes a larger size
#   loads         a cell whose net carries more than fix_cap_share of its
#                 pin's max_capacitance takes a larger size
#   diodes        a diode at each pin that antenna_fixes.txt lists
# Only the new and resized cells move, and only their nets are routed again.
source [file join [file dirname [info script]] setup.tcl]

# Defaults that a level's settings may replace: the typical corner's clock
# pin slew that sends a pin to a leaf of its own, the reach of that leaf,
# the hold slack that a shortened delay cell keeps at every corner, and the
# cells that may stand in for a delay cell, shortest first
foreach {name value} {
  fix_clock_slew     0.130
  fix_clock_reach    40.0
  fix_hold_keep      0.10
  hold_delay_pattern sg13g2_dlygate*
  fix_delay_swaps    {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  test_ports         {scan_en test_mode}
  fix_net_slew       2.0
  fix_net_reach      500.0
  fix_run_length     8
  fix_heavy_slew     0.60
  fix_keep_buffers   {input* output* reset_tree* clkbuf* sram_clock_tap* tile_clock_delay*}
} {
  if {![info exists $name]} {
    set $name $value
  }
}

set ::clock_tree_built 1
load_design $build_dir/eco.odb {slow typ fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set log [open $reports/fix_edits.rpt w]
proc note {text} {
  global log
  puts "fix: $text"
  puts $log $text
}

# The edits are judged on the routed wires
extract_corners $build_dir/fix_before {slow typ fast}
foreach corner {slow typ fast} {
  file delete $build_dir/fix_before_$corner.spef
}

# Routed length of each signal net, to find the neighbours that the router
# leads round a detour
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set lengths [$net getName] [[$net getWire] getLength]
  }
  return $lengths
}

# Each net's pins and their places, to find the nets that the edits touch
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      lappend ends [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient] [[[$iterm getInst] getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}
set before [net_pins]
set lengths_before [wire_lengths]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
global_route -start_incremental

# ----------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------
# A leaf whose wire reaches past a macro to one of its sinks loads its
# buffer with the detour, so that all its sinks see a slow edge. The sink
# with the slowest edge, and the sinks within fix_clock_reach of it, move
# to a repeater of the leaf buffer's size on the leaf net, placed beside
# them. Those sinks are clocked one buffer later; the parent net and the
# other branches keep their load. A copy on the parent net instead, or a
# larger leaf where the parent was full, slowed every sibling branch: on one
# rebuild's top such edits took setup from +0.196 to -0.269 ns and hold at
# the slow corner to -0.066 ns in the flow's timing.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc iterm_of {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}
set dbu [$block getDbUnitsPerMicron]
# The greatest rising or falling slew at a pin at one corner
proc corner_slew {pin corner} {
  utl::redirectStringBegin
  report_slews -scenes $corner -digits 5 $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\^ *([-0-9.]+):([-0-9.]+) +v *([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "fix: no slew at [get_full_name $pin]: $text"
  }
  return [expr {max($rise_max, $fall_max)}]
}
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [corner_slew $pin typ]
  if {$slew > $fix_clock_slew} {
    lappend slow_pins [list $slew $pin]
  }
}
set index 0
set done_nets {}
foreach entry [lsort -real -decreasing -index 0 $slow_pins] {
  lassign $entry slew pin
  set sink [iterm_of $pin]
  set net [$sink getNet]
  if {[$net getName] in $done_nets} {
    continue
  }
  lappend done_nets [$net getName] "clknet_fix_$index"
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ni [lmap c $clock_buffers {[ord::get_db] findMaster $c}]} {
    error "fix: clock pin [get_full_name $pin] ($slew ns) is not on a leaf buffer"
  }
  set leaf [$driver getInst]
  lassign [pin_xy $sink] sx sy
  set moved {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    lassign [pin_xy $it] x y
    if {abs($x - $sx) + abs($y - $sy) <= $fix_clock_reach * $dbu} {
      lappend moved $it
    }
  }
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set repeater [odb::dbInst_create $block [$leaf getMaster] "clkbuf_fix_$index"]
  [$repeater findITerm A] connect $net
  set repeater_net [odb::dbNet_create $block "clknet_fix_$index"]
  $repeater_net setSigType CLOCK
  [$repeater findITerm X] connect $repeater_net
  foreach it $moved {
    $it disconnect
    $it connect $repeater_net
  }
  $repeater setLocation $sx $sy
  $repeater setPlacementStatus PLACED
  note [format "clock leaf: clkbuf_fix_%d (%s) beside %s, after %s, takes %d of its %d sinks; slew %.1f ps at typical" \
    $index [[$leaf getMaster] getName] [get_full_name $pin] [$leaf getName] [llength $moved] $sinks \
    [expr {$slew * 1000}]]
  incr index
}

# ----------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------
# Sign-off bounds the spread of the clock arrival at the registers next to
# the data ports. With the taps' drivers sized, the first layout kept one
# register (u_output_merger.track_sent) 0.523 ns after the port registers'
# mean against 0.5 ns. A port register later than the mean of its clock's
# port registers by more than fix_port_spread takes its clock from the net
# above its leaf buffer, where that net has room and the register keeps
# fix_setup_target of setup slack at the slow corner after the gain. Its
# hold slack at the fast corner must exceed the gain at the slow corner,
# which is about twice the fast corner's.
foreach {name value} {
  fix_port_spread  0.35
  fix_setup_target 0.15
} {
  if {![info exists $name]} {
    set $name $value
  }
}
proc arrival_of {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_max_rise]
}
proc port_register_pins {} {
  global test_ports
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in $::env(RESET_INPUTS) || [string match scan* $name] || $name in $test_ports} continue
    lappend inputs $port
  }
  set outputs [lmap port [all_outputs] {
    if {[string match scan* [get_full_name $port]]} continue
    set port
  }]
  set cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set by_clock [dict create]
  foreach name [dict keys $cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
      foreach clock [get_property $pin clocks] {
        dict lappend by_clock [get_name $clock] [$inst findITerm [get_property $pin lib_pin_name]]
      }
    }
  }
  return $by_clock
}
proc slack_of {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args] {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  return $worst
}
dict for {clock sinks} [port_register_pins] {
  set arrivals [lmap sink $sinks {arrival_of $sink}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  note [format "port clock: %d port registers on %s, mean %.3f ns, from %.3f to %.3f ns" [llength $sinks] $clock \
    $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach sink $sinks arrival $arrivals {
    if {$arrival - $mean <= $fix_port_spread} continue
    set inst [$sink getInst]
    set leaf [[[$sink getNet] getFirstOutput] getInst]
    set above [[$leaf findITerm A] getNet]
    set gain [expr {$arrival - [arrival_of [$leaf findITerm A]]}]
    set data [lmap pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin is_clock]} continue
      set pin
    }]
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
    set setup [slack_of -to $data -path_delay max -corner slow]
    set hold [slack_of -through $outputs -path_delay min -corner fast]
    if {[[$leaf getMaster] getName] ni $clock_buffers || [llength [$above getITerms]] > $clock_fanout
        || $setup - $gain < $fix_setup_target || $hold < $gain} {
      note [format "port clock: %s %.3f ns after the mean stays: gain %.3f ns, setup %.3f ns, hold %.3f ns" \
        [$inst getName] [expr {$arrival - $mean}] $gain $setup $hold]
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $sink disconnect
    $sink connect $above
    $inst setDoNotTouch $kept
    note [format "port clock: %s %.3f ns after the mean takes %s from above %s, %.3f ns earlier; setup %.3f ns, hold %.3f ns" \
      [$inst getName] [expr {$arrival - $mean}] [$above getName] [$leaf getName] $gain $setup $hold]
  }
}

# ----------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------
# Hold repair may leave a delay cell on a path that fails setup while the
# hold paths through it keep slack to spare. Such a cell becomes a buffer
# where every corner's hold slack through it stays at least fix_hold_keep;
# otherwise the next shorter delay cell is tried, and the cell stays as it
# was if none serves. Paths that start at the test ports are left out:
# the flow times them free, while sign-off holds them in the functional
# mode and gives them a budget of their own in shift.
proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    foreach corner {slow typ fast} {
      foreach path [find_timing_paths -through $pin -path_delay min -corner $corner] {
        set worst [expr {min($worst, [$path slack])}]
      }
    }
  }
  return [expr {$worst * 1e9}]
}
proc setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    foreach path [find_timing_paths -through $pin -path_delay max -corner slow] {
      set worst [expr {min($worst, [$path slack])}]
    }
  }
  return [expr {$worst * 1e9}]
}
set swapped {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -slack_max 0 -sort_by_slack] {
  if {[[$path_end startpoint] is_top_level_port] && [get_full_name [$path_end startpoint]] in $test_ports} {
    continue
  }
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master [[$inst getMaster] getName]
    if {![string match $hold_delay_pattern $master] || [$inst getName] in $swapped} {
      continue
    }
    set setup [setup_slack $inst]
    if {$setup >= 0} {
      continue
    }
    set hold [hold_slack $inst]
    set taken ""
    foreach candidate $fix_delay_swaps {
      if {$candidate eq $master} {
        break
      }
      replace_cell [$inst getName] $candidate
      set new_hold [hold_slack $inst]
      if {$new_hold >= $fix_hold_keep} {
        set taken $candidate
        break
      }
    }
    if {$taken eq ""} {
      replace_cell [$inst getName] $master
      note [format "delay cell: %s (%s) kept, setup %.3f ns, hold %.3f ns" [$inst getName] $master $setup $hold]
    } else {
      lappend swapped [$inst getName]
      note [format "delay cell: %s %s -> %s, setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" [$inst getName] \
        $master $taken $setup [setup_slack $inst] $hold $new_hold]
    }
  }
}

# ----------------------------------------------------------------
# Slow nets
# ----------------------------------------------------------------
# A buffer whose net spreads its loads so far that an edge at a load is
# slower than fix_net_slew at the slow corner, near the library's limit of
# 2.5 ns, shares the net with a copy of itself: the loads farther from it
# than the median move to the copy, placed at their centroid and fed from
# the buffer's own input net. A reset tree's upper level once drove eight
# buffers across 2 mm at 3.7 ns.
set split_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [lmap it [$net getITerms] { if {[$it isInputSignal]} { set it } else continue }]
  if {[llength $loads] < 2} {
    continue
  }
  lassign [pin_xy $output] dx dy
  set reach 0
  foreach it $loads {
    lassign [pin_xy $it] x y
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
  }
  if {$reach < $fix_net_reach * $dbu} {
    continue
  }
  set worst 0.0
  foreach it $loads {
    set pin [get_pins [string map {\\ {}} "[[$it getInst] getName]/[[$it getMTerm] getName]"]]
    set worst [expr {max($worst, [corner_slew $pin slow])}]
  }
  if {$worst <= $fix_net_slew} {
    continue
  }
  lassign [pin_xy $output] dx dy
  set distances [lsort -real [lmap it $loads { lassign [pin_xy $it] x y; expr {abs($x - $dx) + abs($y - $dy)} }]]
  set median [lindex $distances [expr {[llength $distances] / 2}]]
  set far [lmap it $loads { lassign [pin_xy $it] x y; if {abs($x - $dx) + abs($y - $dy) < $median} continue; set it }]
  set sx 0
  set sy 0
  foreach it $far {
    lassign [pin_xy $it] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  # The reset trees are kept from repair; the split keeps the copy and its
  # net in the same state
  set name "split_[llength $split_nets]"
  set input_net [[$inst findITerm A] getNet]
  set kept [list [$input_net isDoNotTouch] [$net isDoNotTouch] [$inst isDoNotTouch]]
  $input_net setDoNotTouch 0
  $net setDoNotTouch 0
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  [$copy findITerm A] connect $input_net
  set copy_net [odb::dbNet_create $block "${name}_net"]
  $copy_net setSigType [$net getSigType]
  [$copy findITerm X] connect $copy_net
  foreach it $far {
    set load [$it getInst]
    set load_kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $it disconnect
    $it connect $copy_net
    $load setDoNotTouch $load_kept
  }
  $input_net setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
  $copy_net setDoNotTouch [lindex $kept 1]
  $copy setDoNotTouch [lindex $kept 2]
  $copy setLocation [expr {round($sx / [llength $far])}] [expr {round($sy / [llength $far])}]
  $copy setPlacementStatus PLACED
  lappend split_nets [$net getName]
  note [format "slow net: %s of %s, %.3f ns at a load, %d of its %d loads to %s" [$net getName] [$inst getName] \
    $worst [llength $far] [llength $loads] $name]
}

# ----------------------------------------------------------------
# Buffer runs and heavy loads
# ----------------------------------------------------------------
# Repair can leave long runs of small buffers on a path, each driving the
# next (one port reset path had 60 of them, 7.2 ns, and missed recovery),
# and single-drive cells on heavy loads behind a port. On each path that
# still fails setup or recovery at the slow corner, a run of more than
# fix_run_length buffers in a row keeps every other one, and a cell whose
# output edge is slower than fix_heavy_slew takes a larger size of its kind.
# Port buffers and the reset trees stay as they are.
proc larger_master {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return ""
  }
  foreach step {2 4 8} {
    set name "$stem[expr {$size * $step}]"
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      return $name
    }
  }
  return ""
}
proc is_run_buffer {inst} {
  global fix_keep_buffers
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  foreach pattern $fix_keep_buffers {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}
set thinned {}
set upsized {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -slack_max 0 -sort_by_slack] {
  if {[[$path_end startpoint] is_top_level_port] && [get_full_name [$path_end startpoint]] in $test_ports} {
    continue
  }
  set run {}
  set runs {}
  foreach pin [concat [[$path_end path] pins] {{}}] {
    set inst "NULL"
    if {$pin ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set inst [$block findInst [get_full_name [$pin instance]]]
    } elseif {$pin ne ""} {
      continue
    }
    if {$inst ne "NULL" && [is_run_buffer $inst] && [$inst getName] ni $thinned} {
      lappend run [$inst getName]
    } else {
      if {[llength $run] > $fix_run_length} {
        lappend runs $run
      }
      set run {}
    }
    if {$inst eq "NULL" || [$inst getName] in $upsized} {
      continue
    }
    set slew [corner_slew $pin slow]
    set master [[$inst getMaster] getName]
    set larger [larger_master $master]
    set out_net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$slew > $fix_heavy_slew && $larger ne "" && ![string match reset_tree* [$inst getName]]
        && $out_net ne "NULL" && [$out_net getSigType] ne "CLOCK"} {
      replace_cell [$inst getName] $larger
      lappend upsized [$inst getName]
      note [format "heavy load: %s %s -> %s, edge %.3f ns at slow, on a path to %s at %.3f ns" [$inst getName] \
        $master $larger $slew [get_full_name [$path_end endpoint]] [expr {[$path_end slack] * 1e9}]]
    }
  }
  foreach run $runs {
    set dropped {}
    foreach name $run index [lsearch -all $run *] {
      if {$index % 2 == 1 && $name ni $upsized} {
        lappend dropped $name
      }
    }
    lappend thinned {*}$dropped
    note [format "buffer run: %d of %d buffers in a row removed, from %s, on a path to %s at %.3f ns" \
      [llength $dropped] [llength $run] [lindex $run 0] [get_full_name [$path_end endpoint]] \
      [expr {[$path_end slack] * 1e9}]]
  }
}
if {[llength $thinned]} {
  set standing [lmap inst $standing {
    if {[$inst getName] in $thinned} continue
    set inst
  }]
  remove_buffers {*}$thinned
}
# ----------------------------------------------------------------
# Loads near the limit
# ----------------------------------------------------------------
# The routed repair can leave a small driver on a net that its final wire
# made heavy (a buf_1 at 0.33 pF against Liberty's 0.30 pF). A cell whose
# net, on this stage's extraction at the slow corner, carries more than
# fix_cap_share of its output pin's max_capacitance takes a larger size of
# its kind, since sign-off's extraction differs by a few percent. Cells
# that repair must not touch stay as they are.
if {![info exists fix_cap_share]} {
  set fix_cap_share 0.85
}
proc output_cap_limits {lib_file} {
  set limits [dict create]
  set in [open $lib_file]
  set default 0.0
  set cell ""
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      continue
    } elseif {$pin ne "" && [regexp {direction\s*:\s*"?output} $line]} {
      if {![dict exists $limits $cell $pin]} {
        dict set limits $cell $pin $default
      }
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell $pin $value
    }
  }
  close $in
  if {![dict size $limits]} {
    error "fix: no output pin limits in $lib_file"
  }
  return $limits
}
set cap_limits [output_cap_limits $cell_libs(slow)]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$driver getMTerm] getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $cap_limits $master $pin] || [$inst getName] in $upsized} {
    continue
  }
  set limit [dict get $cap_limits $master $pin]
  set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
  if {$sta_net eq ""} {
    error "fix: the timer has no net [$net getName]"
  }
  set load [get_property $sta_net capacitance]
  if {$load <= $fix_cap_share * $limit} {
    continue
  }
  set larger [larger_master $master]
  if {$larger eq "" || [$inst isDoNotTouch]} {
    note [format "near limit: %s %s drives %.3f pF of %.3f, left as it is" [$inst getName] $master $load $limit]
    continue
  }
  replace_cell [$inst getName] $larger
  lappend upsized [$inst getName]
  note [format "near limit: %s %s -> %s, %.3f pF on %s, limit %.3f" [$inst getName] $master $larger \
    $load [$net getName] $limit]
}

set standing [lmap inst $standing {
  if {[$inst getName] in $upsized} continue
  set inst
}]

# ----------------------------------------------------------------
# Detours and margin
# ----------------------------------------------------------------
# The rules above mend paths that fail. The two below act on every path
# whose slack at the slow corner, with the fill's load, stays under
# fix_setup_target, the specification's setup margin at sign-off.
#
# A detour: a run of buffers and inverters between two cells of a path that
# wanders far from the straight line, because its tree was built for the
# other loads of its driver. Release 1.2's stall register drove its clock
# gate 600 um away through 20 repeaters that ran 3 mm across the bottom leg
# and back (4.3 ns). Where a run's wire exceeds fix_detour_ratio times the
# straight distance and that distance by fix_detour_excess, its last load
# leaves the run for a repeater of its own on the driver's net, with one more
# for each fix_detour_reach of distance, along the straight line, and an
# inverter first where the run inverts. The driver's other loads keep the run,
# and the repeaters that drove only that load are removed.
#
# Margin: on the same paths, a buffer or inverter whose output edge is
# slower than fix_margin_slew takes a larger size of its kind. At 0.30 ns the
# rule left the path from trk_ready to the tile 0 stall copy at +0.113 ns in
# sign-off, through repeaters with 0.28 and 0.29 ns edges on 1.3 mm of wire.
foreach {name value} {
  fix_setup_target   0.15
  fix_detour_ratio   2.0
  fix_detour_excess  400.0
  fix_detour_reach   800.0
  fix_detour_buffer  sg13g2_buf_8
  fix_detour_inverter sg13g2_inv_8
  fix_margin_slew    0.25
} {
  if {![info exists $name]} {
    set $name $value
  }
}
proc is_repeater {inst} {
  global fix_keep_buffers
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    return 0
  }
  foreach pattern $fix_keep_buffers {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} {
      return 0
    }
  }
  return [expr {![$inst isDoNotTouch]}]
}
proc manhattan {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc margin_paths {} {
  global fix_setup_target test_ports
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
                      -slack_max $fix_setup_target -sort_by_slack] {
    if {[[$path_end startpoint] is_top_level_port] && [get_full_name [$path_end startpoint]] in $test_ports} {
      continue
    }
    lappend ends $path_end
  }
  return $ends
}

set bypassed {}
set bypass_index 0
foreach path_end [margin_paths] {
  # The path's cells as driver and load pins from its start: an output pin,
  # then the input pin that it drives (the timer lists them from the end)
  set hops {}
  set from ""
  set pins [[$path_end path] pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name [$path_end endpoint]]} {
    set pins [lreverse $pins]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      set from ""
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set from $pin
    } elseif {$from ne ""} {
      lappend hops [list $from $pin]
      set from ""
    }
  }
  # Runs of repeaters: from the output of a cell other than a repeater to
  # the input of the next such cell
  set run {}
  foreach hop $hops {
    lassign $hop out in
    set out_inst [$block findInst [get_full_name [$out instance]]]
    set in_inst  [$block findInst [get_full_name [$in instance]]]
    if {![llength $run]} {
      if {[is_repeater $out_inst]} {
        continue
      }
      if {[is_repeater $in_inst]} {
        set run [list $hop]
      }
      continue
    }
    lappend run $hop
    if {[is_repeater $in_inst]} {
      continue
    }
    # The run ends at a load that is no repeater
    set driver [iterm_of [lindex $run 0 0]]
    set load   [iterm_of $in]
    set length 0
    set inverting 0
    foreach step $run {
      set length [expr {$length + [manhattan [pin_xy [iterm_of [lindex $step 0]]] [pin_xy [iterm_of [lindex $step 1]]]]}]
    }
    foreach step [lrange $run 1 end] {
      set inst [$block findInst [get_full_name [[lindex $step 0] instance]]]
      if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set inverting [expr {!$inverting}]
      }
    }
    set straight [manhattan [pin_xy $driver] [pin_xy $load]]
    set key "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {$length > $fix_detour_ratio * $straight && $length - $straight > $fix_detour_excess * $dbu
        && $key ni $bypassed} {
      lappend bypassed $key
      set count [expr {max(1, int(ceil(double($straight) / ($fix_detour_reach * $dbu))))}]
      lassign [pin_xy $driver] dx dy
      lassign [pin_xy $load] lx ly
      set net [$driver getNet]
      set names {}
      for {set k 0} {$k < $count} {incr k} {
        set name "detour_${bypass_index}_$k"
        set master [expr {$k == 0 && $inverting ? $fix_detour_inverter : $fix_detour_buffer}]
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        [$repeater findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $net
        $repeater setLocation [expr {round($dx + ($lx - $dx) * double($k) / $count)}] \
                              [expr {round($dy + ($ly - $dy) * double($k) / $count)}]
        $repeater setPlacementStatus PLACED
        lappend names "$name ($master)"
      }
      set load_inst [$load getInst]
      set load_kept [$load_inst isDoNotTouch]
      set old_net [$load getNet]
      $load_inst setDoNotTouch 0
      $load disconnect
      $load connect $net
      $load_inst setDoNotTouch $load_kept
      # Repeaters of the run that drove only this load now drive nothing
      set dead {}
      while {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        set loads [lmap it [$old_net getITerms] { if {[$it isInputSignal]} { set it } else continue }]
        set source [$old_net getFirstOutput]
        if {[llength $loads] || $source eq "NULL" || ![is_repeater [$source getInst]]} {
          break
        }
        set inst [$source getInst]
        set old_net [[$inst findITerm A] getNet]
        lappend dead [$inst getName]
        set standing [lmap kept $standing { if {$kept eq $inst} continue; set kept }]
        set out_net [$source getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
      }
      note [format "detour: %s leaves a run of %d repeaters from %s, %.0f um of wire for %.0f um straight, to %s; path to %s at %.3f ns; %d repeaters left without loads removed%s" \
        $key [expr {[llength $run] - 1}] [get_full_name [lindex $run 0 0]] [expr {double($length) / $dbu}] \
        [expr {double($straight) / $dbu}] [join $names ", "] [get_full_name [$path_end endpoint]] \
        [expr {[$path_end slack] * 1e9}] [llength $dead] [expr {[llength $dead] ? " ([join $dead {, }])" : ""}]]
      incr bypass_index
    }
    set run {}
  }
}

proc margin_rule {} {
  global block upsized margin_sized fix_margin_slew standing
  foreach path_end [margin_paths] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [$inst getName] in $upsized || [$inst getName] in $margin_sized} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        # An inverter counts as a repeater here whatever drives it
      } elseif {![string match sg13g2_buf_* $master]} {
        continue
      }
      if {[string match reset_tree* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
        continue
      }
      set out_net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$out_net eq "NULL" || [$out_net getSigType] eq "CLOCK" || [$inst isDoNotTouch]} {
        continue
      }
      set slew [corner_slew $pin slow]
      set larger [larger_master $master]
      if {$slew > $fix_margin_slew && $larger ne ""} {
        replace_cell [$inst getName] $larger
        lappend margin_sized [$inst getName]
        note [format "margin: %s %s -> %s, edge %.3f ns at slow, on a path to %s at %.3f ns" [$inst getName] \
          $master $larger $slew [get_full_name [$path_end endpoint]] [expr {[$path_end slack] * 1e9}]]
      }
    }
  }
  set standing [lmap inst $standing {
    if {[$inst getName] in $margin_sized} continue
    set inst
  }]
}
set margin_sized {}
margin_rule

# Macro pins: a repeater whose edge at an SRAM or tile input is slower than
# fix_macro_slew at the slow corner takes a larger size. The SRAMs' views
# bound their inputs at 0.595 ns, under the flow's 0.6 ns, and a routed
# detour had left an SRAM data pin at 0.67 ns.
if {![info exists fix_macro_slew]} {
  set fix_macro_slew 0.50
}
proc macro_slew_rule {} {
  global block upsized margin_sized fix_macro_slew standing
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {(![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master])
          || [$source isDoNotTouch] || [string match reset_tree* [$source getName]]
          || [$source getName] in $upsized || [$source getName] in $margin_sized} continue
      set slew [corner_slew [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slow]
      set larger [larger_master $master]
      if {$slew > $fix_macro_slew && $larger ne ""} {
        replace_cell [$source getName] $larger
        lappend margin_sized [$source getName]
        note [format "macro pin: %s %s -> %s, edge %.3f ns at slow at %s/%s" [$source getName] $master $larger \
          $slew [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  set standing [lmap kept $standing {
    if {[$kept getName] in $margin_sized} continue
    set kept
  }]
}
macro_slew_rule

# ----------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------
# Each listed pin gets a diode on its net, placed at the pin. Sign-off's
# antenna check finds ratios that the router's own check passes, and the
# level lists those pins in antenna_fixes.txt with the run that found them.
set fixes [open $level_dir/antenna_fixes.txt]
set index 0
foreach line [split [read $fixes] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set slash [string last / $line]
  set inst [$block findInst [string range $line 0 $slash-1]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $line 0 $slash-1]]]
  }
  if {$inst eq "NULL" || [$inst findITerm [string range $line $slash+1 end]] eq "NULL"} {
    error "fix: no pin $line"
  }
  set iterm [$inst findITerm [string range $line $slash+1 end]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "fix: pin $line has no shape"
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] "antenna_fix_$index"]
  # A spare group's tie net is marked so that repair leaves it alone
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $net_kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  note "diode: antenna_fix_$index on [$net getName] at $line"
  incr index
}
close $fixes

# ----------------------------------------------------------------
# Route
# ----------------------------------------------------------------
# Only the new and resized cells move into legal sites, and only the nets
# whose pins changed are routed again
proc route_changes {} {
  global block standing before lengths_before route_bottom_layer top_layer reports
  foreach inst $standing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set touched 0
  set touched_nets [dict create]
  dict for {name ends} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $ends} {
      continue
    }
    dict set touched_nets $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  note "$touched nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/fix_drc.rpt -verbose 1

  # The router also rips up neighbours of the changed nets, and may lead one
  # far round (a 246 um net came back at 1,918 um, with a 2.8 ns edge). A
  # neighbour that came back over twice as long and 100 um longer is routed
  # once more on its own, twice at most; the third count is only logged.
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 3} {incr round} {
    set detoured {}
    dict for {name length} [wire_lengths] {
      if {![dict exists $lengths_before $name] || [dict exists $touched_nets $name]} continue
      set old [dict get $lengths_before $name]
      if {$length > 2 * $old && $length - $old > 100 * $dbu} {
        lappend detoured $name
        note [format "detour of a neighbour, round %d: %s came back at %.0f um from %.0f um" \
          $round $name [expr {double($length) / $dbu}] [expr {double($old) / $dbu}]]
      }
    }
    if {![llength $detoured] || $round == 3} break
    global_route -start_incremental
    foreach name $detoured {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
      -output_drc $reports/fix_drc.rpt -verbose 1
  }
}
route_changes

# ----------------------------------------------------------------
# Second pass of the margin rule
# ----------------------------------------------------------------
# The rule sees the worst path to each end, so a second path to the same
# end keeps its slow repeaters, and the routes of the changed nets and of
# the neighbours that the router rips up with them move other paths. In the
# first layout with spares a hit input register went from +0.013 to +0.065
# ns, held there by another input's path. The margin rule runs once more on
# the routed and extracted result, and its edits are routed as before.
extract_corners $build_dir/fix_pass {slow typ fast}
foreach corner {slow typ fast} {
  file delete $build_dir/fix_pass_$corner.spef
}
set before [net_pins]
set lengths_before [wire_lengths]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
# ----------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------
# The tree stage aims each SRAM clock tap on estimated wires, and the
# clock-leaf rule may put a repeater after it. In the first layout of the
# spare mend that left layer 2's store 0.715 ns and a table SRAM 0.723 ns
# ahead of the register median at the slow corner, against 0.75 to 1.25 ns.
# On the routed and extracted wires, a tap whose SRAM leads by less than
# sram_clock_advance less sram_clock_tolerance takes its input from the
# tree net above, at most twice, while the lead that the arrivals there
# promise comes nearer sram_clock_advance. The tap stands at the driver of
# its first net, so the net above already reaches it. Sizing the taps'
# drivers in the tree stage left four SRAMs leading by 1.25 to 1.27 ns in
# its first layout, so an SRAM that leads by more than sram_clock_advance
# plus sram_clock_tolerance takes delay buffers in front of its pins.
proc register_median {} {
  global block
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc rise_arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_max_rise]
}
# The macro clock pins behind a tap, through the repeaters after it
proc macro_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found $iterm
    } elseif {[$inst findITerm X] ne "NULL"} {
      lappend found {*}[macro_clock_pins [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set delay_index 0
proc sram_lead_rule {} {
  global block sram_clock_advance sram_clock_tolerance clock_fanout tile_clock_delay_buffer delay_index
  set median [register_median]
  foreach tap [$block getInsts] {
    if {![string match sram_clock_tap_* [$tap getName]]} continue
    set input [$tap findITerm A]
    set pins [macro_clock_pins [[$tap findITerm X] getNet]]
    set lead 1e9
    foreach pin $pins {
      set lead [expr {min($lead, $median - [rise_arrival $pin])}]
    }
    set start [[$input getNet] getName]
    set net [$input getNet]
    set arrival [rise_arrival $input]
    set gain 0.0
    for {set step 0} {$step < 2} {incr step} {
      set now [expr {$lead + $gain}]
      if {$now >= $sram_clock_advance - $sram_clock_tolerance} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
      set above [[[$driver getInst] findITerm A] getNet]
      if {[$above getSigType] ne "CLOCK" || [llength [$above getITerms]] > $clock_fanout} break
      set promised [expr {$lead + $arrival - [rise_arrival [[$driver getInst] findITerm A]]}]
      if {abs($promised - $sram_clock_advance) >= abs($now - $sram_clock_advance)} break
      set net $above
      set gain [expr {$promised - $lead}]
    }
    # An SRAM that leads by more than sram_clock_advance plus
    # sram_clock_tolerance takes delay buffers in front of its clock pins,
    # one at a time, at most three
    set delays {}
    while {$lead > $sram_clock_advance + $sram_clock_tolerance && [llength $delays] < 3} {
      set name "sram_clock_delay_${delay_index}"
      incr delay_index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tile_clock_delay_buffer] $name]
      set delayed [odb::dbNet_create $block "${name}_clk"]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect [[lindex $pins 0] getNet]
      [$buffer findITerm X] connect $delayed
      foreach pin $pins {
        $pin disconnect
        $pin connect $delayed
      }
      lassign [pin_xy [lindex $pins 0]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend delays $name
      set before_delay $lead
      set lead 1e9
      foreach pin $pins {
        set lead [expr {min($lead, [register_median] - [rise_arrival $pin])}]
      }
      note [format "sram clock: %s leads by %.3f ns; %s (%s) in front of its pins, %.3f ns on estimated wires" \
        [$tap getName] $before_delay $name $tile_clock_delay_buffer $lead]
    }
    if {$net eq [$input getNet] && $lead < $sram_clock_advance - $sram_clock_tolerance} {
      note [format "sram clock: %s leads by %.3f ns and stays on %s" [$tap getName] $lead $start]
    } elseif {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      note [format "sram clock: %s leads by %.3f ns; %s moves from %s up to %s, %.3f ns promised" \
        [join [lmap pin $pins {string cat [[$pin getInst] getName]/[[$pin getMTerm] getName]}] ", "] \
        $lead [$tap getName] $start [$net getName] [expr {$lead + $gain}]]
    }
  }
}

set upsized {}
set margin_sized {}
global_route -start_incremental
if {[info exists sram_clock_advance]} {
  sram_lead_rule
}
margin_rule
macro_slew_rule
route_changes


# ----------------------------------------------------------------
# Nets in pieces
# ----------------------------------------------------------------
# The extractor read the tie net of a spare group in two pieces, its driver
# cut off from its loads, after the route stage of the second layout with
# spares, and sign-off's parasitics item failed on it. A net whose driver
# the extraction does not join to every load is routed again.
proc partial_nets {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  set nets {}
  set listing 0
  foreach line [split $report "\n"] {
    if {[string match "Found * partially unannotated drivers.*" $line]} {
      set listing 1
      continue
    }
    if {[string match "Found *" $line]} {
      set listing 0
    }
    set pin [string trim $line]
    if {$listing && $pin ne ""} {
      set driver [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
      lappend nets [get_full_name [get_nets -of_objects $driver]]
    }
  }
  return $nets
}
extract_corners $build_dir/fix_pieces {slow typ fast}
foreach corner {slow typ fast} {
  file delete $build_dir/fix_pieces_$corner.spef
}
set pieces [partial_nets]
if {[llength $pieces]} {
  global_route -start_incremental
  foreach name $pieces {
    note "net in pieces: $name routed again"
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/fix_drc.rpt -verbose 1
}
close $log

# ----------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------
check_supplies
check_placement -verbose
detailed_route -check_only -output_drc $reports/fix_drc.rpt
check_antennas -report_file $reports/fix_antennas.rpt

save_stage fix

extract_corners $build_dir/fix {slow typ fast}
set pieces [partial_nets]
if {[llength $pieces]} {
  puts "fix: nets still in pieces: $pieces"
}
report_timing_summary $reports/fix_summary.rpt
report_design_area >> $reports/fix_summary.rpt
report_worst_paths $reports/fix_paths.rpt 20
