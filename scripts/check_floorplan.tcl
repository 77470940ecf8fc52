# ---------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ---------------------------------------------------------------

# Targets of each level: utilization, top layer and chain count from the
# specification, pin sides from its plan, and a ceiling on the placed
# utilization that leaves room for the clock tree and hold repair
set targets {
  fit_tile {
    utilization     0.60
    placed_max      0.70
    top_layer       Metal5
    chains          4
    pin_sides       {top {fit_* refit_* setting_*} bottom *}
    macro_orients   {}
  }
}

set flow_dir  [file normalize flow/common]
source $flow_dir/kit.tcl
set design    $::env(DESIGN)
set settings  [expr {[info exists ::env(SETTINGS_FILE)] ? $::env(SETTINGS_FILE) : "$::env(LEVEL_DIR)/settings.tcl"}]
set keepouts  {}
set scan_pair_pattern *stage1*
source $settings
set target    [dict get $targets $design]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Test inputs edit the layout here to show that each check can fail
if {[info exists ::env(LAYOUT_EDIT)]} {
  source $::env(LAYOUT_EDIT)
}

set block  [ord::get_db_block]
set units  [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set passed 0
set failed 0

proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------
set cell_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [$box getDX] * [$box getDY] / $units / $units}]
  if {![$master isBlock] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
    lappend outside [$inst getName]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set placed [expr {$cell_area / $core_area}]

judge settings_utilization [expr {abs($utilization - [dict get $target utilization]) < 0.005}] \
  "settings $utilization, target [dict get $target utilization]"
judge placed_utilization [expr {$placed <= [dict get $target placed_max]}] \
  [format "%.3f of the core, at most %.2f" $placed [dict get $target placed_max]]

# ----------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------
set intruders {}
foreach box $keepouts {
  lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
}
judge keepouts [expr {![llength $outside] && ![llength $intruders]}] \
  "[llength $outside] cells outside the core, [llength $intruders] in [llength $keepouts] keep-outs"

# ----------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top \
                 [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right]
  return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set side [pin_side $bterm]
  foreach {expected patterns} [dict get $target pin_sides] {
    if {[llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} {
      break
    }
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side, not $expected"
  }
}
judge pin_sides [expr {![llength $wrong]}] "[llength $wrong] of $pins pins on the wrong edge [lrange $wrong 0 4]"

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------
set turned {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set allowed {}
  foreach {pattern orients} [dict get $target macro_orients] {
    if {[string match $pattern [$inst getName]]} {
      set allowed $orients
      break
    }
  }
  if {[$inst getOrient] ni $allowed} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
judge macro_orientation [expr {![llength $turned]}] "$macros macros, [llength $turned] turned [lrange $turned 0 4]"

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------
# Scan loads of a net, looking through the buffers and inverters that repair
# may have added; each load comes with the number of inversions before it.
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_loads {net} {
  global repeater_cells inverter_cells
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inversions]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $inst $inversions]
      } elseif {[matches_any $repeater_cells $master]} {
        set out [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet] [expr {$inversions + [matches_any $inverter_cells $master]}]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inversions]
      }
    }
  }
  return $found
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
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
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops $inst 0
  }
}

set lengths {}
set domain_lengths {}
set faults {}
set inverted 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set bit [string trim [string range [$bterm getName] 7 end] {[]}]
  if {$bit ni [concat {*}[dict values $scan_chains]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set after [expr {$last eq {} ? {scan_in} : [$last getName]}]
      lappend faults "chain $bit [expr {[llength $loads] ? {forks} : {breaks}}] after $after"
      break
    }
    lassign [lindex $loads 0] next inversions
    incr inverted [expr {$inversions % 2}]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    if {[dict get $scan_flops $next]} {
      lappend faults "chain $bit loops at [$next getName]"
      break
    }
    dict set scan_flops $next 1
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    if {$last ne "" && [string match $scan_pair_pattern [$last getName]]} {
      set stage1_net [[$last findITerm Q] getNet]
      if {[[$next findITerm D] getNet] ne $stage1_net} {
        lappend faults "chain $bit leaves the synchronizer stage [$last getName] for another flop"
      }
    }
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} {
    continue
  }
  if {$end ne "scan_out\[$bit\]"} {
    lappend faults "chain $bit ends at '$end', not scan_out\[$bit\]"
  }
  if {[dict size $clocks] != 1} {
    lappend faults "chain $bit mixes clocks [dict keys $clocks]"
  }
  if {[string match $scan_pair_pattern [$last getName]]} {
    lappend faults "chain $bit ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  dict lappend domain_lengths [lindex [dict keys $clocks] 0] $length
}

set unchained [llength [lmap {inst seen} $scan_flops { if {$seen} continue; set inst }]]
set expected [dict get $target chains]
set configured [llength [concat {*}[dict values $scan_chains]]]
judge chain_count [expr {[llength $lengths] == $expected && $configured == $expected}] \
  "[llength $lengths] chains in the layout, $configured in the settings, target $expected"
judge chain_membership [expr {$unchained == 0 && ![llength $faults]}] \
  "[dict size $scan_flops] scan flops, $unchained on no chain, $inverted links inverted [lrange $faults 0 4]"
# Chains of one clock domain differ by two flops at most
set spread 0
dict for {clock domain} $domain_lengths {
  set spread [expr {max($spread, [tcl::mathfunc::max {*}$domain] - [tcl::mathfunc::min {*}$domain])}]
}
judge chain_lengths [expr {[llength $lengths] && $spread <= 2}] "lengths by clock $domain_lengths"

# ----------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------
set top [[ord::get_db_tech] findLayer [dict get $target top_layer]]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        lappend above "supply [$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        lappend above "net [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
judge settings_layers [expr {$top_layer eq [dict get $target top_layer] && [lindex [split $signal_layers -] end] eq $top_layer}] \
  "signal layers $signal_layers, top $top_layer, target [dict get $target top_layer]"
judge layers [expr {![llength $above]}] "[llength $above] shapes above [dict get $target top_layer] [lrange [lsort -unique $above] 0 4]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
