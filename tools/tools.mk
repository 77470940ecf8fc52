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
# Each stage is one session on a stage script of flow/common
PNR      = $(PNR_TOOL) -no_splash -threads $(THREADS) -exit

# laypnr's repair stops where a step gains less slack than it costs in area.
# The top's routed repair stopped so with 77 endpoints short and room for
# 246% more cells, so the top lets a step spend 20% of area per period.
rpc_fitter_PNR_ENV = PNR_AREA_PER_PERIOD=20

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------
# tools/equiv.sh LEVEL NETLIST FOLDER proves a layout netlist against the RTL
EQUIV = tools/equiv.sh
