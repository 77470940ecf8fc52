# ---------------------------------------------------------------
# tools.mk : the team's synthesis, layout and proof tools
# ---------------------------------------------------------------

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQUIV_TOOL := eqcheck

# Each tool answers with its version, or CI stops
TOOL_VERSIONS = $(SYNTH_TOOL) --version && $(PNR_TOOL) --version && $(EQUIV_TOOL) --version && poppy --version

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
# tools/synth.tcl reads the level from DESIGN, RTL_FILES, SDC_FILE and the
# views from the kit settings of the layout flow.
SYNTH         = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl flow/common/kit.tcl

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------
# Each stage is one session on a stage script of flow/common, and each own
# check of a layout one session on its script of scripts/
PNR       = $(PNR_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit
CHECK_PNR = $(PNR_TOOL) -no_splash -threads $(CHECK_THREADS) -exit

# The patch stage runs at PATCH_THREADS, with laypnr's router options in
# its hook
PATCH_PNR = $(PNR_TOOL) -no_splash -threads $(PATCH_THREADS) -exit
PATCH_ENV = PATCH_HOOK=tools/patch_hook.tcl

# The top's routed repair takes laypnr settings of its own
rpc_fitter_PNR_ENV   = ECO_HOOK=tools/eco_hook.tcl
rpc_fitter_ECO_HOOKS = tools/eco_hook.tcl

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------
# tools/equiv.sh LEVEL NETLIST FOLDER proves a layout netlist against the RTL
EQUIV = tools/equiv.sh
# The verdict line of a proof that finds a difference
EQUIV_DIFFERENCE = 'Verdict: NOT-EQUIVALENT'
