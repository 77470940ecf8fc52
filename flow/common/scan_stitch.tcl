# ---------------------------------------------------------------
# scan_stitch.tcl : stitches scan chains by placement
# ---------------------------------------------------------------

# scan_chains (level settings) gives, for each clock port, the scan port
# bits of its chains. Flops of one domain are cut into vertical strips, one
# a chain, and each chain climbs the left half of its strip and comes down
# the right half, so that it starts and ends near the bottom edge.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------
# Follows a clock net back through clock gates and buffers to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $port]} {
    error "scan: flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
}

# ----------------------------------------------------------------
# Units of order
# ----------------------------------------------------------------
# A synchronizer's first stage is followed by its own second stage, so that
# it feeds nothing but that flop and never ends a chain.
proc data_load {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1 || [[lindex $loads 0] getBTerm] ne "NULL"} {
    return ""
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D"} {
    return ""
  }
  return [$load getInst]
}

proc unit_location {unit} {
  [lindex $unit 0] getLocation
}

# ----------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------
set band [expr {int(3 * $row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]

# Serpentine through the units by bands of three rows, upward or downward.
proc serpentine {units band upward} {
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    set row [expr {$y / $band}]
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $across $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set chain_report {}
dict for {port flops} $domains {
  set paired {}
  set units {}
  foreach inst $flops {
    if {[string match $scan_pair_pattern [$inst getName]]} {
      set second [data_load $inst]
      if {$second ne ""} {
        dict set paired $second 1
        lappend units [list $inst $second]
        continue
      }
    }
    lappend units [list $inst]
  }
  set units [lmap unit $units {
    if {[llength $unit] == 1 && [dict exists $paired [lindex $unit 0]]} continue
    set unit
  }]

  set chains [dict get $scan_chains $port]
  set count [llength $chains]
  set total [llength $flops]
  set by_x [lsort -integer -index 0 [lmap unit $units { list [lindex [unit_location $unit] 0] $unit }]]

  set start 0
  set taken 0
  for {set index 0} {$index < $count} {incr index} {
    set goal [expr {($total * ($index + 1)) / $count}]
    set strip {}
    while {$start < [llength $by_x] && ($taken < $goal || $index == $count - 1)} {
      set unit [lindex $by_x $start 1]
      lappend strip $unit
      incr taken [llength $unit]
      incr start
    }

    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                      [serpentine [lrange $strip $half end] $band 0]]
    set chain [concat {*}$order]

    # Stitch
    set bit [lindex $chains $index]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
      }
    }

    # The last flop drives scan_out through a buffer and a net of its own.
    # Removing synthesis buffers can leave all scan outputs on one tie net.
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect

    # The tie net that synthesis named after the port keeps its other loads.
    # A netlist written later would join it to the port again by its name.
    if {$old_net ne "NULL" && [$old_net getName] eq "scan_out\[$bit\]"} {
      $old_net rename "scan_tie_$bit"
    }
    set out_net [odb::dbNet_create $block "scan_chain_out_$bit"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend chain_report [list $bit $port [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

# ----------------------------------------------------------------
# Cleanup
# ----------------------------------------------------------------
# Buffers and ties that held the scan outputs low before stitching
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[string match scan_out_buffer_* [$inst getName]]} continue
    set outputs [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $outputs] != 1} continue
    set master [[$inst getMaster] getName]
    if {$master ni $tie_cells && ![string match sg13g2_buf_* $master]} continue
    set net [[lindex $outputs 0] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    set changed 1
  }
}

set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first / last"]
foreach entry [lsort -integer -index 0 $chain_report] {
  lassign $entry bit port length first last
  puts $report [format "%-6s %-10s %7d  %s / %s" $bit $port $length $first $last]
}
close $report
puts "scan stitch: [llength $chain_report] chains, $removed tie and buffer cells removed"
