# ---------------------------------------------------------------
# pins.tcl : top-level pins by edge
# ---------------------------------------------------------------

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

# Pins are 1 um deep from the die edge and six tracks apart. Vertical
# edges take Metal3 and horizontal edges Metal2.
set pin_tracks 6

proc place_along {ports edge edge_position inward first} {
  set depth 1.0
  set across [expr {$edge_position + $inward * $depth / 2}]
  if {$edge eq "vertical"} {
    set pitch $::track_pitch_y
  } else {
    set pitch $::track_pitch_x
  }
  set along [snap_down $first $pitch]
  foreach port $ports {
    if {$edge eq "vertical"} {
      place_pin -pin_name $port -layer Metal3 -location [list $across $along] \
        -pin_size [list $depth 0.2]
    } else {
      place_pin -pin_name $port -layer Metal2 -location [list $along $across] \
        -pin_size [list 0.2 $depth]
    }
    set along [expr {$along + $::pin_tracks * $pitch}]
  }
}

proc span {ports edge} {
  if {$edge eq "vertical"} {
    return [expr {[llength $ports] * $::pin_tracks * $::track_pitch_y}]
  }
  return [expr {[llength $ports] * $::pin_tracks * $::track_pitch_x}]
}

proc hit_ports {layer} {
  return [ports_matching "hit${layer}_data*" "hit${layer}_end" "hit${layer}_valid" "hit${layer}_ready"]
}

# ----------------------------------------------------------------
# Hit streams on the notch edges
# ----------------------------------------------------------------
# Layers 0 to 2 enter on the vertical notch edge, each beside the band under
# its own cluster store but clear of the inner corner. Layers 3 to 5 enter
# on the horizontal notch edge, from the inner corner outward.
set corner_clearance [expr {2 * $core_margin}]

foreach layer {0 1 2} {
  set store [[ord::get_db_block] findInst [lindex $stores $layer]]
  set band_middle [expr {double([[$store getBBox] yMin]) / $dbu - $store_band / 2}]
  set ports [hit_ports $layer]
  set first [expr {$band_middle - [span $ports vertical] / 2}]
  set first [expr {max($first, $notch_y + $corner_clearance)}]
  place_along $ports vertical $notch_x -1 $first
}

set hit_group_gap 20.0
set first [expr {$notch_x + $corner_clearance}]
foreach layer {3 4 5} {
  set ports [hit_ports $layer]
  place_along $ports horizontal $notch_y -1 $first
  set first [expr {$first + [span $ports horizontal] + $hit_group_gap}]
}

# ----------------------------------------------------------------
# Track stream and clocks on the bottom edge
# ----------------------------------------------------------------
# Clocks and the reset sit in the middle, under the output merger, with the
# track word on either side.
set bottom_middle [expr {$die_width / 2}]
set clock_ports [ports_matching clk cfg_clk rst_n]
set track_ports [ports_matching trk_valid trk_ready trk_data*]
set track_half  [expr {[llength $track_ports] / 2}]
set track_low   [lrange $track_ports 0 [expr {$track_half - 1}]]
set track_high  [lrange $track_ports $track_half end]

set clock_gap 20.0
set first [expr {$bottom_middle - [span $clock_ports horizontal] / 2}]
place_along $clock_ports horizontal 0 1 $first
place_along $track_low horizontal 0 1 [expr {$first - $clock_gap - [span $track_low horizontal]}]
place_along $track_high horizontal 0 1 [expr {$first + [span $clock_ports horizontal] + $clock_gap}]

# ----------------------------------------------------------------
# Register port and test on the left edge
# ----------------------------------------------------------------
# The register port sits above the cluster stores, where the register file
# has room. Test pins sit low, near tile 0 and the bottom strip that carry
# the tiles' chains.
set store_top 0
foreach store $stores {
  set bbox [[[ord::get_db_block] findInst $store] getBBox]
  set store_top [expr {max($store_top, double([$bbox yMax]) / $dbu)}]
}
set register_ports [ports_matching cfg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_err reg_rdata*]
place_along $register_ports vertical 0 1 [expr {$store_top + $store_band}]

set test_ports [ports_matching scan_en test_mode scan_in* scan_out*]
place_along $test_ports vertical 0 1 [expr {$core_bottom + $bottom_strip}]
