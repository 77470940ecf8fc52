# ---------------------------------------------------------------
# settings.tcl : layout settings of the top
# ---------------------------------------------------------------

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------
# The die is an L, with the notch at the upper right for the TDC block.
# The bottom leg holds the bottom strip, the tile row and the table strip,
# the left leg the cluster stores and the front end.
set die_width      3000.0
set die_height     2780.0
set notch_width    1460.0
set notch_height   1575.0
set core_margin    20.0

# Planned instance area over the core of the L, tiles and SRAMs included
set utilization    0.52

set tile_master    fit_tile
set store_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set table_master   RM_IHPSG13_1P_64x64_c2_bm_bist

# Heights of the logic bands beside the macros, and the plain channel
# between tiles
set bottom_strip   100.0
set tile_channel   40.0
set table_band     95.0
set table_gap      40.0
set store_band     100.0
set macro_halo     20.0

set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set keepouts [list [list $notch_x $notch_y $die_width $die_height]]

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------
# TopMetal2 is the chip grid's, so nothing of the top is drawn on it
set signal_layers  Metal2-TopMetal1
set clock_layers   Metal2-TopMetal1
set top_layer      TopMetal1

set layer_adjustments {
  Metal2    0.65
  Metal3    0.50
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
set place_density  0.68

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
# Eight chains of the top's own on scan_in and scan_out bits 0 to 7, the
# last on the register port's clock
set scan_chains {
  clk     {0 1 2 3 4 5 6}
  cfg_clk {7}
}
set scan_pair_pattern *stage1*
