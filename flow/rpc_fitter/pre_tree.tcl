# ---------------------------------------------------------------
# pre_tree.tcl : clock trunk along the L and regional taps
# ---------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc center {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_buffer {name master input x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------
# Landmarks
# ----------------------------------------------------------------
set clock_net [$block findNet clk]
set port_x    [lindex [center [[$block findBTerm clk] getBBox]] 0]
set core      [$block getCoreArea]
set strip_y   [expr {[microns [$core yMin]] + 40.0}]

set tiles {}
set stores_bottom 1e9
set stores_left   {}
set stores_right  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {$master eq $tile_master} {
    lappend tiles [list [$inst getName] [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
  } elseif {$master eq $store_master} {
    set stores_bottom [expr {min($stores_bottom, [microns [$box yMin]])}]
    lappend stores_left  [microns [$box xMin]]
    lappend stores_right [microns [$box xMax]]
  }
}
set tiles [lsort -real -index 1 $tiles]

# The channel between the two tiles either side of the port
set channel_x ""
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
  if {[lindex $left 2] <= $port_x && [lindex $right 1] >= $port_x} {
    set channel_x [expr {([lindex $left 2] + [lindex $right 1]) / 2}]
    set tile_top  [lindex $left 3]
  }
}
if {$channel_x eq ""} {
  error "clock trunk: no tile channel over the clock port"
}

# The logic column between the two store columns
set column_x [expr {([tcl::mathfunc::min {*}$stores_right] + [tcl::mathfunc::max {*}$stores_left]) / 2}]

# ----------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------
# A clock gate counts with its whole fan-out towards its tap's center
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_pins $iterm
    continue
  }
  lassign [center [$inst getBBox]] x y
  set weight 1
  if {[$inst findITerm GCLK] ne "NULL"} {
    set weight [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  }
  foreach {region box} $clock_regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict lappend region_sinks $region [list $iterm $x $y $weight]
      break
    }
  }
}

# ----------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------
set root    [clock_buffer clock_trunk_root    $clock_trunk_buffer $clock_net $port_x $strip_y]
set west    [clock_buffer clock_trunk_west    $clock_trunk_buffer $root [expr {$port_x / 2}] $strip_y]
set east    [clock_buffer clock_trunk_east    $clock_trunk_buffer $root \
  [expr {($port_x + [microns [$core xMax]]) / 2}] $strip_y]
set channel [clock_buffer clock_trunk_channel $clock_trunk_buffer $root $channel_x [expr {$tile_top + 30.0}]]
set leg     [clock_buffer clock_trunk_leg     $clock_trunk_buffer $channel $column_x [expr {$stores_bottom + 30.0}]]
set trunk_of {
  strip_west west
  strip_east east
  table_west channel
  table_east channel
  leg_low    leg
  leg_high   leg
}

# ----------------------------------------------------------------
# Taps
# ----------------------------------------------------------------
# Region taps stand at the weighted center of their sinks. Each tile's
# clock pin has a tap of its own beneath it on the trunk side of the strip.
set clock_tap_nets {}
set clock_taps     {}
foreach {region box} $clock_regions {
  if {![dict exists $region_sinks $region]} continue
  set sum_x 0.0
  set sum_y 0.0
  set sum_weight 0
  foreach sink [dict get $region_sinks $region] {
    lassign $sink iterm x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    incr sum_weight $weight
  }
  set trunk [set [dict get $trunk_of $region]]
  set tap [clock_buffer clock_tap_$region $clock_trunk_buffer $trunk \
    [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
  foreach sink [dict get $region_sinks $region] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $tap
  }
  lappend clock_tap_nets [$tap getName]
  lappend clock_taps [list $region [$tap getName]]
}

foreach iterm $tile_pins {
  set inst [$iterm getInst]
  lassign [center [$iterm getBBox]] x y
  set trunk [expr {$x < $port_x ? $west : $east}]
  set tap [clock_buffer clock_tap_[$inst getName] $clock_trunk_buffer $trunk $x $strip_y]
  $iterm disconnect
  $iterm connect $tap
  lappend clock_taps [list [$inst getName] [$tap getName]]
}

# Gated nets get their trees first, then the taps and the slow-control
# clock, balanced against the gated trees' insertion
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_nets [[$gated getNet] getName]
  }
}
set clock_tree_passes [list $gated_nets [concat $clock_tap_nets cfg_clk]]

detailed_placement
foreach entry $clock_taps {
  lassign $entry region net
  set driver [[$block findNet $net] getFirstOutput]
  lassign [center [[$driver getInst] getBBox]] x y
  puts [format "clock tap: %-12s %-28s at %7.1f %7.1f" $region $net $x $y]
}
