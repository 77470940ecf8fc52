# fit_tile: the fit partition, four instances at the top, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the planned 16,000 cells

[limits]
ir_drop_pct = 1.2                  # the tile's share of the 3% per rail; the top holds 1.8

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"
max = 830000                       # the tile outline at 60% starting utilization, fixed at RTL freeze (885.12 x 937.44 um)
