# ---------------------------------------------------------------
# check_spares.tcl : spare cell groups, share and reach
# ---------------------------------------------------------------

# Spare groups are found by their names, spare_<group>_<member>, with the
# group a three-digit index. Every group holds the same 19 cells. The
# distance of a standard cell to a spare is taken between cell centres, in
# x plus y, since a patch is routed along both axes. Macros, fill and the
# spares themselves need no spare. The share counts every standard cell but
# fill, spares included.
#
# LAYOUT is the level's finished database and DESIGN its name. LAYOUT_EDIT,
# where given, is read after the layout to plant a fault. SPARES_REPORT
# receives the list of spares with their places. The exit status is 1 when
# an item fails.

set flow_dir [file normalize flow/common]
source $flow_dir/kit.tcl
set design $::env(DESIGN)
set layout $::env(LAYOUT)
set report $::env(SPARES_REPORT)

# Worst distance to the nearest spare of each kind, in um, by level
set targets {
  fit_tile   {distance_max 120.0}
  rpc_fitter {distance_max 200.0}
}
set distance_max [dict get $targets $design distance_max]

# Spare area against the standard cells, in percent
set share_min       1.5
set share_max       3.0
set share_preferred {1.5 2.5}

# Members of a group and their masters
set members {
  nand2_0  sg13g2_nand2_1
  nand2_1  sg13g2_nand2_1
  nor2_0   sg13g2_nor2_1
  nor2_1   sg13g2_nor2_1
  inv_0    sg13g2_inv_2
  inv_1    sg13g2_inv_2
  buf      sg13g2_buf_4
  aoi      sg13g2_a21oi_1
  oai      sg13g2_o21ai_1
  mux      sg13g2_mux2_1
  xnor     sg13g2_xnor2_1
  dff      sg13g2_sdfrbpq_1
  tielo_0  sg13g2_tielo
  tielo_1  sg13g2_tielo
  tielo_2  sg13g2_tielo
  tielo_3  sg13g2_tielo
  tiehi    sg13g2_tiehi
  diode_0  sg13g2_antennanp
  diode_1  sg13g2_antennanp
}
set kinds {nand2 nor2 inv buf aoi oai mux xnor dff tielo tiehi diode}

read_db $layout

# A planted fault edits the layout here
if {[info exists ::env(LAYOUT_EDIT)] && $::env(LAYOUT_EDIT) ne ""} {
  source $::env(LAYOUT_EDIT)
}

set block  [ord::get_db_block]
set units  [expr {double([$block getDbUnitsPerMicron])}]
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
# Cells
# ----------------------------------------------------------------
# Standard cells go into square bins with the corners of the box that
# their centres span; spares go into a list of their kind.
set bin_size   [expr {round(25.0 * $units)}]
set bins       [dict create]
set groups     [dict create]
set spares     [dict create]
set cell_count 0
set unknown    {}
set cell_area  0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]
      || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]

  if {[regexp {^spare_([0-9]{3})_(.+)$} $name -> group member]} {
    if {![dict exists $members $member]} {
      lappend unknown $name
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict set groups $group $member $inst
    dict lappend spares [regsub {_[0-9]+$} $member {}] [list $x $y $inst]
    continue
  }

  incr cell_count
  set key [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] x0 y0 x1 y1 cells
    dict set bins $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] \
      [expr {max($y1, $y)}] [lappend cells [list $x $y $inst]]]
  } else {
    dict set bins $key [list $x $y $x $y [list [list $x $y $inst]]]
  }
}

# ----------------------------------------------------------------
# Groups
# ----------------------------------------------------------------
set incomplete {}
dict for {group present} $groups {
  set lacking {}
  foreach {member master} $members {
    if {![dict exists $present $member]} {
      lappend lacking $member
    } elseif {[[[dict get $present $member] getMaster] getName] ne $master} {
      lappend lacking "$member as [[[dict get $present $member] getMaster] getName]"
    } elseif {![[dict get $present $member] isPlaced]} {
      lappend lacking "$member unplaced"
    }
  }
  if {[llength $lacking]} {
    lappend incomplete "spare_$group lacks [join $lacking {, }]"
  }
}
foreach name $unknown {
  lappend incomplete "$name is no member"
}
set group_size [expr {[llength $members] / 2}]
judge groups [expr {[dict size $groups] && ![llength $incomplete]}] \
  "[dict size $groups] groups of $group_size cells, [llength $incomplete] incomplete[expr {[llength $incomplete] ? ": " : ""}][join [lrange $incomplete 0 4] {; }]"

# ----------------------------------------------------------------
# Share
# ----------------------------------------------------------------
set spare_count 0
dict for {kind places} $spares {
  incr spare_count [llength $places]
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
lassign $share_preferred preferred_min preferred_max
set preferred [expr {$share >= $preferred_min && $share <= $preferred_max ? "inside" : "outside"}]
judge share [expr {$share >= $share_min && $share <= $share_max}] \
  [format "%d spares, %.1f um2, %.2f%% of %.1f um2 of standard cells without fill, %.1f to %.1f%% allowed, %s the preferred %.1f to %.1f%%" \
    $spare_count $spare_area $share $cell_area $share_min $share_max $preferred $preferred_min $preferred_max]

# ----------------------------------------------------------------
# Distance to the nearest spare of each kind
# ----------------------------------------------------------------
# Spares of a kind go into a coarse grid. For each bin of standard cells,
# the spare with the least distance to the bin's farthest corner bounds the
# search, and only the spares within that bound of the bin's box are
# candidates for its cells.
set grid_size [expr {round(100.0 * $units)}]
set die       [$block getDieArea]
set die_span  [expr {max([$die dx], [$die dy]) / $grid_size + 2}]

proc grid_spares {grid x0 y0 x1 y1} {
  global grid_size
  set found {}
  for {set column [expr {$x0 / $grid_size}]} {$column <= $x1 / $grid_size} {incr column} {
    for {set row [expr {$y0 / $grid_size}]} {$row <= $y1 / $grid_size} {incr row} {
      if {[dict exists $grid [list $column $row]]} {
        lappend found {*}[dict get $grid [list $column $row]]
      }
    }
  }
  return $found
}

proc far_distance {x y x0 y0 x1 y1} {
  expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}
}

proc near_distance {x y x0 y0 x1 y1} {
  expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}
}

foreach kind $kinds {
  if {![dict exists $spares $kind]} {
    judge distance_$kind 0 "no spare of this kind"
    continue
  }
  set grid [dict create]
  foreach place [dict get $spares $kind] {
    lassign $place x y
    dict lappend grid [list [expr {$x / $grid_size}] [expr {$y / $grid_size}]] $place
  }

  set worst -1
  set worst_cell ""
  set worst_spare ""
  set beyond 0
  set limit [expr {$distance_max * $units}]
  dict for {key bin} $bins {
    lassign $bin x0 y0 x1 y1 cells

    # Nearest grid ring that holds a spare
    set found {}
    for {set ring 0} {![llength $found] && $ring <= $die_span} {incr ring} {
      set reach [expr {$ring * $grid_size}]
      set found [grid_spares $grid [expr {$x0 - $reach}] [expr {$y0 - $reach}] \
        [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
    if {![llength $found]} {
      error "check_spares: no $kind spare within the die's span of the cells at $x0 $y0"
    }
    set bound Inf
    foreach place $found {
      lassign $place x y
      set bound [expr {min($bound, [far_distance $x $y $x0 $y0 $x1 $y1])}]
    }

    set candidates {}
    foreach place [grid_spares $grid [expr {$x0 - $bound}] [expr {$y0 - $bound}] \
                     [expr {$x1 + $bound}] [expr {$y1 + $bound}]] {
      lassign $place x y
      if {[near_distance $x $y $x0 $y0 $x1 $y1] <= $bound} {
        lappend candidates $place
      }
    }

    foreach cell $cells {
      lassign $cell cell_x cell_y
      set nearest Inf
      foreach place $candidates {
        lassign $place x y
        set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set spare [lindex $place 2]
        }
      }
      if {$nearest > $limit} {
        incr beyond
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [lindex $cell 2]
        set worst_spare $spare
      }
    }
  }

  if {$worst < 0} {
    judge distance_$kind 0 "no standard cell to measure from"
    continue
  }
  set worst_um [expr {$worst / $units}]
  judge distance_$kind [expr {$worst_um <= $distance_max}] \
    [format "worst %.1f um from %s to %s, %d of %d cells farther, %d spares, at most %.0f um" $worst_um \
      [string map {\\ {}} [$worst_cell getName]] [$worst_spare getName] $beyond $cell_count \
      [llength [dict get $spares $kind]] $distance_max]
}

# ----------------------------------------------------------------
# List of spares
# ----------------------------------------------------------------
set rows {}
dict for {group present} $groups {
  dict for {member inst} $present {
    lassign [$inst getLocation] x y
    lappend rows [format "%-22s %-18s %10.3f %10.3f  %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / $units}] [expr {$y / $units}] spare_$group]
  }
}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "# Spare cells of $design, generated by scripts/check_spares.tcl from [file tail $layout]"
puts $channel "# x and y: placed origin of the cell in um, as in the DEF"
puts $channel [format "# %-20s %-18s %10s %10s  %s" instance master x y group]
foreach row [lsort $rows] {
  puts $channel $row
}
close $channel
puts "check_spares: [llength $rows] spares listed in $report"

puts "check_spares: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
