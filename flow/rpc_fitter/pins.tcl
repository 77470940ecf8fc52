# ---------------------------------------------------------------
# pins.tcl : top-level pins by edge
# ---------------------------------------------------------------

# Pins are fixed at the floorplan, from the outline that it derives.
# Placement reads this file again and then finds nothing left to place.
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced == 0} {
  return
}

proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc hit_ports {layer} {
  return [ports_matching "hit${layer}_data*" "hit${layer}_end" "hit${layer}_valid" "hit${layer}_ready"]
}

# Pins are 1 um deep from the die edge and six tracks apart, Metal3 on
# upright edges and Metal2 on flat ones.
set pin_tracks 6
set pin_depth  1.0

proc pin_pitch {edge} {
  if {$edge eq "upright"} {
    return [expr {$::pin_tracks * $::track_pitch_y}]
  }
  return [expr {$::pin_tracks * $::track_pitch_x}]
}

proc place_along {ports edge edge_position inward first {inset 0.0}} {
  set across [expr {$edge_position + $inward * ($::pin_depth / 2 + $inset)}]
  set pitch  [pin_pitch $edge]
  set along  [expr {round($first / $pitch) * $pitch}]
  foreach port $ports {
    if {$edge eq "upright"} {
      place_pin -pin_name $port -layer Metal3 -location [list $across $along] \
        -pin_size [list $::pin_depth 0.2]
    } else {
      place_pin -pin_name $port -layer Metal2 -location [list $along $across] \
        -pin_size [list 0.2 $::pin_depth]
    }
    set along [expr {$along + $pitch}]
  }
}

proc span {ports edge} {
  return [expr {[llength $ports] * [pin_pitch $edge]}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $store_master} {
    lappend stores [$inst getName]
  }
}
set stores [lsort -dictionary $stores]

# ----------------------------------------------------------------
# Hit streams on the notch edges
# ----------------------------------------------------------------
# Layers 0 to 2 enter on the upright notch edge, each beside the band under
# its own cluster store but clear of the inner corner. Layers 3 to 5 enter
# on the flat notch edge, from the inner corner outward.
set corner_clearance [expr {2 * $core_margin}]

# The database closes the notch with an obstruction on every layer, which a
# pin on the notch edge would touch. Those pins stand back from the edge by
# their layer's spacing, which the router otherwise reports as a short.
set tech [ord::get_db_tech]
set upright_inset [expr {double([[$tech findLayer Metal3] getSpacing]) / $dbu}]
set flat_inset    [expr {double([[$tech findLayer Metal2] getSpacing]) / $dbu}]

foreach layer {0 1 2} {
  set store_bottom [expr {double([[[$block findInst [lindex $stores $layer]] getBBox] yMin]) / $dbu}]
  set ports [hit_ports $layer]
  set first [expr {$store_bottom - $store_band / 2 - [span $ports upright] / 2}]
  set first [expr {max($first, $notch_y + $corner_clearance)}]
  place_along $ports upright $notch_x -1 $first $upright_inset
}

set hit_group_gap 20.0
set first [expr {$notch_x + $corner_clearance}]
foreach layer {3 4 5} {
  set ports [hit_ports $layer]
  place_along $ports flat $notch_y -1 $first $flat_inset
  set first [expr {$first + [span $ports flat] + $hit_group_gap}]
}

# ----------------------------------------------------------------
# Track stream and clocks on the bottom edge
# ----------------------------------------------------------------
# Clocks and the reset sit in the middle, under the output merger, with the
# track word on either side.
set clock_ports [ports_matching clk cfg_clk rst_n]
set track_ports [ports_matching trk_valid trk_ready trk_data*]
set track_half  [expr {[llength $track_ports] / 2}]
set track_low   [lrange $track_ports 0 [expr {$track_half - 1}]]
set track_high  [lrange $track_ports $track_half end]

set clock_gap 20.0
set first [expr {$die_width / 2 - [span $clock_ports flat] / 2}]
place_along $clock_ports flat 0 1 $first
place_along $track_low   flat 0 1 [expr {$first - $clock_gap - [span $track_low flat]}]
place_along $track_high  flat 0 1 [expr {$first + [span $clock_ports flat] + $clock_gap}]

# ----------------------------------------------------------------
# Register port and test on the left edge
# ----------------------------------------------------------------
# The register port sits above the cluster stores, where the register file
# has room. Test pins sit low, beside tile 0 and the bottom strip, which
# carry the tiles' chains.
set store_top 0.0
foreach store $stores {
  set store_top [expr {max($store_top, double([[[$block findInst $store] getBBox] yMax]) / $dbu)}]
}
set register_ports [ports_matching cfg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_err reg_rdata*]
place_along $register_ports upright 0 1 [expr {$store_top + $store_band}]

set test_ports [ports_matching scan_en test_mode {scan_in\[[0-7]\]} {scan_out\[[0-7]\]}]
place_along $test_ports upright 0 1 [expr {$core_margin + $bottom_strip}]

# Each tile's four chains enter and leave on the bottom edge under the
# middle of that tile, beside the tile's own scan pins. From the left edge,
# the chains of the far tiles ran 3.5 mm and missed their budget in the
# functional mode in five rebuilds.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles [$inst getName]
  }
}
foreach tile [lsort -dictionary $tiles] {
  regexp {([0-9]+)$} $tile -> number
  set ports {}
  foreach kind {scan_in scan_out} {
    for {set bit [expr {8 + 4 * $number}]} {$bit < 12 + 4 * $number} {incr bit} {
      lappend ports "${kind}\\\[$bit\\\]"
    }
  }
  set box [[$block findInst $tile] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_along [ports_matching {*}$ports] flat 0 1 [expr {$middle - [span $ports flat] / 2}]
}
