# ---------------------------------------------------------------
# flat_clocks.tcl : clock arrivals across the hierarchy, one corner
# ---------------------------------------------------------------

# One session a corner (CORNER), so that no latency mixes two corners. The
# top's netlist is linked with the tile's in all four tile instances, with
# both levels' parasitics, as in flat_timing.tcl. The late arrival of the
# rising edge at every register clock pin (clock gates and unused spare
# flops aside) is grouped by where the register sits, and two rules of the
# specification's clock tree are judged:
#
#   sram_lead    at the slow corner every SRAM port clock arrives 1.0 ns
#                (+/- 0.25) ahead of the median register of the top, at the
#                fast corner still ahead of it;
#   tiles        every tile register is timed on clk.
#
# The spread of each group and each tile's median against the top's are
# reported, not judged: the specification gives them no bound, sign-off's
# clocks check judges skew at the registers that face each other, and
# flat_timing.tcl times the paths across the tiles' pins.
set flow_dir [file normalize flow/common]
source $flow_dir/kit.tcl
set corner $::env(CORNER)
set report $::env(REPORT)
set tiles  {u_tile0 u_tile1 u_tile2 u_tile3}

set sram_lead      [expr {$corner eq "slow" ? 1.0 : 0.0}]
set lead_tolerance [expr {$corner eq "slow" ? 0.25 : "ahead"}]
set tile_registers 5359

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $cell_libs($corner)
foreach lib $::env(SRAM_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rpc_fitter

set ::clock_tree_built 1
read_sdc constraints/rpc_fitter.sdc
read_spef $::env(TOP_SPEF_[string toupper $corner])
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF_[string toupper $corner])
}

# A planted fault edits the tree here
if {[info exists ::env(FLAT_CLOCKS_EDIT)]} {
  source $::env(FLAT_CLOCKS_EDIT)
}

# ----------------------------------------------------------------
# Arrivals on clk
# ----------------------------------------------------------------
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# An unused spare flop is known by its connections: D, SCE and SCD each
# driven by a tie cell, Q open or without a load. It is counted apart and
# left out of the groups.
proc tie_driven {net} {
  global tie_cells
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"
        && [get_property [get_property $pin instance] ref_name] in $tie_cells} {
      return 1
    }
  }
  return 0
}

proc unused_spare_flop {instance} {
  if {![string match sg13g2_sdf* [get_property $instance ref_name]]} {
    return 0
  }
  set tied 0
  foreach pin [get_pins -of_objects $instance] {
    set net [get_nets -quiet -of_objects $pin]
    set open [expr {$net eq "" || $net eq "NULL"}]
    switch [get_property $pin lib_pin_name] {
      D - SCE - SCD {
        if {$open || ![tie_driven $net]} {
          return 0
        }
        incr tied
      }
      Q {
        if {!$open && [llength [get_pins -of_objects $net]] > 1} {
          return 0
        }
      }
    }
  }
  return [expr {$tied == 3}]
}

set arrivals [dict create]
set spare_flops [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  set group top
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      set group $tile
    }
  }
  if {[string match *lgcp* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  if {[unused_spare_flop [get_property $pin instance]]} {
    dict incr spare_flops $group
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  dict lappend arrivals $group $arrival
}
foreach pin [get_pins -hierarchical {*/A_CLK *u_macro/B_CLK}] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
    dict lappend arrivals sram [list [get_full_name $pin] $arrival]
  }
}

set out [open $report w]
puts $out "Clock arrivals on clk at the $corner corner, rising edge, late: top [file tail $::env(TOP_NETLIST)], tile [file tail $::env(TILE_NETLIST)]"
puts $out ""
puts $out [format "%-10s %7s %8s %8s %8s %8s %7s" group pins min median max spread spares]
set failures {}
foreach group [concat top $tiles] {
  if {![dict exists $arrivals $group]} {
    lappend failures "no clk register arrival in $group"
    continue
  }
  set values [dict get $arrivals $group]
  if {$group ne "top" && [llength $values] != $tile_registers} {
    lappend failures "[llength $values] clk registers timed in $group, $tile_registers expected"
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set middle($group) [median $values]
  set spares [expr {[dict exists $spare_flops $group] ? [dict get $spare_flops $group] : 0}]
  puts $out [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f %7d" $group [llength $values] $low $middle($group) $high \
    [expr {$high - $low}] $spares]
}

set leads {}
if {![dict exists $arrivals sram] || [llength [dict get $arrivals sram]] != 16} {
  lappend failures "[llength [dict get $arrivals sram]] SRAM port clocks timed, 16 expected"
}
if {[info exists middle(top)] && [dict exists $arrivals sram]} {
  foreach entry [dict get $arrivals sram] {
    lassign $entry name arrival
    set lead [expr {$middle(top) - $arrival}]
    lappend leads $lead
    if {$lead_tolerance eq "ahead" ? $lead <= 0 : abs($lead - $sram_lead) > $lead_tolerance} {
      lappend failures [format "sram_lead: %s leads by %.3f ns, %s expected" $name $lead \
        [expr {$lead_tolerance eq "ahead" ? "a lead" : "$sram_lead +/- $lead_tolerance ns"}]]
    }
  }
  puts $out [format "%-10s %7d %8.3f %8s %8.3f   lead over the top's median" sram [llength $leads] \
    [tcl::mathfunc::min {*}$leads] "" [tcl::mathfunc::max {*}$leads]]
}
puts $out ""
foreach tile $tiles {
  if {![info exists middle($tile)] || ![info exists middle(top)]} continue
  set offset [expr {$middle($tile) - $middle(top)}]
  puts $out [format "%s median against the top's: %+.3f ns" $tile $offset]
}
puts $out ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $out "FAIL $failure"
  }
} else {
  puts $out "PASS every SRAM port clock leads as planned, every tile register is timed on clk"
}
close $out

set file [open $report]
puts [read $file]
close $file
if {[llength $failures]} {
  exit 1
}
