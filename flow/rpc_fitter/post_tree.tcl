# ---------------------------------------------------------------
# post_tree.tcl : tile clock pins and early SRAM clock taps
# ---------------------------------------------------------------

# SRAM read data settles 5.15 to 5.40 ns after the clock at the slow
# corner and goes straight into a capture register, and the balanced tree
# clocks the SRAMs as late as those registers. Each SRAM therefore takes its
# clock through a buffer of its own from the first tree net above its leaf
# that is at least sram_clock_advance earlier. The buffer stands at that
# net's driver and drives the long way to the SRAM, so that the tree's own
# branches keep their load and balance. The SRAM inputs have over 3 ns of
# setup slack to give, and their hold gains as much.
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

# ----------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------
# The builder balances a tile's clock pin with the insertion that the
# tile's timing view gives, which left the tiles' registers up to 0.26 ns
# ahead of the top's register median in rebuilds; every path into a tile
# from a port or from the coefficient bus pays that. A tile whose pin
# arrival plus tile_clock_insertion is early by more than
# tile_clock_tolerance gets delay buffers in front of its clock pin.
proc register_median {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set median [register_median]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set pin [$inst findITerm clk]
  set count 0
  while {$median - ([rise_arrival $pin] + $tile_clock_insertion) > $tile_clock_tolerance} {
    if {$count >= 20} {
      error "tile clock: [$inst getName] still early after $count delay buffers"
    }
    set name "tile_clock_delay_[$inst getName]_$count"
    set delay [odb::dbInst_create $block [$db findMaster $tile_clock_delay_buffer] $name]
    set delayed [odb::dbNet_create $block ${name}_clk]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect [$pin getNet]
    [$delay findITerm X] connect $delayed
    $pin disconnect
    $pin connect $delayed
    lassign [$pin getAvgXY] found x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    incr count
  }
  puts [format "tile clock: %s pin %.3f ns plus %.3f against the median %.3f, %d delay buffers" \
    [$inst getName] [rise_arrival $pin] $tile_clock_insertion $median $count]
}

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
  set goal [expr {[rise_arrival [lindex $clock_pins 0]] - $sram_clock_advance}]

  # Up the tree through its buffers, to the first net early enough that
  # still has room for one more load
  set tap ""
  set net $leaf
  while {$tap eq ""} {
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      error "sram clock: [$inst getName] found no tree net $sram_clock_advance ns early"
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {[rise_arrival $input] <= $goal && [sink_count $net] < $clock_fanout} {
      set tap $net
    }
  }

  # A buffer at the tap's driver, driving the SRAM's clock pins
  set name "sram_clock_tap_[llength $taps]"
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] $name]
  set branch [odb::dbNet_create $block "${name}_clk"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $branch
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set box [[driver_of $tap] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend taps [list [$inst getName] [$tap getName] $goal [[[lindex $clock_pins 0] getMTerm] getName] $name]
}

# The tree builder sized each buffer for its own branches, and a tap's input
# is as large as the tap. In the first layout of the spare mend one buf_2
# carried four taps on 430 um: two SRAMs came out under their 0.75 ns lead
# and the branch below it, with the port registers of layers 0 and 1, up to
# 0.64 ns after the port registers' mean, against sign-off's 0.5 ns. A tree
# buffer that drives a tap takes the tap's size.
proc size_tap_drivers {} {
  global block taps clock_buffers sram_clock_buffer
  set goal [lsearch $clock_buffers $sram_clock_buffer]
  foreach entry $taps {
    set name [lindex $entry 4]
    set source [[driver_of [[[$block findInst $name] findITerm A] getNet]] getInst]
    set master [[$source getMaster] getName]
    set size [lsearch $clock_buffers $master]
    if {$size >= 0 && $size < $goal} {
      replace_cell [$source getName] $sram_clock_buffer
      puts "sram clock: [$source getName] drives $name, $master -> $sram_clock_buffer"
    }
  }
}
size_tap_drivers

detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# The net is chosen by its own arrival, and the buffer with its long wire
# then adds 0.1 to 0.3 ns, which left one SRAM 0.728 ns ahead of the
# register median at sign-off (run 023), outside its 0.75 ns bound. A tap
# that comes out later than its aim by more than sram_clock_tolerance moves
# to the tree net above, one net at a time, while that brings it nearer the
# aim.
foreach entry $taps {
  lassign $entry inst tap goal pin name
  set sram_pin [[$block findInst $inst] findITerm $pin]
  set input [[$block findInst $name] findITerm A]
  for {set step 0} {$step < 4} {incr step} {
    set late [expr {[rise_arrival $sram_pin] - $goal}]
    if {$late <= $sram_clock_tolerance} {
      break
    }
    set here [$input getNet]
    set driver [driver_of $here]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $above
    estimate_parasitics -placement
    set now [expr {[rise_arrival $sram_pin] - $goal}]
    if {abs($now) >= abs($late)} {
      $input disconnect
      $input connect $here
      estimate_parasitics -placement
      break
    }
    puts [format "sram clock: %s moves up to %s, %.3f ns late instead of %.3f" \
      $inst [$above getName] $now $late]
  }
}

size_tap_drivers
detailed_placement
estimate_parasitics -placement

foreach entry $taps {
  lassign $entry inst tap goal pin name
  puts [format "sram clock: %s through %s on %s, aimed at %.3f ns, reached %.3f ns" $inst $name \
    [[[[$block findInst $name] findITerm A] getNet] getName] $goal \
    [rise_arrival [[$block findInst $inst] findITerm $pin]]]
}
