# ---------------------------------------------------------------
# post_tree.tcl : tap balance and early SRAM clock taps
# ---------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc rise_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  return [get_property $pin arrival_max_rise]
}

proc hang {buffer tap} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap
  set box [[driver_of $tap] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------
# Each tap's tree is built alone, so the taps differ by the depth of their
# gated trees. A tap whose median register arrival is early gets buffers in
# front of it, one at a time, until it meets the latest tap's median as
# first built. That median stays the aim, so that no overshoot raises it. A
# tile's registers count as its clock pin plus tile_clock_insertion, the
# insertion that flat timing reads inside the tile. Each median is taken as
# routed, from the estimate and the tap's correction.
proc tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {$output ne "" && [$inst findITerm Q] eq "NULL"} {
      lappend pins {*}[tap_registers $output]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc tap_median {region net} {
  set tap [$::block findNet $net]
  set correction [dict get $::clock_tap_corrections $region]
  if {[string match u_tile* $region]} {
    set pin [lindex [lmap iterm [$tap getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }] 0]
    return [expr {[rise_arrival $pin] + $::tile_clock_insertion + $correction}]
  }
  return [expr {[median [lmap iterm [tap_registers $tap] {rise_arrival $iterm}]] + $correction}]
}

set balance_round 0
while {1} {
  set medians [dict create]
  foreach entry $clock_taps {
    lassign $entry region net
    dict set medians $region [tap_median $region $net]
  }
  if {$balance_round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $medians]]
  }
  set early {}
  foreach entry $clock_taps {
    lassign $entry region net
    if {$latest - [dict get $medians $region] > $clock_balance_tolerance} {
      lappend early $entry
    }
  }
  puts "clock balance: round $balance_round, [llength $early] taps early of [format %.3f $latest] ns"
  if {![llength $early] || $balance_round >= $clock_balance_rounds} break

  foreach entry $early {
    lassign $entry region net
    set tap_buffer [[[$block findNet $net] getFirstOutput] getInst]
    set input [$tap_buffer findITerm A]
    set feed [$input getNet]
    set name "clock_delay_${region}_$balance_round"
    set delay [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] $name]
    set delayed [odb::dbNet_create $block ${name}_clk]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $delayed
    $input disconnect
    $input connect $delayed
    set box [$tap_buffer getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement
  incr balance_round
}
foreach entry $clock_taps {
  lassign $entry region net
  puts [format "clock balance: %-12s median %.3f ns" $region [dict get $medians $region]]
}

# ----------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------
# SRAM read data settles 5.15 to 5.40 ns after the clock at the slow
# corner and goes straight into a capture register, and the balanced tree
# clocks the SRAMs as late as those registers. Each SRAM therefore takes its
# clock through a buffer of its own from a tree net above its leaf, aimed at
# sram_clock_advance ahead of the balanced register median. The buffer stands at that net's driver
# and drives the long way to the SRAM, so that the tree's own branches keep
# their load and balance. The SRAM inputs have over 3 ns of
# setup slack to give, and their hold gains as much.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $store_master $table_master]} {
    continue
  }
  set clock_pins [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins} continue
    set iterm
  }]
  set leaf [[lindex $clock_pins 0] getNet]
  set goal [expr {$latest - $sram_clock_advance - $sram_clock_correction}]

  # Tree nets up from the leaf through its buffers, earliest last, that
  # still have room for one more load
  set candidates {}
  set net $leaf
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {[rise_arrival $input] <= $goal && [sink_count $net] < $clock_fanout} {
      lappend candidates $net
    }
  }
  if {![llength $candidates]} {
    error "sram clock: [$inst getName] found no tree net $sram_clock_advance ns early"
  }

  # A buffer at the tap's driver, driving the SRAM's clock pins. The wire
  # from the tap to the SRAM can be long, so the buffer climbs one net at a
  # time while the SRAM arrives later than its goal. Where that leaves it
  # early by more than the tolerance, delay buffers go in front of it.
  set name "sram_clock_tap_[llength $taps]"
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] $name]
  set branch [odb::dbNet_create $block "${name}_clk"]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setPlacementStatus PLACED
  foreach tap $candidates {
    hang $buffer $tap
    set miss [expr {[rise_arrival [lindex $clock_pins 0]] - $goal}]
    if {$miss <= $sram_clock_tolerance} break
  }

  set input [$buffer findITerm A]
  set box [$buffer getBBox]
  set count 0
  while {$miss < -$sram_clock_tolerance && $count < $clock_balance_rounds} {
    set delay [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] ${name}_delay_$count]
    set delayed [odb::dbNet_create $block ${name}_delay_${count}_clk]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm X] connect $delayed
    $input disconnect
    $input connect $delayed
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    set input [$delay findITerm A]
    estimate_parasitics -placement
    set miss [expr {[rise_arrival [lindex $clock_pins 0]] - $goal}]
    incr count
  }
  lappend taps [list [$inst getName] [$tap getName] $goal [[[lindex $clock_pins 0] getMTerm] getName]]
}

detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

foreach entry $taps {
  lassign $entry inst tap goal pin
  puts [format "sram clock: %s on %s, aimed at %.3f ns, reached %.3f ns" $inst $tap $goal \
    [rise_arrival [[$block findInst $inst] findITerm $pin]]]
}
