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

# Tile ports, timed against the top's registers beside them
[[timing.port]]
name      = ["*"]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan added in the layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
