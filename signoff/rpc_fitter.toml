# ---------------------------------------------------------------
# rpc_fitter.toml : sign-off configuration of the top level
# ---------------------------------------------------------------
include = "signoff/rpc_fitter.limits.toml"
design  = "designs/rpc_fitter.json"
patience = 4

[files]
synth = "build/rpc_fitter/synth.v"
def   = "build/rpc_fitter/final.def"
gds   = "build/rpc_fitter/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rpc_fitter.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rpc_fitter.sdc"]
vars = { MODE = "shift" }

# Memories and the hardened partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "fit_tile"
lef  = "build/fit_tile/fit_tile.lef"
gds  = "build/fit_tile/final.gds"
lib  = { slow = "build/fit_tile/fit_tile_slow.lib", typical = "build/fit_tile/fit_tile_typ.lib", fast = "build/fit_tile/fit_tile_fast.lib" }
report = "build/signoff/fit_tile/report.json"

# Port budgets in the mode that the locked limits leave open
[[timing.port]]
name      = ["hit*"]
modes     = ["shift"]
input_ns  = [0.0, 2.55]
output_ns = [0.0, 2.55]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["trk_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Scan added in the layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "outside resets, asserted asynchronously and released through reset synchronizers"

# Register port handshake between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.answer_level", "u_register_port.request_level", "u_register_file.core_alive"]
reason = "four-phase request and answer levels, and the clk domain's running state, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.request_write", "u_register_port.request_wdata", "u_register_port.request_addr"]
to     = ["u_register_file.write", "u_register_file.wdata", "u_register_file.address"]
reason = "request fields load only when a request starts outside the port's reset, and hold until the next start, so they are stable from the rise of the request level until the clk side, which loads them only after its synchronized copy of the level rises, has taken them"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.answer_rdata", "u_register_file.answer_err"]
to     = ["u_register_port.reg_rdata", "u_register_port.reg_err"]
reason = "answer fields held stable while the answer level is up; the cfg side loads them only after its synchronized copy of the level rises"


# One-bit register arrays of the builder
[[retimed]]
registers = [
  "u_candidate_builder.pair_valid_q*",
  "u_candidate_builder.engine_free*",
  "u_candidate_builder.g_layer*.g_search.u_search.entry_valid*",
  "u_candidate_builder.g_layer*.g_search.u_search.pair_valid*",
  "u_candidate_builder.g_layer*.g_seed.u_seed.queue_valid*",
  "u_candidate_builder.g_layer*.g_seed.u_seed.queue_last*",
]
reason = "The comparison reads each one-bit unpacked array of the RTL as a vector with element 0 in its top bit, while synthesis names each flop of such an array by its element index. The comparison then pairs these flops with the wrong elements, and 2,771 builder registers that read them differ. With these flops set aside the comparison proves every other register of the top. The equivalence proof of the final netlist against the RTL, which make signoff runs in its equiv step and which fails the run on a difference, checks these flops."
