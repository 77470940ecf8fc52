# rpc_fitter: top level of the RPC cluster timing fitter, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 67000                      # planned cells of the top level's own logic, from the synthesis of the frozen RTL (66,373)

[limits]
ir_drop_pct = 1.8                  # the top's share of the 3% per rail; the tile holds 1.2

[routing]
top_layer = "TopMetal1"            # Metal1 to Metal5 and TopMetal1; TopMetal2 is the chip grid's
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.30                # crossings between clk and cfg_clk, and the asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [0.0, 2.55]
output_ns = [0.0, 2.55]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "candidates_per_kcycle_at_six_lanes"
value = "bench_candidates_per_kcycle * 6 / bench_lanes"
min = 800

[[goal]]
figure = "bench_refit_permille"
min = 250

[[goal]]
figure = "bench_latency_cycles"
max = 56

[[goal]]
figure = "die_area_um2"
max = 14610000                     # the L's bounding box at 52% starting utilization, fixed at RTL freeze (3820.32 x 3823.68 um)
