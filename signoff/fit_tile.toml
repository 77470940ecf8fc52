# ---------------------------------------------------------------
# fit_tile.toml : sign-off configuration of the fit partition
# ---------------------------------------------------------------
include = "signoff/fit_tile.limits.toml"
design  = "designs/fit_tile.json"
patience = 2

[files]
synth = "build/fit_tile/synth.v"
def   = "build/fit_tile/final.def"
gds   = "build/fit_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fit_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fit_tile.sdc"]
vars = { MODE = "shift" }

# Memories of the top, which the bench around the tile simulates
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Bench at the tile's own ports, for the fields that the top drops
[[extra_bench]]
top       = "tb_fit_tile"
files     = ["model/fitter_model_pkg.sv", "tb/bench_pkg.sv", "tb/tb_fit_tile.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=tile +seed=21", "+test=tile +seed=22"]

# Tile ports, timed against the top's registers beside them
[[timing.port]]
name      = ["fit_*", "setting_*", "rst_n"]
input_ns  = [0.0, 1.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["stall"]
input_ns  = [0.0, 0.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["res_*", "refit_*"]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["*"]
driver    = "sg13g2_buf_4"
load_ff   = 10

# The tile's clock gates take their test enable from scan_en, and the top
# bypasses the reset synchronizer ahead of rst_n, so test_mode is unread here
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "kept for the common test port list of the tiles; no tile logic depends on test mode"

# Scan added in the layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
