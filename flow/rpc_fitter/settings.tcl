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
set utilization    0.52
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
# over the tiles carries the coefficient bus along the strip and each
# tile's register stage, the one between the table rows the SRAM pins and
# their capture registers.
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

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
set place_density  0.68

# ----------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------
# SRAMs are clocked this much ahead of their leaf of the tree, through a
# buffer of their own. Their read data then has 1 ns more, their inputs
# 1 ns less of over 3 ns of slack, and their hold needs no padding.
set sram_clock_advance 1.0
set sram_clock_buffer  sg13g2_buf_8

# The SRAMs' port clocks; their BIST clocks stay tied off
set sram_clock_pins    {A_CLK B_CLK}

# Repair keeps setup slack in hand for what routed wires add over the
# estimates, which long nets across the L make larger than in the tile
set repair_setup_margin 0.20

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

# ----------------------------------------------------------------
# Clock distribution
# ----------------------------------------------------------------
# The trunk runs from the clock port along the bottom strip and up the tile
# channel over the port into the table strip and the left leg. Each tap
# drives the registers and clock gates of one region, and the tree builder
# grows a tree below each tap only. Regions are boxes in um, taken in turn.
# The leg's lower region ends at the top edge of the store columns, so that
# its tree stays in the bands between the stores.
set clock_trunk_buffer sg13g2_buf_16
set clock_regions {
  strip_west  {0    0    1906 124}
  strip_east  {1906 0    3820 124}
  table_west  {0    124  1906 1700}
  table_east  {1906 124  3820 1700}
  leg_low     {0    1700 3820 2340}
  leg_high    {0    2340 3820 3820}
}

# Median insertion from the tile's clock pin to its registers at the slow
# corner, read in flat timing of the finished tile (run 013). The tile taps
# are delayed until pin arrival plus this meets the top's register median.
set tile_clock_insertion    1.15

# Routed minus placed estimate of each tap's register median at the slow
# corner, from the finished top built with this trunk before the figures
# were added. The bottom strip is crowded and routes slower than estimated,
# the left leg faster. The tap balance aims at the routed medians.
set clock_tap_corrections {
  strip_west   0.12
  strip_east   0.12
  table_west   0.00
  table_east   0.13
  leg_low      0.00
  leg_high    -0.12
  u_tile0      0.06
  u_tile1      0.07
  u_tile2      0.08
  u_tile3      0.08
}

# Early taps get delay buffers until their register median is within the
# tolerance of the latest tap's. An SRAM's early tap may miss its aim by
# the SRAM tolerance. The long branches to the SRAMs route about 0.1 ns
# faster than estimated, so their aim is that much later.
set clock_delay_buffer      sg13g2_buf_4
set clock_balance_tolerance 0.04
set clock_balance_rounds    40
set sram_clock_tolerance    0.05
set sram_clock_correction  -0.10

# The gated nets' trees stay local to their registers and take buffers up
# to buf_8; the taps' trees take the whole list. With buf_16 throughout, the
# output merger's gated trees crowded the bottom strip (run 014).
set clock_pass_buffers {
  {{sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} sg13g2_buf_8}
  {{sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} sg13g2_buf_16}
}
