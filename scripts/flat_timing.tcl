# ---------------------------------------------------------------
# flat_timing.tcl : stall and coefficient bus across the hierarchy
# ---------------------------------------------------------------

# One session a mode (MODE). The top's netlist is linked with the tile's
# netlist in all four tile instances, and each level's parasitics are read
# at each corner, the tile's once for every instance.
set flow_dir [file normalize flow/common]
source $flow_dir/kit.tcl
set mode   $::env(MODE)
set report $::env(REPORT)
set tiles  {u_tile0 u_tile1 u_tile2 u_tile3}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_libs($corner)
  foreach lib $::env(SRAM_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rpc_fitter

# Constraints of the top alone: every path of a tile is timed from the
# top's clock ports. The tree is propagated once both levels have one.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc constraints/rpc_fitter.sdc

foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SPEF_[string toupper $corner])
  foreach tile $tiles {
    read_spef -corner $corner -path $tile $::env(TILE_SPEF_[string toupper $corner])
  }
}

# Test inputs edit the timing here to show that each group can fail
if {[info exists ::env(FLAT_TIMING_EDIT)]} {
  source $::env(FLAT_TIMING_EDIT)
}

# ----------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------
proc cells_matching {pattern} {
  set found {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc flops_matching {pattern} {
  set found {}
  foreach cell [cells_matching $pattern] {
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      lappend found $cell
    }
  }
  return $found
}

# Worst slack and ends reached of one group at one corner, setup or hold
proc group_slack {corner delay arguments} {
  set ends {}
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner {*}$arguments \
                      -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path_end pin]] 1
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst [dict size $ends]]
}

set gates      [get_pins -hierarchical */GATE -filter "direction == input"]
set gate_cells {}
foreach pin $gates {
  if {[get_property [get_property $pin instance] ref_name] eq "sg13g2_slgcp_1"} {
    lappend gate_cells $pin
  }
}
set gates $gate_cells

set groups {}

# Stall: each copy to every clock gate enable that it reaches, in the top
# and in the tiles, and to every other end (SRAM enables and registers
# that hold by a multiplexer)
foreach copy [flops_matching u_stall.stall_*] {
  set name [string map {u_stall. {} {$_DFF_PP0_} {}} [get_full_name $copy]]
  lappend groups "$name to gates" [list -from $copy -to $gates]
  lappend groups "$name to all ends" [list -from $copy]
}

# Coefficient bus: table read into the capture registers, the strip to each
# tile's register stage, and that stage into the tile through its pins
set tables   [cells_matching u_coefficient_table.g_macro*.u_macro]
set captures [flops_matching u_coefficient_bus.row_capture*]
set strip    [concat [flops_matching u_coefficient_bus.strip_*] [flops_matching u_coefficient_bus.slot_strip*]]
lappend groups "bus table to capture" [list -from $tables -to $captures]
foreach tile $tiles {
  set index [string range $tile end end]
  set stage [flops_matching "u_coefficient_bus.g_tile?$index?.*"]
  set pins  [get_pins [list $tile/fit_* $tile/setting_*]]
  lappend groups "bus strip to $tile stage" [list -from $strip -to $stage]
  lappend groups "bus into $tile" [list -from $stage -through $pins]
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
set out [open $report w]
puts $out "Flat timing in mode $mode: top [file tail $::env(TOP_NETLIST)], tile [file tail $::env(TILE_NETLIST)]"
puts $out "Parasitics: top $::env(TOP_SPEF_SLOW), tile $::env(TILE_SPEF_SLOW) (and _fast)"
puts $out "Clock tree propagated: $::clock_tree_built; [llength $gates] clock gate enables"
utl::redirectStringBegin
report_parasitic_annotation
puts $out [string trim [utl::redirectStringEnd]]
puts $out ""
puts $out [format "%-28s %9s %6s %9s %6s %9s %6s %9s %6s" group setup ends setup ends hold ends hold ends]
puts $out [format "%-28s %9s %6s %9s %6s %9s %6s %9s %6s" "" slow "" fast "" slow "" fast ""]

set failures {}
foreach {group arguments} $groups {
  set row {}
  foreach {corner delay} {slow max fast max slow min fast min} {
    lassign [group_slack $corner $delay $arguments] worst ends
    if {$worst eq ""} {
      lappend failures "$group has no path at $corner"
      lappend row [format "%9s %6d" none 0]
    } else {
      if {$worst < 0} {
        lappend failures [format "%s %s at %s: %.3f ns" $group [expr {$delay eq "max" ? "setup" : "hold"}] $corner $worst]
      }
      lappend row [format "%9.3f %6d" $worst $ends]
    }
  }
  puts $out [format "%-28s %s" $group [join $row " "]]
}

puts $out ""
foreach corner {slow fast} {
  puts $out [format "whole design, %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $out ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $out "FAIL $failure"
  }
} else {
  puts $out "PASS every group meets setup and hold at both corners"
}
close $out

set file [open $report]
puts [read $file]
close $file
if {[llength $failures]} {
  exit 1
}
