# ---------------------------------------------------------------
# settings.tcl : layout settings of the fit partition
# ---------------------------------------------------------------

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------
# Inputs bounded only by a maximum delay; every tile input is timed on clk
set asynchronous_inputs {}

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------
# The outline is fixed at the one that 60% starting utilization, flops at
# scan size, and the planned tile's height over width gave at RTL freeze.
# The margins are whole tracks across and a whole row up.
set die_width      885.12
set die_height     937.44
set margin_x       3.36
set margin_y       3.78

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------
set signal_layers  Metal2-Metal5
set clock_layers   Metal2-Metal5
set top_layer      Metal5

# Global routing keeps room on the crowded lower layers
set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
set place_density  0.68

# Spare groups: every standard cell within spare_radius (um, Manhattan) of
# a whole group, and spare_share of the final standard-cell area, which the
# tree and repair raise by about spare_growth after placement. The margin
# allows for the spread of a group and for legalization; cells are counted
# in bins of spare_bin um.
set spare_radius     120
set spare_margin     20
set spare_bin        10
set spare_share      0.022
set spare_share_max  0.030
set spare_growth     1.15

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
# One clock domain, four chains on scan_in and scan_out bits 0 to 3
set scan_chains {
  clk {0 1 2 3}
}
set scan_pair_pattern *stage1*

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# The skew bound keeps the port registers near the mean arrival that the
# port budgets count from (2% of the period)
set clock_max_skew        0.12

# Repair aims past zero slack, because sign-off's extracted wires differ
# from the flow's estimate. The names differ from the SDC's own margins,
# which the constraints set in the same scope.
set repair_setup_margin   0.10
set repair_hold_margin    0.10
