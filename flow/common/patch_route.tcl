# ---------------------------------------------------------------
# patch_route.tcl : metal-only patch edits and their routes
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set start_def  $::env(PATCH_START)/final.def
set patch_file $::env(PATCH_FILE)
set reports    $build_dir/reports
file mkdir $reports

# Masks that a patch may change: the routing layers from patch_bottom_layer
# to patch_top_layer and the cuts between them. Metal1 holds the cells'
# pins, so a route into a pin may change it.
lassign [expr {[info exists ::env(PATCH_LAYERS)] ? $::env(PATCH_LAYERS) : {Metal1 Metal3}}] \
  patch_bottom_layer patch_top_layer
set patch_rounds 3

# The release is read from its DEF, the file that the routed nets go back
# into
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $start_def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set patch_masks {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getName] eq $patch_bottom_layer} {
    set inside 1
  }
  if {$inside && [$layer getType] in {ROUTING CUT}} {
    lappend patch_masks [$layer getName]
  }
  if {[$layer getName] eq $patch_top_layer} {
    break
  }
}

set log [open $reports/patch_edits.rpt w]
proc note {text} {
  global log
  puts "patch: $text"
  puts $log $text
  flush $log
}
proc fail {text} {
  note "FAIL $text"
  error "patch: $text"
}
note "start $start_def"
note "patch $patch_file"
note "masks $patch_masks"

# ----------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------
# Names may stand in the patch as the netlist writes them or as the DEF
# escapes them
proc find_object {kind name} {
  global block
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {\\ {}} $name]]
  }
  return $found
}

proc find_pin {text line_number} {
  set slash [string last / $text]
  if {$slash < 1} {
    fail "line $line_number: '$text' is not INST/PIN"
  }
  set inst [find_object Inst [string range $text 0 $slash-1]]
  if {$inst eq "NULL"} {
    fail "line $line_number: no instance [string range $text 0 $slash-1]"
  }
  set iterm [$inst findITerm [string range $text $slash+1 end]]
  if {$iterm eq "NULL"} {
    fail "line $line_number: [$inst getName] ([[$inst getMaster] getName]) has no pin [string range $text $slash+1 end]"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_tie_net {net} {
  global tie_cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_cells} {
      return 1
    }
  }
  return 0
}

proc shape_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# ----------------------------------------------------------------
# Edits
# ----------------------------------------------------------------
set placements {}
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set changed {}
set cut_pins {}
set channel [open $patch_file]
set line_number 0
foreach line [split [read $channel] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cut {
      if {[llength $words] != 2} {
        fail "line $line_number: cut takes INST/PIN: $line"
      }
      set iterm [find_pin [lindex $words 1] $line_number]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "line $line_number: [pin_name $iterm] is on no net"
      }
      $iterm disconnect
      dict set changed [$net getName] $net
      lappend cut_pins $iterm
      note "edit $line_number: cut [pin_name $iterm] from [$net getName]"
    }
    join {
      if {[llength $words] != 3} {
        fail "line $line_number: join takes INST/PIN NET: $line"
      }
      set iterm [find_pin [lindex $words 1] $line_number]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {![is_tie_net $old]} {
          fail "line $line_number: [pin_name $iterm] is on [$old getName]; cut it first"
        }
        $iterm disconnect
        dict set changed [$old getName] $old
        note "edit $line_number: [pin_name $iterm] leaves tie net [$old getName]"
      }
      set net [find_object Net [lindex $words 2]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $words 2]]
        $net setSigType SIGNAL
        note "edit $line_number: new net [$net getName]"
      } elseif {[$net isSpecial]} {
        fail "line $line_number: [$net getName] is a supply net"
      }
      $iterm connect $net
      dict set changed [$net getName] $net
      note "edit $line_number: join [pin_name $iterm] to [$net getName]"
    }
    default {
      fail "line $line_number: unknown edit: $line"
    }
  }
}
close $channel
if {![dict size $changed]} {
  fail "the patch holds no edit"
}

# ----------------------------------------------------------------
# Connection checks
# ----------------------------------------------------------------
# Every changed net with a load has one driver, and no cut input is left
# open
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads && $drivers != 1} {
    fail "net $name has $drivers drivers and $loads loads"
  }
  if {!$loads} {
    note "net $name keeps no load"
  }
}
foreach iterm $cut_pins {
  if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
    fail "input [pin_name $iterm] is left open"
  }
}

# A changed net loses its wire and is routed again on the patch's masks
# alone, so a net with wire on another mask can't be patched
dict for {name net} $changed {
  set outside [lmap layer [shape_layers $net] { if {$layer in $patch_masks} continue; set layer }]
  if {[llength $outside]} {
    fail "net $name has wire on [join [lsort $outside] {, }], which the patch may not change"
  }
}

# ----------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------
# The router moves neighbours and clock trunks of the nets that it routes,
# whatever their wire type or dont_touch. Every other net becomes a supply
# of its own shapes, which it leaves in place.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "held $held nets"

# The router takes fill for metal that it must keep clear of, and the fill
# leaves this session anyway: the finish step clears it off the new wires.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# ----------------------------------------------------------------
# Route
# ----------------------------------------------------------------
# Router options of the tool at hand, such as a cure of antennas by metal
# alone
set patch_route_options {}
if {[info exists ::env(PATCH_HOOK)]} {
  source $::env(PATCH_HOOK)
}
set lowest [[[$tech findLayer $patch_bottom_layer] getUpperLayer] getUpperLayer]
set_routing_layers -signal [$lowest getName]-$patch_top_layer
proc route_changed {} {
  global patch_bottom_layer patch_top_layer patch_route_options reports
  global_route -congestion_report_file $reports/patch_congestion.rpt
  detailed_route -bottom_routing_layer $patch_bottom_layer -top_routing_layer $patch_top_layer \
    -output_drc $reports/patch_drc.rpt {*}$patch_route_options
}
route_changed

# ----------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------
# A changed net that breaks the antenna rules takes the nearest free spare
# diode by metal and is routed again, up to patch_rounds times
proc free_diodes {} {
  global block
  set free {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_diode_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      lappend free $inst
    }
  }
  return $free
}
proc violations {net} {
  utl::redirectStringBegin
  set count [check_antennas -net [$net getName]]
  utl::redirectStringEnd
  return $count
}
for {set round 1} {$round <= $patch_rounds} {incr round} {
  set failing {}
  dict for {name net} $changed {
    if {[violations $net]} {
      lappend failing $net
    }
  }
  if {![llength $failing]} {
    break
  }
  set diodes [free_diodes]
  foreach net $failing {
    set gates [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set best ""
    set best_distance 0
    foreach diode $diodes {
      set dx [[$diode getBBox] xCenter]
      set dy [[$diode getBBox] yCenter]
      foreach gate $gates {
        set box [[$gate getInst] getBBox]
        set distance [expr {abs([$box xCenter] - $dx) + abs([$box yCenter] - $dy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $diode
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      fail "net [$net getName] breaks the antenna rules and no free spare diode is left"
    }
    [$best findITerm A] connect $net
    set diodes [lmap diode $diodes { if {$diode eq $best} continue; set diode }]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    note [format "antenna round %d: %s joins [$net getName], %.1f um from its nearest gate" $round \
      [$best getName] [expr {double($best_distance) / $dbu}]]
  }
  route_changed
}
set left 0
dict for {name net} $changed {
  set count [violations $net]
  if {$count} {
    note "antenna: $name breaks the rules"
  }
  incr left $count
}
if {$left} {
  fail "$left changed nets break the antenna rules after [expr {$round - 1}] rounds of diodes"
}

# ----------------------------------------------------------------
# Route checks
# ----------------------------------------------------------------
# The router leaves no marker, may add, move or resize no cell, and keeps
# the new wires on the patch's masks. A marker at a spare's pin most often
# means that held wires hem the pin in, and another group may serve.
set channel [open $reports/patch_drc.rpt]
set markers [regexp -all -inline -line {^\s*bbox = .*$} [read $channel]]
close $channel
foreach marker $markers {
  note "router marker: [string trim $marker]"
}
if {[llength $markers]} {
  fail "[llength $markers] router markers left on the changed nets ($reports/patch_drc.rpt)"
}
set moved 0
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $placements [$inst getName]]} {
    fail "the router added [$inst getName]"
  }
  if {[dict get $placements [$inst getName]] ne $now} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $placements]} {
  fail "$moved cells moved and [expr {[dict size $placements] - [llength [$block getInsts]]}] removed by the router"
}
set length 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail "net $name is not routed"
    }
    note "route: $name has no wire"
    continue
  }
  set outside [lmap layer [shape_layers $net] { if {$layer in $patch_masks} continue; set layer }]
  if {[llength $outside]} {
    fail "net $name was routed on [join $outside {, }]"
  }
  set um [expr {[$wire getLength] / double($dbu)}]
  set length [expr {$length + $um}]
  note [format "route: %s %.1f um on %s" $name $um [join [lsort [shape_layers $net]] " "]]
}
note [format "routed %d nets, %.1f um" [dict size $changed] $length]

# ----------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------
# Only the changed nets leave this session: the held nets' shapes are
# dropped, and the DEF's net section then holds the changed nets alone.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
set channel [open $build_dir/patch_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
write_def $build_dir/patch_routed.def
close $log
