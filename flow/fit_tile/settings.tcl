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
# The core holds the synthesized cells, flops at scan size, at 60%. Its
# height over width follows the planned 680 x 720 um tile. The margins are
# whole tracks across and a whole row up.
set utilization    0.60
set aspect_ratio   [expr {720.0 / 680.0}]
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
