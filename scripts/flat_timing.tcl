# ---------------------------------------------------------------
# flat_timing.tcl : stall and coefficient bus across the hierarchy
# ---------------------------------------------------------------

# One session a mode (MODE) and a corner (CORNER). With both corners loaded,
# a propagated clock's latency mixes them, so each corner gets its own run.
set flow_dir [file normalize flow/common]
source $flow_dir/kit.tcl
set mode   $::env(MODE)
set corner $::env(CORNER)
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

define_corners $corner
read_liberty $cell_libs($corner)
foreach lib $::env(SRAM_LIBS_[string toupper $corner]) {
  read_liberty $lib
}

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rpc_fitter

# Sign-off's extraction, the tile's once for every instance
set top_spef  $::env(TOP_SPEF_[string toupper $corner])
set tile_spef $::env(TILE_SPEF_[string toupper $corner])
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# The constraints come after the parasitics, as in sign-off. The port
# budgets take their reference register from the clock arrivals when the
# file is read, and on a tree without parasitics they took one 0.13 ns late.
set ::clock_tree_built 1
read_sdc constraints/rpc_fitter.sdc

# ----------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------
# A driver without a load has no wire, so no extraction writes a net for it
# (SRAM outputs left open, tree buffers left without sinks). Every loaded
# driver must have its parasitics.
proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net  [get_nets -quiet -of_objects $pin]
    set kind [get_property [get_property $pin instance] ref_name]
  } else {
    set net  [get_nets -quiet -of_objects [get_ports -quiet $name]]
    set kind port
  }
  if {![llength $net]} {
    return [list 0 $kind]
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [list [expr {$ends - 1}] $kind]
}

# Test inputs plant their faults here
if {[info exists ::env(FLAT_TIMING_EDIT)]} {
  source $::env(FLAT_TIMING_EDIT)
}

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]

set failures {}
set unannotated 0
set unloaded [dict create]
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {![string match " *" $line] || $driver eq ""} {
    continue
  }
  incr unannotated
  lassign [driver_loads $driver] loads kind
  if {$loads > 0} {
    lappend failures "unannotated driver $driver ($kind, $loads [expr {$loads == 1 ? "load" : "loads"}])"
  } else {
    dict incr unloaded $kind
  }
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

proc names {objects} {
  set found [dict create]
  foreach object $objects {
    dict set found [get_full_name $object] 1
  }
  return $found
}

set gates {}
foreach pin [get_pins -hierarchical */GATE -filter "direction == input"] {
  if {[get_property [get_property $pin instance] ref_name] eq "sg13g2_slgcp_1"} {
    lappend gates $pin
  }
}

# Each group: its name, the search, and its start cells with the ends they
# may reach in the netlist (all, these pins or pins of these cells)
set groups {}

# Stall: each copy to every clock gate enable that it reaches, in the top
# and in the tiles, and to every other end (SRAM enables, registers that
# hold by a multiplexer and the next scan cell)
foreach copy [flops_matching u_stall.stall_*] {
  set name [string map {u_stall. {} {$_DFF_PP0_} {}} [get_full_name $copy]]
  lappend groups "$name to gates" [list -from $copy -to $gates] [list $copy pins [names $gates]]
  lappend groups "$name to all ends" [list -from $copy] [list $copy all {}]
}

# Coefficient bus: table read into the capture registers, and the strip
# registers and the register file's settings into each tile through its pins
set tables   [cells_matching u_coefficient_table.g_macro*.u_macro]
set captures [flops_matching u_coefficient_bus.row_capture*]
set strip    [concat [flops_matching u_coefficient_bus.strip_*] [flops_matching u_coefficient_bus.slot_strip*]]
set settings [concat [flops_matching u_register_file.residual_cut*] [flops_matching u_register_file.radius*]]
lappend groups "bus table to capture" [list -from $tables -to $captures] [list $tables cells [names $captures]]
foreach tile $tiles {
  foreach {kind starts pattern} [list bus $strip fit_* settings $settings setting_*] {
    set pins [get_pins $tile/$pattern]
    set behind {}
    foreach pin [get_fanout -from [get_nets -of_objects $pins] -endpoints_only -flat] {
      if {[string match $tile/* [get_full_name $pin]]} {
        lappend behind $pin
      }
    }
    lappend groups "$kind into $tile" [list -from $starts -through $pins] [list $starts pins [names $behind]]
  }
}

# ----------------------------------------------------------------
# Ends of a group
# ----------------------------------------------------------------
# Ends that the netlist lets the group's start cells reach. Clock pins and
# the inputs of cells without outputs (antenna diodes) end the walk but
# are no timing ends.
proc reached {starts kind scope} {
  set outputs [get_pins -of_objects $starts -filter "direction == output"]
  set count 0
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
      set inside [expr {$kind eq "all"}]
    } elseif {[get_property $pin is_register_clock] == 1} {
      set inside 0
    } elseif {![llength [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == output"]]} {
      set inside 0
    } else {
      switch $kind {
        all   { set inside 1 }
        pins  { set inside [dict exists $scope $name] }
        cells { set inside [dict exists $scope [get_full_name [get_property $pin instance]]] }
      }
    }
    incr count $inside
  }
  return $count
}

# Arrival at the clock pin of the cell that launches a path, in ns
proc launch_arrival {start edge} {
  set cell [get_property $start instance]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock] == 1} {
      return [get_property $pin arrival_${edge}_rise]
    }
  }
  return ""
}

# Ends timed, worst slack, ends failing, and for the worst path the end,
# both clock arrivals and the pessimism credit, in ns
proc timed {delay arguments} {
  set ends [dict create]
  set worst ""
  set detail {}
  foreach path_end [find_timing_paths -path_delay $delay {*}$arguments \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    set end   [get_full_name [$path_end pin]]
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end $slack
    }
    if {$worst eq "" || $slack < $worst} {
      set worst   $slack
      set launch  [launch_arrival [$path_end startpoint] [expr {$delay eq "max" ? "max" : "min"}]]
      set capture [expr {[$path_end target_clk_delay] * 1e9}]
      set credit  [expr {abs([$path_end check_crpr]) * 1e9}]
      set detail  [list $end $launch $capture $credit]
    }
  }
  set failing 0
  dict for {end slack} $ends {
    if {$slack < 0} {
      incr failing
    }
  }
  return [list [dict size $ends] $worst $failing $detail]
}

# Worst slack of the paths between registers, in ns
proc worst_between {delay objects} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -from $objects -to $objects \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
set out [open $report w]
puts $out "Flat timing, mode $mode, $corner corner: top [file normalize $::env(TOP_NETLIST)], tile [file normalize $::env(TILE_NETLIST)]"
puts $out "Parasitics: top $top_spef"
puts $out "            tile $tile_spef, in each of $tiles"
set kinds [join [lmap {kind count} $unloaded {string cat "$count $kind"}] ", "]
puts $out [format "Unannotated drivers: %d, of which %d have no load%s" $unannotated \
  [tcl::mathop::+ 0 {*}[dict values $unloaded]] [expr {$kinds eq "" ? "" : " ($kinds)"}]]
puts $out "Clock gate enables: [llength $gates]"
puts $out ""
puts $out "Ends reached in the netlist, then for setup and hold the ends timed, the worst slack (ns) and the ends failing."
puts $out ""
puts $out [format "%-28s %7s  %6s %8s %5s  %6s %8s %5s" group reached timed setup fail timed hold fail]

set holds {}
foreach {group arguments scope} $groups {
  lassign $scope starts kind names
  set reach [reached $starts $kind $names]
  set row [format "%-28s %7d" $group $reach]
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    lassign [timed $delay $arguments] count worst failing detail
    if {$worst eq ""} {
      lappend failures "$group has no $check path"
      append row [format "  %6d %8s %5s" 0 none -]
      continue
    }
    if {$count < $reach} {
      lappend failures [format "%s %s: %d of %d ends reached are not timed" $group $check [expr {$reach - $count}] $reach]
    }
    if {$failing > 0} {
      lappend failures [format "%s %s: %d of %d ends fail, worst %.3f ns" $group $check $failing $count $worst]
    }
    append row [format "  %6d %8.3f %5d" $count $worst $failing]
    if {$delay eq "min"} {
      lappend holds $group $worst $detail
    }
  }
  puts $out $row
}

puts $out ""
puts $out "Worst hold path of each group: launch and capture clock arrivals, their spread (launch less capture),"
puts $out "the pessimism credit on the shared part of the tree, and the rest of the slack (data, hold time, uncertainty)."
puts $out ""
puts $out [format "%-28s %7s %7s %7s %7s %7s %7s  %s" group slack launch capture spread credit rest end]
foreach {group slack detail} $holds {
  lassign $detail end launch capture credit
  if {$launch eq ""} {
    puts $out [format "%-28s %7.3f %7s %7.3f %7s %7.3f %7s  %s" $group $slack - $capture - $credit - $end]
    continue
  }
  set spread [expr {$launch - $capture}]
  set rest   [expr {$slack - $spread - $credit}]
  puts $out [format "%-28s %7.3f %7.3f %7.3f %+7.3f %7.3f %7.3f  %s" $group $slack $launch $capture $spread $credit $rest $end]
}

# Port budgets count from the mean clock arrival at the registers, here over
# both levels' registers and in the top's sign-off over the top's alone, so
# port paths read apart from sign-off's
set registers [all_registers]
puts $out ""
puts $out [format "Whole design, %s corner: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [worst_slack -max] [worst_slack -min]]
puts $out [format "Between registers:    setup WNS %.3f ns, hold WNS %.3f ns" \
  [worst_between max $registers] [worst_between min $registers]]
puts $out ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $out "FAIL $failure"
  }
} else {
  puts $out "PASS every loaded driver annotated, every end of each group timed and met"
}
close $out

set file [open $report]
puts [read $file]
close $file
if {[llength $failures]} {
  exit 1
}
