# ---------------------------------------------------------------
# settings.tcl : layout settings of the top
# ---------------------------------------------------------------

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------
# The die is an L, with the notch at the upper right for the TDC block. Its
# bottom leg holds the bottom strip, the tile row and the table strip, and
# its left leg the cluster stores and the front end. The outline is fixed:
# it is the one that the planned utilization of 52% gave at RTL freeze, so
# that a change in cell count moves utilization and not the die.
set die_width      3820.32
set die_height     3823.68
set notch_width    1626.24
set notch_height   2184.00
set core_margin    20.0

set tile_master    fit_tile
set store_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set table_master   RM_IHPSG13_1P_64x64_c2_bm_bist

# Bands of logic beside the macros, the plain channel between tiles and the
# room at the ends of the tile row and between the store columns. The band
# over the tiles carries the coefficient bus along the strip to the tiles'
# pins, the one between the table rows the SRAM pins and their capture
# registers.
set bottom_strip   100.0
set tile_channel   40.0
set tile_end       60.0
set tile_band      240.0
set table_band     160.0
set table_gap      40.0
set store_band     100.0
set store_channel  94.0
set macro_halo     20.0

# Inputs that a maximum delay alone bounds
set asynchronous_inputs {rst_n cfg_rst_n}

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------
# TopMetal2 is the chip grid's, so nothing of the top is drawn on it
set signal_layers  Metal2-TopMetal1
set clock_layers   Metal2-TopMetal1
set top_layer      TopMetal1

# The coefficient bus runs along the table strip to all four tiles, so the
# top keeps more of Metal3 for it than the tile does.
set layer_adjustments {
  Metal2    0.50
  Metal3    0.30
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}

# Reset trees and the clock trunk route at double spacing. The router's
# coupling estimate had up to 15 core reset nets near the point where a
# switching neighbour could flip them (release 1.1).
set spaced_nets {reset_tree*_net clock_trunk_* clock_tap_* clock_delay_*}

# So do nets into asynchronous reset pins whose pins span more than
# spaced_pin_span um, the buffered ties that hold the resets of unreset
# flops among them, which a coupling estimate on sign-off's fast extraction
# put at 0.60 of the supply at single spacing.
set spaced_pins     {RESET_B SET_B}
set spaced_pin_span 50.0

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
set place_density  0.68

# Spare groups: every standard cell within spare_radius (um, Manhattan) of
# a whole group, and spare_share of the final standard-cell area, which the
# tree and repair raise by about spare_growth after placement. The margin
# allows for the spread of a group and for legalization; cells are counted
# in bins of spare_bin um.
set spare_radius     200
set spare_margin     35
set spare_bin        20
set spare_share      0.022
set spare_share_max  0.030
set spare_growth     1.15

# ----------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------
# SRAMs are clocked this much ahead of their leaf of the tree, through a
# buffer of their own. Their read data then has 1 ns more, their inputs
# 1 ns less of over 3 ns of slack, and their hold needs no padding. The
# buffer drives the long way from the tree to the SRAM, and a buf_8 there
# left up to five SRAM clock pins over the typical slew bound in rebuilds.
set sram_clock_advance   1.0
set sram_clock_buffer    sg13g2_buf_16
set sram_clock_tolerance 0.10

# Median insertion from a tile's clock pin to its registers at the slow
# corner, from flat timing of the finished tile (run 013), the tolerance of
# a tile's registers ahead of the top's median, and the cell that delays a
# tile's clock pin
set tile_clock_insertion   1.15
set tile_clock_tolerance   0.06
set tile_clock_delay_buffer sg13g2_buf_4

# The SRAMs' port clocks; their BIST clocks stay tied off
set sram_clock_pins    {A_CLK B_CLK}

# Repair keeps setup slack in hand for what routed wires add over the
# estimates, which long nets across the L make larger than in the tile
set repair_setup_margin 0.20

# Slew bound of the top's nets at every corner, against the library's
# 2.5 ns. Release 1.1's near-critical paths carried 1.2 to 2.0 ns slews on
# single-drive cells driving 100 to 250 fF across the die.
set max_data_slew 0.60

# Capacitance and slew headroom in the routed repair, in percent. Sign-off's
# extraction put a coefficient capture flop at 304 fF against its 300 fF limit
# after a repair without headroom (run 012).
set eco_design_margin 10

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
