# ---------------------------------------------------------------
# reset_tree.tcl : buffer tree of the top's core reset
# ---------------------------------------------------------------

# ----------------------------------------------------------------
# Settings
# ----------------------------------------------------------------
# The fanout is Liberty's default_max_fanout. The slew target holds at the
# slow corner on the estimated wires, with room under the 2.5 ns limit for
# what the routed wires add, since repair no longer sees these nets.
set reset_fanout      8
set reset_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_inverters   {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set reset_slew_target 0.30

# A leaf whose sinks lie far apart runs its wire past every net between
# them and gathers coupled noise. Leaves are split further until their
# sinks span at most this, x plus y, in um.
set reset_leaf_span   600.0

set block [ord::get_db_block]
set db    [ord::get_db]

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  global repeater_cells
  return [matches_any [[$inst getMaster] getName] $repeater_cells]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ----------------------------------------------------------------
# Roots of the resets
# ----------------------------------------------------------------
# Every asynchronous reset pin is followed back through repeaters to the
# net that feeds them. The core reset is the one of these nets with the
# most pins whose driver is logic: tie cells and ports are left out.
set root_pins [dict create]
foreach pin [all_registers -async_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  while {1} {
    set driver [reset_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr root_pins [$net getName]
}

# Every such net with a logic driver gets its own tree, the core reset
# first: the port reset, which reaches the hit inputs at the notch and the
# track output at the bottom edge, needs one as much as the core reset.
set roots {}
dict for {name count} $root_pins {
  set net [$block findNet $name]
  set driver [reset_driver $net]
  if {$driver eq "" || [llength [$net getBTerms]]} {
    continue
  }
  set inputs [lmap iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $inputs]} {
    lappend roots [list $net $count]
  }
}
if {![llength $roots]} {
  error "reset tree: no reset net driven by logic"
}
set roots [lmap entry [lsort -integer -decreasing -index 1 $roots] {lindex $entry 0}]
set root [lindex $roots 0]
set root_driver [reset_driver $root]

# Grouping by place. A span of 0 leaves a group's extent free.
proc split_groups {nodes size {span 0}} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count  [llength $nodes]
  if {$count <= $size && ($span == 0 || $count == 1 || $width + $height <= $span)} {
    return [list $nodes]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $nodes]
  if {$count <= $size} {
    set first [expr {$count / 2}]
  } else {
    set groups [expr {($count + $size - 1) / $size}]
    set first  [expr {$groups / 2 * $size}]
  }
  return [concat [split_groups [lrange $sorted 0 $first-1] $size $span] \
    [split_groups [lrange $sorted $first end] $size $span]]
}

proc group_site {group} {
  set x 0.0
  set y 0.0
  foreach node $group {
    set x [expr {$x + [lindex $node 0]}]
    set y [expr {$y + [lindex $node 1]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set best ""
  foreach node $group {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set site [lrange $node 0 1]
    }
  }
  return $site
}

proc node_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

set tree_insts {}
set tree_nets  {}
set tree_levels {}
set tree_report {}
set root_index 0
foreach tree_root $roots {
  set tree_driver [reset_driver $tree_root]

  # ----------------------------------------------------------------
  # Sinks and the repair buffers before them
  # ----------------------------------------------------------------
  # Each sink keeps its polarity: an odd count of inverters in front of it
  # puts it on the inverted branch.
  set sinks(0) {}
  set sinks(1) {}
  set old_repeaters {}
  set old_depth 0
  set frontier [list [list $tree_root 0 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net depth inverted
      if {[llength [$net getBTerms]]} {
        error "reset tree: [$net getName] reaches a port"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          lappend old_repeaters $inst
          set flip [matches_any [[$inst getMaster] getName] $inverter_cells]
          lappend next [list [[repeater_output $inst] getNet] [expr {$depth + 1}] [expr {$inverted ^ $flip}]]
        } else {
          lappend sinks($inverted) $iterm
          set old_depth [expr {max($old_depth, $depth)}]
        }
      }
    }
    set frontier $next
  }

  # ----------------------------------------------------------------
  # Removal of the repair buffers
  # ----------------------------------------------------------------
  foreach polarity {0 1} {
    foreach iterm $sinks($polarity) {
      $iterm disconnect
    }
  }
  foreach inst $old_repeaters {
    set output [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # ----------------------------------------------------------------
  # Tree construction
  # ----------------------------------------------------------------
  # A node is {x y iterm}. Nodes are split at the median of the longer side
  # of their box, the first part taking a whole number of groups, until a
  # group fits the fanout. Each group gets a driver at the member nearest
  # its centre, which lies in a row, and the drivers become the nodes of the
  # next level.
  set base [expr {$root_index ? "reset_tree$root_index" : "reset_tree"}]
  set branch_names [list 0 $base 1 ${base}_inverted]
  set root_insts {}
  foreach polarity {0 1} {
    if {![llength $sinks($polarity)]} {
      continue
    }
    set prefix [dict get $branch_names $polarity]
    set nodes [lmap iterm $sinks($polarity) {node_of $iterm}]
    set level 0
    set levels {}
    while {1} {
      set span   [expr {$level == 0 ? round($reset_leaf_span * [$block getDbUnitsPerMicron]) : 0}]
      set groups [split_groups $nodes $reset_fanout $span]
      set top [expr {[llength $groups] == 1}]
      set cells [expr {$top && $polarity ? $reset_inverters : $reset_buffers}]
      set next {}
      set index 0
      foreach group $groups {
        set name "${prefix}_${level}_$index"
        set inst [odb::dbInst_create $block [$db findMaster [lindex $cells 0]] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType RESET
        [repeater_output $inst] connect $net
        foreach node $group {
          [lindex $node 2] connect $net
        }
        lassign [group_site $group] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        lappend tree_insts $inst
        lappend root_insts $inst
        lappend tree_nets $net
        lappend next [node_of [$inst findITerm A]]
        incr index
      }
      lappend levels [llength $groups]
      set nodes $next
      incr level
      if {$top} {
        break
      }
    }

    # The top of each branch stands beside the reset multiplexer
    set top_inst [[lindex $nodes 0 2] getInst]
    set box [[$tree_driver getInst] getBBox]
    $top_inst setLocation [$box xMax] [$box yMin]
    [$top_inst findITerm A] connect $tree_root
    lappend tree_levels $prefix $levels
  }
  detailed_placement

  # ----------------------------------------------------------------
  # Sizing
  # ----------------------------------------------------------------
  # From the leaves up, each driver takes the smallest size that meets the
  # slew target at every one of its loads, so that its parent sees the final
  # input capacitance.
  estimate_parasitics -placement
  foreach inst $root_insts {
    set cells [expr {[[$inst getMaster] getName] in $reset_inverters ? $reset_inverters : $reset_buffers}]
    foreach cell $cells {
      $inst swapMaster [$db findMaster $cell]
      set net [[repeater_output $inst] getNet]
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set slew [expr {max($slew, [get_property [get_pins [pin_name $iterm]] slew_max])}]
        }
      }
      if {$slew <= $reset_slew_target} {
        break
      }
    }
  }

  # Repair keeps off the tree: no buffer enters its nets and none of its
  # cells is resized or removed
  foreach net $tree_nets {
    $net setDoNotTouch 1
  }
  foreach inst $tree_insts {
    $inst setDoNotTouch 1
  }

  # ----------------------------------------------------------------
  # Report lines of this root
  # ----------------------------------------------------------------
  lappend tree_report [format "%-24s %s" "root" "[$tree_root getName] from [[$tree_driver getInst] getName]"]
  lappend tree_report [format "%-24s %d" "sinks" [expr {[llength $sinks(0)] + [llength $sinks(1)]}]]
  lappend tree_report [format "%-24s %d" "inverted sinks" [llength $sinks(1)]]
  lappend tree_report [format "%-24s %d" "repeaters removed" [llength $old_repeaters]]
  lappend tree_report [format "%-24s %d" "depth before" $old_depth]
  lappend tree_report [format "%-24s %d" "cells in the tree" [llength $root_insts]]
  incr root_index
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
set reset_tree_cells [lmap inst $tree_insts {$inst getName}]
set reports $build_dir/reports
file mkdir $reports
set out [open $reports/reset_tree.rpt w]
puts $out [join $tree_report "\n"]
puts $out [format "%-24s %d" "depth" [tcl::mathfunc::max {*}[dict values [dict map {prefix levels} $tree_levels {llength $levels}]]]]
dict for {prefix levels} $tree_levels {
  puts $out [format "%-24s %s" "$prefix levels" [lreverse $levels]]
}
set sizes [dict create]
foreach inst $tree_insts {
  dict incr sizes [[$inst getMaster] getName]
}
dict for {cell count} $sizes {
  puts $out [format "%-24s %d" $cell $count]
}
close $out
