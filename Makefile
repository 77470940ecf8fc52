# ---------------------------------------------------------------
# Makefile : synthesis and layout of each level
# ---------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# The layout stages repeat exactly only at one thread count, so they keep
# the release's; THREADS serves the sign-off command and CI
LAYOUT_THREADS ?= 6
THREADS        ?= 8
CHECK_THREADS  ?= 2
BUILD         ?= build
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_DIR   ?= /opt/signoff
PYTHON_EXE    ?= /opt/eda/bin/python3
export LAYOUT_THREADS THREADS PLATFORM_DIR

# The layout stages run in the flow's own mode; only the timing reports
# choose a sign-off mode
unexport MODE

include tools/tools.mk

.PHONY: help FORCE
help:
	@echo "Stages of the fit partition, each from the database of the one before:"
	@echo "  make tile-synth      synthesis at the slow corner"
	@echo "  make tile-floorplan  outline, tracks, pins and scan flops"
	@echo "  make tile-pdn        power grid"
	@echo "  make tile-place      placement, scan chains and repair"
	@echo "  make tile-cts        clock tree, port budgets and repair at both corners"
	@echo "  make tile-groute     global route, repair and antenna diodes"
	@echo "  make tile-route      detailed route"
	@echo "  make tile-eco        timing repair on the routed tile and its extracted wires"
	@echo "  make tile-finish     fill, final netlist, parasitics and GDS"
	@echo "  make tile-check      floorplan and scan targets on the placed tile"
	@echo "  make tile-equiv      placed netlist against the RTL"
	@echo "  make tile-early      sign-off's early checks on the placed tile"
	@echo "  make tile-timing     setup and hold of the placed tile in each mode"
	@echo "  make tile-views      abstract and timing views of the finished tile"
	@echo "  make tile-image      floorplan picture of the last layout"
	@echo "The top level has the same stages as top-synth, top-floorplan and so on."
	@echo "  make top-flat        stall and coefficient bus timed flat with the tile"
	@echo "  make top-clocks      clock arrivals across both levels, one corner a session"
	@echo "  make top-sram-inputs no SRAM input moves between clock edges"
	@echo "  make fill-timing     setup and hold of both levels with their metal fill"
	@echo "  make extraction-compare  the flow's extraction against sign-off's, worst setup ends"
	@echo "  make reset-coupling  coupled noise on the top's reset nets, fast corner"
	@echo "  make spares          spare groups, their share and reach on both levels"
	@echo "  make spares-fault    the spare check on a copy of the tile with broken groups"
	@echo "  make check-faults    the layout checks on their planted faults"
	@echo "  make antenna-strict  antenna rules without credit for late diodes, both GDS"
	@echo "  make density         the kit's density rules on both levels, fill included"
	@echo "  make density-fault   the density rules on a copy of the tile without fill"
	@echo "  make handoff         GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "  make handoff-faults  the view check and the SDC comparison on their planted faults"
	@echo "  make signoff         both levels to GDS, the sign-off command and own checks"
	@echo "  make top-eco-trial   eco/trial.patch on the top's release, then its sign-off"
	@echo "  make top-eco-trial-layout  the trial's patch stage and timing, without sign-off"
	@echo "  make top-eco-trial-checks  stricter antennas, density, fill timing, reset coupling on the trial"
	@echo "  make top-eco-faults  the release check and the patch stage on their planted faults"
	@echo "  make ci              the flow that CI runs"

FORCE:

# ----------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------
# $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the content of the
# inputs or the words change, so that a stage follows content, not dates.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Sources of a design, from its design file where there is one
design_files = $(shell jq -r '.files[]' designs/$(1).json 2>/dev/null)

# Cell views and caption of the floorplan pictures
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IMAGE_RUN ?= commit $(shell git rev-parse --short HEAD)

# ----------------------------------------------------------------
# Levels
# ----------------------------------------------------------------
# $(call level_flow,PREFIX,DESIGN) makes the targets PREFIX-synth,
# PREFIX-floorplan, PREFIX-pdn, PREFIX-place, PREFIX-cts, PREFIX-groute,
# PREFIX-route, PREFIX-eco, PREFIX-finish, PREFIX-views, PREFIX-check,
# PREFIX-equiv, PREFIX-early, PREFIX-timing and PREFIX-image for DESIGN.
# DESIGN_ROUTED names the routed stage that is finished (route or eco),
# DESIGN_HANDOFF the stage that the views are written from, and DESIGN_LAST
# the stage that the checks, timing and picture read.
# The level gives DESIGN_RTL, DESIGN_RESETS, DESIGN_CLOCKS, DESIGN_BLACKBOXES
# (hardened blocks inside it) and, where it holds macros, DESIGN_MACRO_LEFS,
# DESIGN_MACRO_GDS and DESIGN_MACRO_LIBS_SLOW, _TYP and _FAST.
define level_flow
$(2)_BUILD   ?= $$(BUILD)/$(2)
$(2)_SDC     ?= constraints/$(2).sdc
$(2)_LEVEL   := flow/$(2)
$(2)_COMMON  := flow/common/kit.tcl flow/common/setup.tcl $$($(2)_SDC) $$($(2)_LEVEL)/settings.tcl
$(2)_ENV      = DESIGN=$(2) LEVEL_DIR=$$($(2)_LEVEL) BUILD_DIR=$$($(2)_BUILD) SDC_FILE=$$($(2)_SDC) \
                RTL_FILES="$$($(2)_RTL)" RESET_INPUTS="$$($(2)_RESETS)" \
                MACRO_LEFS="$$($(2)_MACRO_LEFS)" MACRO_GDS="$$($(2)_MACRO_GDS)" \
                MACRO_LIBS_SLOW="$$($(2)_MACRO_LIBS_SLOW)" \
                MACRO_LIBS_FAST="$$($(2)_MACRO_LIBS_FAST)" MACRO_LIBS_TYP="$$($(2)_MACRO_LIBS_TYP)" \
                CLOCKS="$$($(2)_CLOCKS)" BLACKBOXES="$$($(2)_BLACKBOXES)" SIGNOFF_SDC_DIR=$$(SIGNOFF_DIR) \
                $$($(2)_PNR_ENV)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-check $(1)-equiv $(1)-early $(1)-image
.PHONY: $(1)-timing $(1)-views $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-fix $(1)-finish
$(1)-synth:     $$($(2)_BUILD)/synth.v
$(1)-floorplan: $$($(2)_BUILD)/floorplan.odb
$(1)-pdn:       $$($(2)_BUILD)/pdn.odb
$(1)-place:     $$($(2)_BUILD)/place.odb
$(1)-cts:       $$($(2)_BUILD)/cts.odb
$(1)-groute:    $$($(2)_BUILD)/groute.odb
$(1)-route:     $$($(2)_BUILD)/route.odb
$(1)-eco:       $$($(2)_BUILD)/eco.odb
$(1)-finish:    $$($(2)_BUILD)/final.odb

# Synthesis
$$($(2)_BUILD)/synth.stamp: FORCE
	$$(call stamp,$$@,$$($(2)_RTL) $$($(2)_SDC) $$(SYNTH_SCRIPTS) $$($(2)_MACRO_LIBS_SLOW),$$(SYNTH) $$($(2)_RESETS) $$($(2)_BLACKBOXES))

$$($(2)_BUILD)/synth.v: $$($(2)_BUILD)/synth.stamp
	@mkdir -p $$($(2)_BUILD)/logs $$($(2)_BUILD)/reports
	$$($(2)_ENV) $$(SYNTH) 2>&1 | tee $$($(2)_BUILD)/logs/synth.log

# Floorplan
$$($(2)_BUILD)/floorplan.stamp: $$($(2)_BUILD)/synth.v FORCE
	$$(call stamp,$$@,$$< $$($(2)_COMMON) flow/common/floorplan.tcl flow/common/scan_swap.tcl \
	  $$($(2)_LEVEL)/floorplan.tcl $$($(2)_LEVEL)/pins.tcl,$$(PNR))

$$($(2)_BUILD)/floorplan.odb: $$($(2)_BUILD)/floorplan.stamp
	$$($(2)_ENV) $$(PNR) flow/common/floorplan.tcl 2>&1 | tee $$($(2)_BUILD)/logs/floorplan.log

# Power grid
$$($(2)_BUILD)/pdn.stamp: $$($(2)_BUILD)/floorplan.odb FORCE
	$$(call stamp,$$@,$$($(2)_BUILD)/floorplan.def $$($(2)_COMMON) flow/common/pdn.tcl \
	  $$($(2)_LEVEL)/pdn.tcl,$$(PNR))

$$($(2)_BUILD)/pdn.odb: $$($(2)_BUILD)/pdn.stamp
	$$($(2)_ENV) $$(PNR) flow/common/pdn.tcl 2>&1 | tee $$($(2)_BUILD)/logs/pdn.log

# Placement
$$($(2)_BUILD)/place.stamp: $$($(2)_BUILD)/pdn.odb FORCE
	$$(call stamp,$$@,$$($(2)_BUILD)/pdn.def $$($(2)_COMMON) flow/common/place.tcl \
	  flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/spare_sites.py $$($(2)_LEVEL)/pins.tcl \
	  $$(wildcard $$($(2)_LEVEL)/post_place.tcl $$($(2)_LEVEL)/reset_tree.tcl),$$(PNR))

$$($(2)_BUILD)/place.odb: $$($(2)_BUILD)/place.stamp
	$$($(2)_ENV) $$(PNR) flow/common/place.tcl 2>&1 | tee $$($(2)_BUILD)/logs/place.log

# Clock tree
$$($(2)_BUILD)/cts.stamp: $$($(2)_BUILD)/place.odb FORCE
	$$(call stamp,$$@,$$($(2)_BUILD)/place.def $$($(2)_COMMON) flow/common/cts.tcl \
	  $$(wildcard $$($(2)_LEVEL)/pre_tree.tcl $$($(2)_LEVEL)/post_tree.tcl),$$(PNR))

$$($(2)_BUILD)/cts.odb: $$($(2)_BUILD)/cts.stamp
	$$($(2)_ENV) $$(PNR) flow/common/cts.tcl 2>&1 | tee $$($(2)_BUILD)/logs/cts.log

# Global route
$$($(2)_BUILD)/groute.stamp: $$($(2)_BUILD)/cts.odb FORCE
	$$(call stamp,$$@,$$($(2)_BUILD)/cts.def $$($(2)_COMMON) flow/common/groute.tcl \
	  $$(wildcard $$($(2)_LEVEL)/pre_antenna.tcl),$$(PNR))

$$($(2)_BUILD)/groute.odb: $$($(2)_BUILD)/groute.stamp
	$$($(2)_ENV) $$(PNR) flow/common/groute.tcl 2>&1 | tee $$($(2)_BUILD)/logs/groute.log

# Detailed route
$$($(2)_BUILD)/route.stamp: $$($(2)_BUILD)/groute.odb FORCE
	$$(call stamp,$$@,$$($(2)_BUILD)/groute.def $$($(2)_COMMON) flow/common/route.tcl \
	  flow/common/extract.tcl flow/common/fill.tcl flow/common/scale_spef.py,$$(PNR))

$$($(2)_BUILD)/route.odb: $$($(2)_BUILD)/route.stamp
	$$($(2)_ENV) $$(PNR) flow/common/route.tcl 2>&1 | tee $$($(2)_BUILD)/logs/route.log

# Timing repair on the routed database and its extracted wires
$$($(2)_BUILD)/eco.stamp: $$($(2)_BUILD)/route.odb FORCE
	$$(call stamp,$$@,$$($(2)_BUILD)/route.def $$($(2)_COMMON) flow/common/eco.tcl \
	  flow/common/extract.tcl flow/common/fill.tcl flow/common/scale_spef.py $$($(2)_ECO_HOOKS),$$(PNR))

$$($(2)_BUILD)/eco.odb: $$($(2)_BUILD)/eco.stamp
	$$($(2)_ENV) $$(PNR) flow/common/eco.tcl 2>&1 | tee $$($(2)_BUILD)/logs/eco.log

# Diodes at the pins that a level lists in antenna_fixes.txt, on the
# routed and repaired database
$(1)-fix: $$($(2)_BUILD)/fix.odb
$$($(2)_BUILD)/fix.stamp: $$($(2)_BUILD)/eco.odb FORCE
	$$(call stamp,$$@,$$($(2)_BUILD)/eco.def $$($(2)_COMMON) flow/common/fix.tcl \
	  flow/common/extract.tcl flow/common/fill.tcl flow/common/scale_spef.py $$($(2)_LEVEL)/antenna_fixes.txt,$$(PNR))

$$($(2)_BUILD)/fix.odb: $$($(2)_BUILD)/fix.stamp
	$$($(2)_ENV) $$(PNR) flow/common/fix.tcl 2>&1 | tee $$($(2)_BUILD)/logs/fix.log

# Fill, final netlist, parasitics and GDS, from the routed stage that the
# level names
$(2)_ROUTED ?= route
$$($(2)_BUILD)/final.stamp: $$($(2)_BUILD)/$$($(2)_ROUTED).odb FORCE
	$$(call stamp,$$@,$$($(2)_BUILD)/$$($(2)_ROUTED).def $$($(2)_COMMON) flow/common/finish.tcl flow/common/fill.tcl \
	  flow/common/extract.tcl flow/common/scale_spef.py flow/common/stream_gds.py $$($(2)_MACRO_GDS),$$(PNR))

$$($(2)_BUILD)/final.odb: $$($(2)_BUILD)/final.stamp
	$$($(2)_ENV) ROUTED_STAGE=$$($(2)_ROUTED) $$(PNR) flow/common/finish.tcl 2>&1 \
	  | tee $$($(2)_BUILD)/logs/finish.log

# Abstract and timing views, one session a corner, of the hand-off layout
$(2)_LAST    ?= place
$(2)_HANDOFF ?= $$($(2)_LAST)
$(1)-views: $$($(2)_BUILD)/$(2).lef

$$($(2)_BUILD)/views.stamp: $$($(2)_BUILD)/$$($(2)_HANDOFF).odb FORCE
	$$(call stamp,$$@,$$($(2)_BUILD)/$$($(2)_HANDOFF).def $$($(2)_COMMON) flow/common/views.tcl,$$(PNR))

$$($(2)_BUILD)/$(2).lef: $$($(2)_BUILD)/views.stamp
	for corner in slow typ fast; do \
	  $$($(2)_ENV) STAGE=$$($(2)_HANDOFF) VIEW_CORNER=$$$$corner $$(PNR) flow/common/views.tcl \
	    2>&1 | tee $$($(2)_BUILD)/logs/views_$$$$corner.log; \
	done

# Checks of the last layout
$(1)-check: $$($(2)_BUILD)/$$($(2)_LAST).odb
	$$($(2)_ENV) LAYOUT_DEF=$$($(2)_BUILD)/$$($(2)_LAST).def FLOORPLAN_NETLIST=$$($(2)_BUILD)/synth.v \
	  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $$($(2)_BUILD)/logs/check_floorplan.log

$(1)-equiv: $$($(2)_BUILD)/$$($(2)_LAST).odb
	$$($(2)_ENV) $$(EQUIV) $$($(2)_BUILD)/$$($(2)_LAST).v $$($(2)_BUILD)/equiv 2>&1 \
	  | tee $$($(2)_BUILD)/logs/equiv.log

$(1)-early: $$($(2)_BUILD)/$$($(2)_LAST).odb
	signoff run signoff/$(2).toml --early $$($(2)_BUILD)/$$($(2)_LAST).def

# Timing of the last layout in each sign-off mode
$(1)-timing: $$($(2)_BUILD)/$$($(2)_LAST).odb
	for mode in func shift; do \
	  $$($(2)_ENV) STAGE=$$($(2)_LAST) MODE=$$$$mode $$(PNR) flow/common/timing.tcl \
	    > $$($(2)_BUILD)/logs/timing_$$$$mode.log 2>&1; \
	done
	cat $$($(2)_BUILD)/reports/$$($(2)_LAST)_timing_*.rpt

# Floorplan picture of the last layout, or of DESIGN_IMAGE_DEF from another
# build, into DESIGN_IMAGE in 128 colours to stay small. The caption names
# the level, the stage and IMAGE_RUN.
$(2)_IMAGE_STAGE = $$(basename $$(notdir $$(or $$($(2)_IMAGE_DEF),$$($(2)_LAST))))
$(2)_IMAGE      ?= $$($(2)_BUILD)/reports/$(2)_$$($(2)_IMAGE_STAGE).png
$(1)-image: $$(or $$($(2)_IMAGE_DEF),$$($(2)_BUILD)/$$($(2)_LAST).odb)
	@mkdir -p $$($(2)_BUILD)/reports $$(dir $$($(2)_IMAGE))
	$$(PYTHON_EXE) scripts/layout_image.py $$(or $$($(2)_IMAGE_DEF),$$($(2)_BUILD)/$$($(2)_LAST).def) \
	  $$($(2)_BUILD)/reports/layout.png "$(2) $$($(2)_IMAGE_STAGE) layout, $$(IMAGE_RUN)" \
	  $$(IMAGE_LEFS) $$(filter %.lef,$$($(2)_MACRO_LEFS))
	magick $$($(2)_BUILD)/reports/layout.png -dither None -colors 128 PNG8:$$($(2)_IMAGE)
endef

# ----------------------------------------------------------------
# Fit partition
# ----------------------------------------------------------------
fit_tile_RTL    ?= $(or $(call design_files,fit_tile),rtl/fitter_pkg.sv rtl/clock_gate.sv \
                     $(filter-out rtl/fit_tile.sv,$(wildcard rtl/fit_*.sv)) rtl/fit_tile.sv)
fit_tile_RESETS ?= rst_n
fit_tile_CLOCKS ?= clk
fit_tile_ROUTED  ?= eco
fit_tile_HANDOFF ?= final

$(eval $(call level_flow,tile,fit_tile))

# ----------------------------------------------------------------
# Top level
# ----------------------------------------------------------------
# The kit's macro views, from the kit's flow copy where it has one, as
# sign-off takes them. The tiles enter as the partition's own views once it
# has written them, and as black boxes until then.
SRAM_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macro_view  = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)$(3) $(SRAM_DIR)/$(2)/$(1)$(3)))
rpc_fitter_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

rpc_fitter_RTL    ?= $(or $(call design_files,rpc_fitter),rtl/fitter_pkg.sv \
                       $(filter-out rtl/fitter_pkg.sv,$(wildcard rtl/*.sv)))
rpc_fitter_RESETS ?= rst_n cfg_rst_n
rpc_fitter_CLOCKS ?= clk cfg_clk
rpc_fitter_BLACKBOXES ?= fit_tile
rpc_fitter_ROUTED     ?= fix
rpc_fitter_MACRO_LEFS ?= $(foreach sram,$(rpc_fitter_SRAMS),$(call macro_view,$(sram),lef,.lef)) \
                         $(wildcard $(fit_tile_BUILD)/fit_tile.lef)
rpc_fitter_MACRO_GDS  ?= $(foreach sram,$(rpc_fitter_SRAMS),$(call macro_view,$(sram),gds,.gds)) \
                         $(fit_tile_BUILD)/$(fit_tile_HANDOFF).gds
rpc_fitter_MACRO_LIBS_SLOW ?= $(foreach sram,$(rpc_fitter_SRAMS),$(call macro_view,$(sram),lib,_slow_1p08V_125C.lib)) \
                              $(wildcard $(fit_tile_BUILD)/fit_tile_slow.lib)
rpc_fitter_MACRO_LIBS_TYP  ?= $(foreach sram,$(rpc_fitter_SRAMS),$(call macro_view,$(sram),lib,_typ_1p20V_25C.lib)) \
                              $(wildcard $(fit_tile_BUILD)/fit_tile_typ.lib)
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C
rpc_fitter_MACRO_LIBS_FAST ?= $(foreach sram,$(rpc_fitter_SRAMS),$(call macro_view,$(sram),lib,_fast_1p32V_m55C.lib)) \
                              $(wildcard $(fit_tile_BUILD)/fit_tile_fast.lib)

$(eval $(call level_flow,top,rpc_fitter))

# ----------------------------------------------------------------
# Flat timing of the top with the tile
# ----------------------------------------------------------------
# The top's final netlist is linked with the tile's in all four instances,
# on the parasitics that sign-off extracted from both final layouts, one
# session a mode and a corner. FLAT_TOP_DIR, FLAT_TILE_DIR and FLAT_SIGNOFF
# may point at another build's layouts and sign-off folders.
.PHONY: top-flat
FLAT_TOP_DIR    ?= $(rpc_fitter_BUILD)
FLAT_TILE_DIR   ?= $(fit_tile_BUILD)
FLAT_SIGNOFF    ?= $(BUILD)/signoff
FLAT_REPORTS    ?= $(rpc_fitter_BUILD)/reports
FLAT_TOP         = $(FLAT_TOP_DIR)/final
FLAT_TILE        = $(FLAT_TILE_DIR)/$(fit_tile_HANDOFF)
FLAT_SPEF_SLOW   = parasitics/slow_1p08V_125C.spef
FLAT_SPEF_FAST   = parasitics/fast_1p32V_m40C.spef
FLAT_SPEFS       = $(foreach level,rpc_fitter fit_tile,$(foreach spef,$(FLAT_SPEF_SLOW) $(FLAT_SPEF_FAST), \
                     $(FLAT_SIGNOFF)/$(level)/$(spef)))
FLAT_ENV         = SRAM_LEFS="$(foreach sram,$(rpc_fitter_SRAMS),$(call macro_view,$(sram),lef,.lef))" \
                   SRAM_LIBS_SLOW="$(filter-out %fit_tile_slow.lib,$(rpc_fitter_MACRO_LIBS_SLOW))" \
                   SRAM_LIBS_FAST="$(filter-out %fit_tile_fast.lib,$(rpc_fitter_MACRO_LIBS_FAST))" \
                   TOP_NETLIST=$(FLAT_TOP).v TILE_NETLIST=$(FLAT_TILE).v \
                   TOP_SPEF_SLOW=$(FLAT_SIGNOFF)/rpc_fitter/$(FLAT_SPEF_SLOW) \
                   TOP_SPEF_FAST=$(FLAT_SIGNOFF)/rpc_fitter/$(FLAT_SPEF_FAST) \
                   TILE_SPEF_SLOW=$(FLAT_SIGNOFF)/fit_tile/$(FLAT_SPEF_SLOW) \
                   TILE_SPEF_FAST=$(FLAT_SIGNOFF)/fit_tile/$(FLAT_SPEF_FAST)

top-flat: $(FLAT_TOP).odb $(FLAT_TILE).odb $(FLAT_SPEFS)
	@mkdir -p $(FLAT_REPORTS) $(rpc_fitter_BUILD)/logs
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(FLAT_ENV) MODE=$$mode CORNER=$$corner REPORT=$(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.rpt \
	      $(CHECK_PNR) scripts/flat_timing.tcl > $(rpc_fitter_BUILD)/logs/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    cat $(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.rpt || status=1; \
	  done; \
	done > $(FLAT_REPORTS)/flat_timing.rpt; \
	cat $(FLAT_REPORTS)/flat_timing.rpt; \
	exit $$status

# Clock arrivals across both levels, one session a corner: the SRAM port
# clocks' lead and the tiles' insertion against the top's registers
.PHONY: top-clocks
top-clocks: $(FLAT_TOP).odb $(FLAT_TILE).odb
	@mkdir -p $(rpc_fitter_BUILD)/reports
	status=0; \
	for corner in slow fast; do \
	  $(FLAT_ENV) CORNER=$$corner REPORT=$(rpc_fitter_BUILD)/reports/flat_clocks_$$corner.rpt \
	    $(CHECK_PNR) scripts/flat_clocks.tcl > $(rpc_fitter_BUILD)/logs/flat_clocks_$$corner.log 2>&1 || status=1; \
	  cat $(rpc_fitter_BUILD)/reports/flat_clocks_$$corner.rpt || status=1; \
	done; \
	exit $$status

# The slow corner once more with a late store clock (tests/cases/flat_clocks_bad.tcl)
.PHONY: top-clocks-fault
top-clocks-fault: $(FLAT_TOP).odb $(FLAT_TILE).odb
	scripts/expect_failure.sh $(BUILD)/faults/flat_clocks.log \
	  '^FAIL sram_lead: g_layer\[3\]\.u_clusterer\.u_store\.u_macro/A_CLK leads by -' -- \
	  env $(FLAT_ENV) CORNER=slow REPORT=$(BUILD)/faults/flat_clocks.rpt \
	    FLAT_CLOCKS_EDIT=tests/cases/flat_clocks_bad.tcl $(CHECK_PNR) scripts/flat_clocks.tcl

# The flat timing once more in func mode with a planted slow stall copy and
# a tighter hold (tests/cases/flat_timing_bad.tcl), setup failing at the slow
# corner and hold at the fast one, and with one loaded net taken out of the
# top's parasitics (tests/cases/flat_spef_missing_net.tcl)
.PHONY: top-flat-fault
FLAT_FAULTS = $(BUILD)/faults
top-flat-fault: $(FLAT_TOP).odb $(FLAT_TILE).odb $(FLAT_SPEFS)
	@mkdir -p $(FLAT_FAULTS)
	status=0; \
	scripts/expect_failure.sh $(FLAT_FAULTS)/flat_timing_slow.log \
	  '^FAIL stall_tile\[2\] to gates setup: ' -- \
	  env $(FLAT_ENV) MODE=func CORNER=slow REPORT=$(FLAT_FAULTS)/flat_timing_slow.rpt \
	    FLAT_TIMING_EDIT=tests/cases/flat_timing_bad.tcl $(CHECK_PNR) scripts/flat_timing.tcl || status=1; \
	scripts/expect_failure.sh $(FLAT_FAULTS)/flat_timing_fast.log \
	  '^FAIL bus into u_tile[0-3] hold: ' -- \
	  env $(FLAT_ENV) MODE=func CORNER=fast REPORT=$(FLAT_FAULTS)/flat_timing_fast.rpt \
	    FLAT_TIMING_EDIT=tests/cases/flat_timing_bad.tcl $(CHECK_PNR) scripts/flat_timing.tcl || status=1; \
	tclsh tests/cases/flat_spef_missing_net.tcl $(FLAT_SIGNOFF)/rpc_fitter/$(FLAT_SPEF_SLOW) \
	  $(FLAT_FAULTS)/flat_missing_net.spef trk_ready || status=1; \
	scripts/expect_failure.sh $(FLAT_FAULTS)/flat_annotation.log \
	  '^FAIL unannotated driver trk_ready \(port, [1-9][0-9]* loads?\)' -- \
	  env $(FLAT_ENV) TOP_SPEF_SLOW=$(FLAT_FAULTS)/flat_missing_net.spef MODE=func CORNER=slow \
	    REPORT=$(FLAT_FAULTS)/flat_annotation.rpt $(CHECK_PNR) scripts/flat_timing.tcl || status=1; \
	rm -f $(FLAT_FAULTS)/flat_missing_net.spef; \
	exit $$status

# ----------------------------------------------------------------
# Timing with the metal fill
# ----------------------------------------------------------------
# Sign-off extracts each level without its metal fill, while the finish
# stage's extraction counts it. Each level's last layout is timed on that
# extraction in both modes at the slow and fast corners, one session each:
# every loaded driver must be annotated and no slack may be negative. Only a
# finished layout (LEVEL_LAST=final) holds fill. FILL_TIMING_DIR takes the
# reports, and FILL_SPEF_DIR may hold other extractions of the same layouts
# (LEVEL/STAGE_CORNER.spef). FILL_TIMING_LEVELS may leave a level out.
.PHONY: fill-timing fill-timing-fault
FILL_TIMING_DIR    ?= $(BUILD)/fill_timing
FILL_SPEF_DIR      ?=
FILL_TIMING_LEVELS ?= fit_tile rpc_fitter
fill_spef        = $(if $(FILL_SPEF_DIR),$(FILL_SPEF_DIR)/$(1),$($(1)_BUILD))/$($(1)_LAST)_$(2).spef
# $(call fill_timing_run,LEVEL,MODE,CORNER,REPORT,MORE) gives the command of one session
fill_timing_run  = $($(1)_ENV) MODE=$(2) CORNER=$(3) LAYOUT=$($(1)_BUILD)/$($(1)_LAST).odb \
                   SPEF=$(call fill_spef,$(1),$(3)) REPORT=$(4) $(5) $(CHECK_PNR) scripts/fill_timing.tcl

fill-timing:
	@mkdir -p $(FILL_TIMING_DIR)
	status=0; \
	$(foreach level,$(FILL_TIMING_LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call fill_timing_run,$(level),$(mode),$(corner),$(FILL_TIMING_DIR)/$(level)_$(mode)_$(corner).rpt) \
	    > $(FILL_TIMING_DIR)/$(level)_$(mode)_$(corner).log 2>&1 || status=1; \
	  cat $(FILL_TIMING_DIR)/$(level)_$(mode)_$(corner).rpt || status=1;))) \
	exit $$status

# The tile once more with the parasitics of one loaded net taken out
# (tests/cases/flat_spef_missing_net.tcl), and with clock uncertainties
# past its slack (tests/cases/fill_timing_bad.tcl), setup failing at the
# slow corner and hold at the fast one
FILL_FAULTS = $(FILL_TIMING_DIR)/faults
fill-timing-fault:
	@mkdir -p $(FILL_FAULTS)
	status=0; \
	tclsh tests/cases/flat_spef_missing_net.tcl $(call fill_spef,fit_tile,slow) \
	  $(FILL_FAULTS)/missing_net.spef rst_n || status=1; \
	scripts/expect_failure.sh $(FILL_FAULTS)/annotation.log \
	  '^FAIL unannotated driver rst_n \(port, [1-9][0-9]* loads?\)' -- \
	  env $(call fill_timing_run,fit_tile,func,slow,$(FILL_FAULTS)/annotation.rpt,SPEF=$(FILL_FAULTS)/missing_net.spef) \
	  || status=1; \
	rm -f $(FILL_FAULTS)/missing_net.spef; \
	scripts/expect_failure.sh $(FILL_FAULTS)/setup.log '^FAIL setup: worst slack -[0-9.]+ ns' -- \
	  env $(call fill_timing_run,fit_tile,func,slow,$(FILL_FAULTS)/setup.rpt,FILL_TIMING_EDIT=tests/cases/fill_timing_bad.tcl) \
	  || status=1; \
	scripts/expect_failure.sh $(FILL_FAULTS)/hold.log '^FAIL hold: worst slack -[0-9.]+ ns' -- \
	  env $(call fill_timing_run,fit_tile,func,fast,$(FILL_FAULTS)/hold.rpt,FILL_TIMING_EDIT=tests/cases/fill_timing_bad.tcl) \
	  || status=1; \
	exit $$status

# ----------------------------------------------------------------
# The flow's extraction against sign-off's
# ----------------------------------------------------------------
# Each level's routed stage before the fill (LEVEL_ROUTED) is timed at the
# slow corner in functional mode, once on sign-off's extraction of the
# finished layout, which reads no fill and so holds the same wires, and once
# on the flow's: the 200 worst setup ends of the first must agree within
# 0.02 ns on the second. EXTRACTION_SIGNOFF may point at another build's
# sign-off folder and EXTRACTION_SPEF_DIR at other extractions of the same
# layouts (LEVEL/STAGE_slow_bare.spef). EXTRACTION_DIR takes the reports.
.PHONY: extraction-compare extraction-compare-fault
EXTRACTION_DIR      ?= $(BUILD)/extraction
EXTRACTION_SIGNOFF  ?= $(BUILD)/signoff
EXTRACTION_SPEF_DIR ?=
extraction_spef      = $(if $(EXTRACTION_SPEF_DIR),$(EXTRACTION_SPEF_DIR)/$(1),$($(1)_BUILD))/$($(1)_ROUTED)_slow_bare.spef
# $(call extraction_run,LEVEL,SPEF,MORE) gives the command of one session
extraction_run       = $($(1)_ENV) MODE=func LAYOUT=$($(1)_BUILD)/$($(1)_ROUTED).odb LABEL="$(1) func" \
                       SPEF=$(2) ENDS=$(EXTRACTION_DIR)/$(1)_ends.tsv $(3) $(CHECK_PNR) scripts/extraction_compare.tcl

extraction-compare:
	@mkdir -p $(EXTRACTION_DIR)
	status=0; \
	$(foreach level,fit_tile rpc_fitter, \
	  $(call extraction_run,$(level),$(EXTRACTION_SIGNOFF)/$(level)/$(FLAT_SPEF_SLOW)) \
	    > $(EXTRACTION_DIR)/$(level)_signoff.log 2>&1 || status=1; \
	  $(PYTHON_EXE) scripts/spef_totals.py $(call extraction_spef,$(level)) \
	    $(EXTRACTION_SIGNOFF)/$(level)/$(FLAT_SPEF_SLOW) > $(EXTRACTION_DIR)/$(level)_totals.rpt || status=1; \
	  $(call extraction_run,$(level),$(call extraction_spef,$(level)),REFERENCE=$(EXTRACTION_DIR)/$(level)_ends.tsv \
	    REFERENCE_SPEF=$(EXTRACTION_SIGNOFF)/$(level)/$(FLAT_SPEF_SLOW) REPORT=$(EXTRACTION_DIR)/$(level).rpt) \
	    > $(EXTRACTION_DIR)/$(level).log 2>&1 || status=1; \
	  cat $(EXTRACTION_DIR)/$(level)_totals.rpt $(EXTRACTION_DIR)/$(level).rpt || status=1;) \
	exit $$status

# The tile's comparison on a copy of the flow's extraction with 10% more
# capacitance, from the ends that extraction-compare found
extraction-compare-fault:
	@mkdir -p $(EXTRACTION_DIR)/faults
	$(PYTHON_EXE) flow/common/scale_spef.py $(call extraction_spef,fit_tile) $(EXTRACTION_DIR)/faults/heavy.spef 1.0 1.10
	scripts/expect_failure.sh $(EXTRACTION_DIR)/faults/heavy.log \
	  '^FAIL fit_tile func: largest difference 0\.[0-9]+ ns over 0\.020 ns' -- \
	  env $(call extraction_run,fit_tile,$(EXTRACTION_DIR)/faults/heavy.spef,REFERENCE=$(EXTRACTION_DIR)/fit_tile_ends.tsv \
	    REFERENCE_SPEF=$(EXTRACTION_SIGNOFF)/fit_tile/$(FLAT_SPEF_SLOW) REPORT=$(EXTRACTION_DIR)/faults/heavy.rpt)
	rm -f $(EXTRACTION_DIR)/faults/heavy.spef

# ----------------------------------------------------------------
# Coupled noise on the top's reset nets
# ----------------------------------------------------------------
# Every reset tree net, and every net that reaches a RESET_B or SET_B pin,
# on sign-off's fast-corner extraction of the finished top: the noise that
# its aggressors couple in while its driver holds it must stay under half
# the supply. The fault run scales up the coupling of the most coupled
# reset tree net (tests/cases/reset_coupling_heavy.py).
.PHONY: reset-coupling reset-coupling-fault
RESET_COUPLING_DIR     ?= $(BUILD)/reset_coupling
RESET_COUPLING_SIGNOFF ?= $(BUILD)/signoff
RESET_COUPLING_DEF     ?= $(rpc_fitter_BUILD)/final.def
RESET_COUPLING_SPEF     = $(RESET_COUPLING_SIGNOFF)/rpc_fitter/$(FLAT_SPEF_FAST)
RESET_COUPLING_LIB      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

reset-coupling:
	@mkdir -p $(RESET_COUPLING_DIR)
	$(PYTHON_EXE) scripts/reset_coupling.py $(RESET_COUPLING_SPEF) $(RESET_COUPLING_DEF) \
	  $(RESET_COUPLING_LIB) --report $(RESET_COUPLING_DIR)/rpc_fitter.rpt

reset-coupling-fault:
	@mkdir -p $(RESET_COUPLING_DIR)/faults
	net=$$($(PYTHON_EXE) tests/cases/reset_coupling_heavy.py $(RESET_COUPLING_SPEF) \
	  $(RESET_COUPLING_DIR)/faults/heavy.spef); \
	status=0; \
	scripts/expect_failure.sh $(RESET_COUPLING_DIR)/faults/heavy.log "^FAIL coupling $$net: " -- \
	  $(PYTHON_EXE) scripts/reset_coupling.py $(RESET_COUPLING_DIR)/faults/heavy.spef \
	    $(RESET_COUPLING_DEF) $(RESET_COUPLING_LIB) || status=1; \
	rm -f $(RESET_COUPLING_DIR)/faults/heavy.spef; \
	exit $$status

# ----------------------------------------------------------------
# Congestion of the top's global route
# ----------------------------------------------------------------
# The tree stage's database routed again with the flow's layer adjustments
# and without them, and a picture of the overflowing edges of each
.PHONY: top-congestion
CONGESTION_DIR = $(rpc_fitter_BUILD)/congestion
top-congestion: $(rpc_fitter_BUILD)/cts.odb
	@mkdir -p $(CONGESTION_DIR)
	for scale in 1 0; do \
	  $(rpc_fitter_ENV) ADJUSTMENT_SCALE=$$scale CONGESTION_REPORT=$(CONGESTION_DIR)/scale_$$scale.rpt \
	    $(PNR) scripts/route_capacity.tcl > $(CONGESTION_DIR)/scale_$$scale.log 2>&1; \
	  grep -E 'GRT-9010|GRT-9011|Total  ' $(CONGESTION_DIR)/scale_$$scale.log | sed "s/^/scale $$scale: /"; \
	  if [ ! -f $(CONGESTION_DIR)/scale_$$scale.rpt ]; then \
	    grep -qE '^Total .* 0 / +0 / +0$$' $(CONGESTION_DIR)/scale_$$scale.log; \
	    : > $(CONGESTION_DIR)/scale_$$scale.rpt; \
	  fi; \
	  $(PYTHON_EXE) scripts/congestion_map.py $(rpc_fitter_BUILD)/cts.def $(CONGESTION_DIR)/scale_$$scale.rpt \
	    $(CONGESTION_DIR)/scale_$$scale.png $(filter %.lef,$(rpc_fitter_MACRO_LEFS)); \
	done

# ----------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------
# Each level's last layout: every spare group complete, the spares' share
# of the standard-cell area, and the distance from every standard cell to
# the nearest spare of each kind (scripts/check_spares.tcl). The list of
# spares with their places goes to LEVEL_spares.txt in the level's reports.
# The fault run removes one group's flop and moves every spare xnor gate
# into one corner of the tile (tests/cases/spares_bad.tcl).
.PHONY: spares spares-fault
# $(call spares_run,LEVEL,REPORT,MORE) gives the command of one session
spares_run = $($(1)_ENV) LAYOUT=$($(1)_BUILD)/$($(1)_LAST).odb SPARES_REPORT=$(2) $(3) \
             $(CHECK_PNR) scripts/check_spares.tcl

spares: $(fit_tile_BUILD)/$(fit_tile_LAST).odb $(rpc_fitter_BUILD)/$(rpc_fitter_LAST).odb
	@mkdir -p $(fit_tile_BUILD)/logs $(rpc_fitter_BUILD)/logs
	status=0; \
	$(foreach level,fit_tile rpc_fitter, \
	  $(call spares_run,$(level),$($(level)_BUILD)/reports/$(level)_spares.txt) 2>&1 \
	    | tee $($(level)_BUILD)/logs/spares.log || status=1;) \
	exit $$status

spares-fault: $(fit_tile_BUILD)/$(fit_tile_LAST).odb
	scripts/expect_failure.sh $(BUILD)/faults/spares_tile.log \
	  '^FAIL groups: .*spare_[0-9]+ lacks dff' '^FAIL distance_xnor: worst [0-9.]+ um' -- \
	  env $(call spares_run,fit_tile,$(BUILD)/faults/spares_tile.txt,LAYOUT_EDIT=tests/cases/spares_bad.tcl)

# ----------------------------------------------------------------
# SRAM inputs and the own layout checks' planted faults
# ----------------------------------------------------------------
# No SRAM input may move between clock edges: pin registers unreset, the
# rest of each cone reset only from the core reset, no port or tile output
# in a cone (specification, reset of the SRAMs). Only the top holds SRAMs.
.PHONY: top-sram-inputs check-faults
top-sram-inputs: $(rpc_fitter_BUILD)/$(rpc_fitter_LAST).odb
	@mkdir -p $(rpc_fitter_BUILD)/reports
	$(rpc_fitter_ENV) LAYOUT_DEF=$(rpc_fitter_BUILD)/$(rpc_fitter_LAST).def \
	  SRAM_REPORT=$(rpc_fitter_BUILD)/reports/sram_inputs.rpt \
	  $(CHECK_PNR) scripts/check_sram_inputs.tcl 2>&1 | tee $(rpc_fitter_BUILD)/logs/sram_inputs.log

# Each own layout check on its planted faults (tests/cases), on the last
# layout of each level: every fault must fail its own item. A spare flop
# put to use off the chains must fail the chain membership.
check-faults: $(fit_tile_BUILD)/$(fit_tile_LAST).odb $(rpc_fitter_BUILD)/$(rpc_fitter_LAST).odb spares-fault
	scripts/expect_failure.sh $(BUILD)/faults/floorplan_tile.log \
	  '^FAIL pin_sides: .*res_valid' '^FAIL chain_count' '^FAIL chain_membership: .*chain 2 breaks' \
	  '^FAIL layers: .*scan_en' -- \
	  env $(fit_tile_ENV) LAYOUT_DEF=$(fit_tile_BUILD)/$(fit_tile_LAST).def \
	    FLOORPLAN_NETLIST=$(fit_tile_BUILD)/synth.v LAYOUT_EDIT=tests/cases/check_floorplan_bad_layout.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl
	scripts/expect_failure.sh $(BUILD)/faults/floorplan_top.log \
	  '^FAIL keepouts: .*2 faults in the .* notch, [1-9][0-9]* cells in macro halos' '^FAIL pin_sides: .*hit3_valid' \
	  '^FAIL macro_orientation: .*1 turned' '^FAIL chain_clocks: .*chain 7' '^FAIL layers: .*TopMetal2' \
	  '^FAIL tile_channels: .*u_tile2 to u_tile3' -- \
	  env $(rpc_fitter_ENV) LAYOUT_DEF=$(rpc_fitter_BUILD)/$(rpc_fitter_LAST).def \
	    FLOORPLAN_NETLIST=$(rpc_fitter_BUILD)/synth.v LAYOUT_EDIT=tests/cases/check_floorplan_bad_top.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl
	scripts/expect_failure.sh $(BUILD)/faults/floorplan_spare.log \
	  '^FAIL chain_membership: [0-9]+ scan flops, 1 on no chain, [0-9]+ unused spare flops,.*spare_[0-9]+_dff on no chain' -- \
	  env $(fit_tile_ENV) LAYOUT_DEF=$(fit_tile_BUILD)/$(fit_tile_LAST).def \
	    FLOORPLAN_NETLIST=$(fit_tile_BUILD)/synth.v LAYOUT_EDIT=tests/cases/check_floorplan_spare_used.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl
	scripts/expect_failure.sh $(BUILD)/faults/outline_tile.log '^FAIL outline: die 885.12 x 937.44 um, settings die 885.12 x 941.22 um' -- \
	  env $(fit_tile_ENV) LAYOUT_DEF=$(fit_tile_BUILD)/$(fit_tile_LAST).def \
	    FLOORPLAN_NETLIST=$(fit_tile_BUILD)/synth.v SETTINGS_FILE=tests/cases/outline_bad_settings.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl
	$(PYTHON_EXE) tests/cases/floorplan_crowded.py $(fit_tile_BUILD)/synth.v $(BUILD)/faults/floorplan_crowded.v
	scripts/expect_failure.sh $(BUILD)/faults/utilization_tile.log '^FAIL utilization: 6[1-9]\.[0-9]% at the floorplan' -- \
	  env $(fit_tile_ENV) LAYOUT_DEF=$(fit_tile_BUILD)/$(fit_tile_LAST).def \
	    FLOORPLAN_NETLIST=$(BUILD)/faults/floorplan_crowded.v \
	    openroad -no_splash -exit scripts/check_floorplan.tcl
	scripts/expect_failure.sh $(BUILD)/faults/sram_inputs.log \
	  '^MISS .*A_ADDR\[0\]: pin register .* has a reset' '^MISS .*A_DIN\[0\]: input port hit5_data\[0\]' -- \
	  env $(rpc_fitter_ENV) LAYOUT_DEF=$(rpc_fitter_BUILD)/$(rpc_fitter_LAST).def \
	    LAYOUT_EDIT=tests/cases/sram_inputs_bad.tcl SRAM_REPORT=$(BUILD)/faults/sram_inputs.rpt \
	    $(CHECK_PNR) scripts/check_sram_inputs.tcl

# ----------------------------------------------------------------
# Stricter antenna rules on both GDS files
# ----------------------------------------------------------------
# The kit's antenna deck credits a diode that only a higher metal joins, and
# the tile's abstract carries no antenna areas into the top's router. The
# variant deck (scripts/strict_antenna.py) counts each level's ratio without
# such a diode. A planted gate on a Metal1 plate must fail it.
# Every metal and via level needs a net extraction of its own, which KLayout
# runs on one core whatever its thread count, so the deck runs as two
# processes side by side on one core each: the metal ratios and the via
# ratios. The top's GDS takes 26 minutes and 4.3 GB a process, against 46
# minutes and 6.2 GB as one process.
ANTENNA_DIR    = $(BUILD)/antenna
KIT_ANTENNA    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_CHAINS = metal via
# $(call antenna_run,GDS,CELL) leaves CELL_metal.lyrdb and CELL_via.lyrdb
define antenna_run
rm -f $(ANTENNA_DIR)/$(2)_*.lyrdb; \
$(PYTHON_EXE) scripts/strict_antenna.py deck $(KIT_ANTENNA) $(ANTENNA_DIR)/$(2).drc; \
pids=; \
for chain in $(ANTENNA_CHAINS); do \
  klayout -b -r $(abspath $(ANTENNA_DIR))/$(2).drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd chain=$$chain \
    -rd report=$(abspath $(ANTENNA_DIR))/$(2)_$$chain.lyrdb -rd threads=1 > $(ANTENNA_DIR)/$(2)_$$chain.log 2>&1 & \
  pids="$$pids $$!"; \
done; \
status=0; \
for pid in $$pids; do wait $$pid || status=1; done; \
[ $$status -eq 0 ]
endef
antenna_reports = $(foreach chain,$(ANTENNA_CHAINS),$(ANTENNA_DIR)/$(1)_$(chain).lyrdb)

.PHONY: antenna-strict antenna-strict-fault antenna-strict-fit_tile antenna-strict-rpc_fitter
antenna-strict: antenna-strict-fault antenna-strict-fit_tile antenna-strict-rpc_fitter

antenna-strict-fault:
	mkdir -p $(ANTENNA_DIR)
	$(PYTHON_EXE) tests/cases/antenna_bad.py $(ANTENNA_DIR)/antenna_bad.gds
	$(call antenna_run,$(ANTENNA_DIR)/antenna_bad.gds,antenna_bad)
	scripts/expect_failure.sh $(ANTENNA_DIR)/antenna_bad_count.log \
	  '^strict_antenna: antenna_bad: Ant.b_Metal1: [1-9]' '^strict_antenna: antenna_bad: FAIL, [1-9][0-9]* markers' -- \
	  $(PYTHON_EXE) scripts/strict_antenna.py count antenna_bad $(call antenna_reports,antenna_bad)

antenna-strict-fit_tile antenna-strict-rpc_fitter: antenna-strict-%:
	mkdir -p $(ANTENNA_DIR)
	$(call antenna_run,$(BUILD)/$*/final.gds,$*)
	$(PYTHON_EXE) scripts/strict_antenna.py count $* $(call antenna_reports,$*)

# The kit's density rules on each level's GDS, with the fill that the finish
# stage draws and the die outline as prBoundary. A level leaves empty the
# layers above its own top layer (TopMetal2 for the chip grid, and TopMetal1
# in the tile for the top's straps), so the kit's minimum there is listed and
# left to the chip. Active fill is the chip's too at the top: rows are full
# of filler cells, over which no device layer may be drawn, and the kit's
# front-end fill runs at the chip. The tile's global minimum is met as part of the top,
# whose GDS holds the four tiles, and a window that crosses the top's notch
# is judged on its part inside the die. Any other marker fails. The fault run
# strips the fill from a copy of the tile's GDS, which must then break the
# kit's minimum in its 800 um windows on Metal2 to Metal5.
KIT_DRC     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_DIR = $(BUILD)/density
fit_tile_DENSITY_LEFT   = TM1 TM2 global
rpc_fitter_DENSITY_LEFT = TM2 A
# $(call density_run,GDS,DEF,CELL,RUN) leaves the verdict to the report,
# since the kit's runner exits 1 on any marker.
define density_run
$(PYTHON_EXE) scripts/density_rules.py boundary $(1) $(2) $(DENSITY_DIR)/$(4).gds; \
$(PYTHON_EXE) $(KIT_DRC) --path=$(DENSITY_DIR)/$(4).gds --topcell=$(3) --run_dir=$(DENSITY_DIR)/$(4) \
  --density_only --density_thr=$(CHECK_THREADS) > $(DENSITY_DIR)/$(4).log 2>&1 || true; \
grep -h "Density % =" $(DENSITY_DIR)/$(4)/*.log | sed 's/.*: /$(4): /' || true
endef
.PHONY: density density-top density-fault
density:
	rm -rf $(DENSITY_DIR)/fit_tile $(DENSITY_DIR)/rpc_fitter
	mkdir -p $(DENSITY_DIR)
	status=0; \
	$(call density_run,$(fit_tile_BUILD)/final.gds,$(fit_tile_BUILD)/final.def,fit_tile,fit_tile); \
	$(PYTHON_EXE) scripts/density_rules.py judge $(DENSITY_DIR)/fit_tile/*_density.lyrdb \
	  $(DENSITY_DIR)/fit_tile.gds fit_tile $(fit_tile_DENSITY_LEFT) || status=1; \
	$(call density_run,$(rpc_fitter_BUILD)/final.gds,$(rpc_fitter_BUILD)/final.def,rpc_fitter,rpc_fitter); \
	$(PYTHON_EXE) scripts/density_rules.py judge $(DENSITY_DIR)/rpc_fitter/*_density.lyrdb \
	  $(DENSITY_DIR)/rpc_fitter.gds rpc_fitter $(rpc_fitter_DENSITY_LEFT) || status=1; \
	exit $$status

# The top alone, as for a patched top
density-top:
	rm -rf $(DENSITY_DIR)/rpc_fitter
	mkdir -p $(DENSITY_DIR)
	$(call density_run,$(rpc_fitter_BUILD)/final.gds,$(rpc_fitter_BUILD)/final.def,rpc_fitter,rpc_fitter)
	$(PYTHON_EXE) scripts/density_rules.py judge $(DENSITY_DIR)/rpc_fitter/*_density.lyrdb \
	  $(DENSITY_DIR)/rpc_fitter.gds rpc_fitter $(rpc_fitter_DENSITY_LEFT)

density-fault:
	rm -rf $(DENSITY_DIR)/fit_tile_unfilled*
	mkdir -p $(DENSITY_DIR)
	$(PYTHON_EXE) tests/cases/density_unfilled.py $(fit_tile_BUILD)/final.gds $(DENSITY_DIR)/fit_tile_unfilled_source.gds
	$(call density_run,$(DENSITY_DIR)/fit_tile_unfilled_source.gds,$(fit_tile_BUILD)/final.def,fit_tile,fit_tile_unfilled)
	! $(PYTHON_EXE) scripts/density_rules.py judge $(DENSITY_DIR)/fit_tile_unfilled/*_density.lyrdb \
	  $(DENSITY_DIR)/fit_tile_unfilled.gds fit_tile_unfilled $(fit_tile_DENSITY_LEFT)
	$(PYTHON_EXE) scripts/density_rules.py expect $(DENSITY_DIR)/fit_tile_unfilled/*_density.lyrdb \
	  fit_tile_unfilled M2Fil.h M3Fil.h M4Fil.h M5Fil.h

# ----------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------
# Both levels from their finished layouts, gathered in build/handoff/LEVEL:
# GDS, netlist, LEF, Liberty and extraction at each corner, constraints
# for each mode and corner with the port budgets resolved, and the list of
# spare cells with their places (LEVEL_spares.txt) for later patches. The
# extraction is sign-off's, since its slack is the one signed off: from its
# last run where that run read this layout, else from a run of its
# extraction and timing alone (3 minutes for the tile at CHECK_THREADS=2).
# The spare list is written even where the spare check fails, since that
# check is a step of its own in make signoff.
# HANDOFF_KEEP names databases that make takes as they stand (make -o),
# such as the final layouts of a copied build.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_KEEP    ?=
HANDOFF_LEVELS   = fit_tile rpc_fitter
HANDOFF_CORNERS  = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
handoff_make     = $(MAKE) $(addprefix -o ,$(HANDOFF_KEEP))
handoff_macros_rpc_fitter = fit_tile=4 RM_IHPSG13_2P_256x32_c2_bm_bist=6 RM_IHPSG13_1P_64x64_c2_bm_bist=4
.PHONY: handoff handoff-layout handoff-faults gds-layers signoff
.PHONY: $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: handoff-layout
	$(MAKE) handoff-fit_tile
	$(MAKE) handoff-rpc_fitter
	$(MAKE) handoff-faults

# The top's views list the tile's, which exist only once the first two
# calls have run
handoff-layout:
	$(handoff_make) tile-finish
	$(handoff_make) tile-views
	$(handoff_make) top-finish
	$(handoff_make) top-views rpc_fitter_HANDOFF=final

# One level: its extraction, the views, the constraints of each mode and
# corner, their slack against sign-off's at both corners, the build stamp
# and the check of the whole folder
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	layout=$$(sha256sum $(BUILD)/$*/final.def | cut -d' ' -f1); \
	extraction=$(BUILD)/signoff/$*; \
	if [ "$$(jq -r '.inputs["build/$*/final.def"] // empty' $$extraction/report.json 2>/dev/null)" != "$$layout" ]; then \
	  extraction=$(HANDOFF_DIR)/signoff_$*; \
	  signoff run signoff/$*.toml --only parasitics,slack -j $(CHECK_THREADS) --out $$extraction \
	    > $(HANDOFF_DIR)/logs/$*/signoff.log 2>&1 || true; \
	fi; \
	{ echo "layout $$layout"; echo "extraction $$extraction/report.json"; } > $(HANDOFF_DIR)/$*/build.txt; \
	echo "$*: extraction of $$extraction"
	cp $(BUILD)/$*/final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(BUILD)/$*/final.v $(HANDOFF_DIR)/$*/$*.v
	cp $(BUILD)/$*/$*.lef $(BUILD)/$*/$*_slow.lib $(BUILD)/$*/$*_typ.lib $(BUILD)/$*/$*_fast.lib $(HANDOFF_DIR)/$*/
	extraction=$$(dirname $$(sed -n 's/^extraction //p' $(HANDOFF_DIR)/$*/build.txt)); \
	for pair in $(HANDOFF_CORNERS); do \
	  cp $$extraction/parasitics/$${pair#*:}.spef $(HANDOFF_DIR)/$*/$*_$${pair%%:*}.spef; \
	done
	for mode in func shift; do \
	  for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; \
	    $($*_ENV) MODE=$$mode SDC_CORNER=$$corner SPEF_FILE=$(HANDOFF_DIR)/$*/$*_$$corner.spef \
	      SDC_OUT=$(HANDOFF_DIR)/$*/$*_$${mode}_$$corner.sdc openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/handoff_sdc.tcl \
	      > $(HANDOFF_DIR)/logs/$*/sdc_$${mode}_$$corner.log 2>&1; \
	  done; \
	done
	$(call spares_run,$*,$(HANDOFF_DIR)/$*/$*_spares.txt,LAYOUT=$(BUILD)/$*/final.odb) \
	  > $(HANDOFF_DIR)/logs/$*/spares.log 2>&1 \
	  || grep '^check_spares: [0-9]* spares listed' $(HANDOFF_DIR)/logs/$*/spares.log
	extraction=$$(dirname $$(sed -n 's/^extraction //p' $(HANDOFF_DIR)/$*/build.txt)); \
	status=0; \
	for mode in func shift; do \
	  LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $($*_MACRO_LIBS_SLOW)" \
	    SDC=$(HANDOFF_DIR)/$*/$*_$${mode}_slow.sdc SPEF=$(HANDOFF_DIR)/$*/$*_slow.spef \
	    SIGNOFF_FACTS=$$extraction/timing/$$mode/slow_1p08V_125C/sta.tsv LABEL="$* $$mode slow" \
	    NETLIST=$(HANDOFF_DIR)/$*/$*.v DESIGN=$* REPORT=$(HANDOFF_DIR)/logs/$*/slack_$${mode}_slow.rpt \
	    sta -no_init -no_splash -exit scripts/compare_sdc_slack.tcl > $(HANDOFF_DIR)/logs/$*/slack_$${mode}_slow.log 2>&1 \
	    || status=1; \
	  LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $($*_MACRO_LIBS_FAST)" \
	    SDC=$(HANDOFF_DIR)/$*/$*_$${mode}_fast.sdc SPEF=$(HANDOFF_DIR)/$*/$*_fast.spef \
	    SIGNOFF_FACTS=$$extraction/timing/$$mode/fast_1p32V_m40C/sta.tsv LABEL="$* $$mode fast" \
	    NETLIST=$(HANDOFF_DIR)/$*/$*.v DESIGN=$* REPORT=$(HANDOFF_DIR)/logs/$*/slack_$${mode}_fast.rpt \
	    sta -no_init -no_splash -exit scripts/compare_sdc_slack.tcl > $(HANDOFF_DIR)/logs/$*/slack_$${mode}_fast.log 2>&1 \
	    || status=1; \
	  cat $(HANDOFF_DIR)/logs/$*/slack_$${mode}_slow.rpt $(HANDOFF_DIR)/logs/$*/slack_$${mode}_fast.rpt || status=1; \
	done; \
	exit $$status
	cd $(HANDOFF_DIR)/$* && sha256sum $$(ls | grep -v '^build.txt$$') >> build.txt
	$(PYTHON_EXE) scripts/check_views.py $(HANDOFF_DIR)/$* $* $(addprefix --macro ,$(handoff_macros_$*))

# The view check on a planted bad copy of the top's folder
# (tests/cases/handoff_views_bad.py), and the slack comparison on the tile
# with one port budget moved (tests/cases/handoff_sdc_bad.tcl)
handoff-faults:
	$(PYTHON_EXE) tests/cases/handoff_views_bad.py $(HANDOFF_DIR)/rpc_fitter $(BUILD)/faults/handoff_views rpc_fitter
	scripts/expect_failure.sh $(BUILD)/faults/handoff_views.log \
	  '^views: FAIL rpc_fitter presence: rpc_fitter_typ.lib is empty' \
	  '^views: FAIL rpc_fitter build: rpc_fitter.v has changed since' \
	  '^views: FAIL rpc_fitter design: rpc_fitter_fast.spef does not name' \
	  '^views: FAIL rpc_fitter spares: rpc_fitter_spares.txt is not the list of the finished layout' \
	  '^views: FAIL rpc_fitter sdc: rpc_fitter_func_slow.sdc still calls the sign-off helper' \
	  '^views: FAIL rpc_fitter notch: [0-9]+ obstructions on Metal3 reach into the notch' \
	  '^views: FAIL rpc_fitter notch: TopMetal2 is obstructed' \
	  '^views: FAIL rpc_fitter notch: pin hit3_data\[0\] reaches into the notch' \
	  '^views: FAIL rpc_fitter notch: 1 drawn shapes lie in the notch' \
	  '^views: FAIL rpc_fitter gds: fit_tile is not merged' -- \
	  $(PYTHON_EXE) scripts/check_views.py $(BUILD)/faults/handoff_views rpc_fitter \
	    $(addprefix --macro ,$(handoff_macros_rpc_fitter))
	extraction=$$(dirname $$(sed -n 's/^extraction //p' $(HANDOFF_DIR)/fit_tile/build.txt)); \
	scripts/expect_failure.sh $(BUILD)/faults/handoff_sdc.log '^FAIL fit_tile func slow setup' -- \
	  env LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
	    SDC=$(HANDOFF_DIR)/fit_tile/fit_tile_func_slow.sdc SPEF=$(HANDOFF_DIR)/fit_tile/fit_tile_slow.spef \
	    SIGNOFF_FACTS=$$extraction/timing/func/slow_1p08V_125C/sta.tsv LABEL="fit_tile func slow" \
	    NETLIST=$(HANDOFF_DIR)/fit_tile/fit_tile.v DESIGN=fit_tile REPORT=$(BUILD)/faults/handoff_sdc.rpt \
	    SDC_EDIT=tests/cases/handoff_sdc_bad.tcl sta -no_init -no_splash -exit scripts/compare_sdc_slack.tcl

# Nothing of either level may lie on TopMetal2 (GDS layer 134), which the
# chip grid owns. The planted fault shows that the check can fail.
gds-layers:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(fit_tile_BUILD)/final.gds --layer 134
	$(PYTHON_EXE) scripts/check_gds_layers.py $(rpc_fitter_BUILD)/final.gds --layer 134
	$(PYTHON_EXE) tests/cases/gds_topmetal2_bad.py $(fit_tile_BUILD)/final.gds $(BUILD)/gds_layers_bad.gds
	! $(PYTHON_EXE) scripts/check_gds_layers.py $(BUILD)/gds_layers_bad.gds --layer 134

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------
# Every level from its sources to GDS, then the sign-off command at each
# level and the project's own checks as the steps of SIGNOFF_TABLE, run side
# by side by scripts/run_steps.sh on SIGNOFF_JOBS + CHECK_JOBS cores (15).
# The tile's sign-off comes before the top's, whose levels check reads its
# report. The checks of the final layouts and netlists run beside the two
# sign-off runs, in the CHECK_JOBS cores that these leave. The hand-off,
# the flat timing and the comparison of extractions read sign-off's
# extraction and follow the top's run, so that the views take the
# extraction that was timed. Every step runs, with its log and a summary
# line (name, verdict, minutes) in build/signoff_steps, and the target fails
# at the end if any step did. SIGNOFF_FLAGS=--record writes the figures of
# both runs to runs/signoff.csv.
# The steps take the layouts as they stand (make -o), so that no check
# rebuilds a stage beside a sign-off run.
# The top's sign-off run sets the length of the whole (71 minutes in run
# 017). The checks beside it take about 45 minutes, the density rules of the
# top being the longest, and the hand-off of the top adds 8 after it. The
# checks take at most 11 GB beside the top's run, whose DRC and LVS need up
# to 26 GB together (the DRC logs of run 017 and an LVS run alone).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 10
CHECK_JOBS    ?= 5
SIGNOFF_LOGS  ?= $(BUILD)/signoff_steps
SIGNOFF_KEEP   = $(foreach level,fit_tile rpc_fitter,$(foreach stage,place final,$(BUILD)/$(level)/$(stage).odb))
SIGNOFF_MAKE  ?= $(MAKE) -j1 -k --no-print-directory $(addprefix -o ,$(SIGNOFF_KEEP))
FINAL_LAST     = fit_tile_LAST=final rpc_fitter_LAST=final

# Steps in order of precedence: name, cores, the steps that must have ended
# first, and the make goals with their settings. A check is added as one
# more line.
define SIGNOFF_TABLE
tile-signoff     $(SIGNOFF_JOBS)   -                        signoff-fit_tile
top-signoff      $(SIGNOFF_JOBS)   tile-signoff             signoff-rpc_fitter
density          $(CHECK_THREADS)  -                        density density-fault
antenna-top      2                 -                        antenna-strict-rpc_fitter
antenna-tile     2                 -                        antenna-strict-fault antenna-strict-fit_tile
floorplan        $(CHECK_THREADS)  -                        tile-check top-check $(FINAL_LAST)
spares           $(CHECK_THREADS)  -                        spares $(FINAL_LAST)
sram-inputs      $(CHECK_THREADS)  -                        top-sram-inputs rpc_fitter_LAST=final
check-faults     $(CHECK_THREADS)  -                        check-faults
gds-layers       1                 -                        gds-layers
gate-fsm         $(GATE_THREADS)   -                        gate-fsm GATE_TILE_SYNTH=$(fit_tile_BUILD)/final.v GATE_TOP_SYNTH=$(rpc_fitter_BUILD)/final.v
gate-faults      $(GATE_THREADS)   -                        gate-xreset gate-faults
bench            $(GATE_THREADS)   -                        reset-start backpressure bench-faults
gate-scan        $(GATE_THREADS)   -                        gate-scan GATE_TILE_SCAN=$(fit_tile_BUILD)/final.v GATE_TOP_SCAN=$(rpc_fitter_BUILD)/final.v
fill-timing      $(CHECK_THREADS)  -                        fill-timing fill-timing-fault $(FINAL_LAST)
handoff-top      $(CHECK_THREADS)  top-signoff              handoff-rpc_fitter
handoff-tile     $(CHECK_THREADS)  top-signoff              handoff-fit_tile
handoff-faults   1                 handoff-top,handoff-tile handoff-faults
top-flat         $(CHECK_THREADS)  top-signoff              top-flat $(FINAL_LAST)
top-flat-fault   $(CHECK_THREADS)  top-signoff              top-flat-fault $(FINAL_LAST)
top-clocks       $(CHECK_THREADS)  top-signoff              top-clocks top-clocks-fault $(FINAL_LAST)
extraction       $(CHECK_THREADS)  top-signoff              extraction-compare extraction-compare-fault $(FINAL_LAST)
reset-coupling   1                 top-signoff              reset-coupling reset-coupling-fault
equiv            $(EQUIV_THREADS)  top-signoff              tile-equiv top-equiv equiv-fault THREADS=$(EQUIV_THREADS) $(FINAL_LAST)
endef

# The final netlists against the RTL, and the proof on a copy of the top's
# netlist with its first and2 made an or2, which must differ. Sign-off's
# register comparison sets aside the builder's one-bit register arrays, so
# this proof is the formal check of their next-state logic. It follows the
# top's sign-off run, beside which its memory does not fit.
EQUIV_THREADS ?= 4
EQUIV_FAULTS  ?= $(BUILD)/faults/equiv
.PHONY: equiv-fault
equiv-fault: $(rpc_fitter_BUILD)/$(rpc_fitter_LAST).odb
	rm -rf $(EQUIV_FAULTS)
	mkdir -p $(EQUIV_FAULTS)
	perl -pe 'if (!$$done && s/^(\s*)sg13g2_and2_1\b/$$1sg13g2_or2_1/) { $$done = 1 }' \
	  $(rpc_fitter_BUILD)/$(rpc_fitter_LAST).v > $(EQUIV_FAULTS)/planted.v
	! cmp -s $(rpc_fitter_BUILD)/$(rpc_fitter_LAST).v $(EQUIV_FAULTS)/planted.v
	scripts/expect_failure.sh $(EQUIV_FAULTS)/equiv.log $(EQUIV_DIFFERENCE) -- \
	  env $(rpc_fitter_ENV) $(EQUIV) $(EQUIV_FAULTS)/planted.v $(EQUIV_FAULTS)/work

# Commit, layout thread count, tool versions and the hash of each level's
# final DEF and GDS, for the run record and for an ECO, which starts only
# from a rebuild with the same hashes
RELEASE_RECORD ?= $(BUILD)/release.txt
.PHONY: release-record
release-record:
	{ echo "# Layout record, written by make release-record"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' (with local changes)')"; \
	  echo "layout_threads $(LAYOUT_THREADS)"; \
	  { $(TOOL_VERSIONS); } 2>&1 | sed 's/^/tool /'; \
	  for level in fit_tile rpc_fitter; do \
	    for view in def gds; do \
	      echo "$${level}_$${view}_sha256 $$(sha256sum $(BUILD)/$$level/final.$$view | cut -d' ' -f1)"; \
	    done; \
	  done; } > $(RELEASE_RECORD)
	cat $(RELEASE_RECORD)

.PHONY: signoff-fit_tile signoff-rpc_fitter
signoff: export SIGNOFF_STEPS = $(SIGNOFF_TABLE)
signoff: handoff-layout
	$(MAKE) --no-print-directory release-record
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	printf '%s\n' "$$SIGNOFF_STEPS" > $(SIGNOFF_LOGS)/steps.txt
	scripts/run_steps.sh $(SIGNOFF_LOGS)/steps.txt $(SIGNOFF_LOGS) $$(( $(SIGNOFF_JOBS) + $(CHECK_JOBS) )) $(SIGNOFF_MAKE)

signoff-fit_tile signoff-rpc_fitter: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------
# Metal-only patches
# ----------------------------------------------------------------
# A patch (eco/*.patch) is applied to a level's released layout, whose
# final.def must have the SHA-256 that ECO_RECORD holds for the level. The
# patch stage makes the edits, routes the changed nets alone on the masks
# from the first to the second layer of ECO_LAYERS and holds every other
# wire, mends antennas with spare diodes, clears the fill off the new wires
# and writes the level's final views into a folder of its own. Its report,
# reports/eco_patch.rpt, lists the edits, the nets routed, the masks whose
# shapes changed and the cells moved; the stage fails on a moved cell or a
# changed mask outside ECO_LAYERS. ECO_KEEP names databases that make takes
# as they stand (make -o), such as a copied release.
ECO_RECORD    ?= eco/release.txt
ECO_LAYERS    ?= Metal1 Metal3
ECO_PATCH     ?= eco/trial.patch
ECO_DIR       ?= $(BUILD)/eco_trial
ECO_TOP        = $(ECO_DIR)/rpc_fitter
ECO_KEEP      ?=
ECO_SIGNOFF   ?= build/signoff/rpc_fitter_eco_trial
PATCH_THREADS ?= 4
eco_make       = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_KEEP))

# $(call patch_stage,LEVEL,PATCH,FOLDER) applies PATCH to LEVEL's final
# layout, with the result in FOLDER
define patch_stage
rm -rf $(3)
mkdir -p $(3)/logs $(3)/reports
start=$$(date +%s); \
$($(1)_ENV) BUILD_DIR=$(3) PATCH_START=$($(1)_BUILD) PATCH_FILE=$(2) PATCH_LAYERS="$(ECO_LAYERS)" $(PATCH_ENV) \
  $(PATCH_PNR) flow/common/patch_route.tcl 2>&1 | tee $(3)/logs/patch_route.log; \
python3 flow/common/patch_splice.py $($(1)_BUILD)/final.def $(3)/patch_routed.def $(3)/patch_nets.txt \
  $(3)/patch.def; \
$($(1)_ENV) BUILD_DIR=$(3) $(PATCH_PNR) flow/common/patch_finish.tcl 2>&1 | tee $(3)/logs/patch_finish.log; \
$(PYTHON_EXE) scripts/patch_compare.py $($(1)_BUILD) $(3) $(layer_map) $$start
endef
layer_map = $(PLATFORM_DIR)/sg13g2.map

.PHONY: top-eco-release top-eco-release-fault top-eco-trial top-eco-trial-layout top-eco-trial-timing
.PHONY: top-eco-trial-views top-eco-trial-checks top-eco-faults
top-eco-release:
	scripts/check_release.sh $(ECO_RECORD) rpc_fitter $(rpc_fitter_BUILD)/final.def

# The trial: eco/trial.patch on the top's release, then sign-off on
# signoff/rpc_fitter_eco_trial.toml, whose [frozen] table compares the
# result with the release. That file names build/eco_trial/rpc_fitter, so
# the target stops before the patch when ECO_TOP is another folder.
top-eco-trial:
	@test "$$(realpath -m $(ECO_TOP))" = "$$(realpath -m build/eco_trial/rpc_fitter)" \
	  || { echo "top-eco-trial: FAIL the sign-off reads build/eco_trial/rpc_fitter, not $(ECO_TOP)"; exit 1; }
	$(eco_make) top-eco-trial-layout
	signoff run signoff/rpc_fitter_eco_trial.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

top-eco-trial-layout:
	$(eco_make) tile-finish
	$(eco_make) tile-views
	$(eco_make) top-finish
	$(eco_make) top-eco-release
	$(call patch_stage,rpc_fitter,$(ECO_PATCH),$(ECO_TOP))
	$(eco_make) top-eco-trial-timing
	$(eco_make) top-eco-trial-views

# Setup and hold of the release and of the trial in both modes, on the
# flow's extraction with the fill
top-eco-trial-timing:
	for folder in $(rpc_fitter_BUILD) $(ECO_TOP); do \
	  mkdir -p $$folder/logs $$folder/reports; \
	  for mode in func shift; do \
	    $(rpc_fitter_ENV) BUILD_DIR=$$folder STAGE=final MODE=$$mode $(CHECK_PNR) flow/common/timing.tcl \
	      > $$folder/logs/timing_final_$$mode.log 2>&1; \
	    echo "$$folder $$mode"; \
	    cat $$folder/reports/final_timing_$$mode.rpt; \
	  done; \
	done | tee $(ECO_TOP)/reports/eco_timing.rpt

# Abstract and timing views of the trial, one session a corner (36 s)
top-eco-trial-views:
	for corner in slow typ fast; do \
	  $(rpc_fitter_ENV) BUILD_DIR=$(ECO_TOP) STAGE=final VIEW_CORNER=$$corner $(CHECK_PNR) flow/common/views.tcl \
	    2>&1 | tee $(ECO_TOP)/logs/views_$$corner.log; \
	done

# The own checks of the finished top on the trial: stricter antennas,
# density, timing with the fill and, once sign-off has extracted the trial,
# the reset nets' coupled noise. The antenna rules (two sessions of one
# thread, 26 minutes) run beside the density rules and the timing, which
# take CHECK_THREADS.
ECO_CHECK_MAKE = $(eco_make) BUILD=$(ECO_DIR) fit_tile_BUILD=$(fit_tile_BUILD) rpc_fitter_LAST=final
top-eco-trial-checks:
	mkdir -p $(ECO_DIR)/logs
	status=0; \
	$(ECO_CHECK_MAKE) antenna-strict-rpc_fitter > $(ECO_DIR)/logs/antenna_strict.log 2>&1 & antenna=$$!; \
	$(ECO_CHECK_MAKE) density-top || status=1; \
	$(ECO_CHECK_MAKE) fill-timing FILL_TIMING_LEVELS=rpc_fitter || status=1; \
	wait $$antenna || status=1; \
	cat $(ECO_DIR)/logs/antenna_strict.log; \
	$(ECO_CHECK_MAKE) reset-coupling RESET_COUPLING_SPEF=$(ECO_SIGNOFF)/$(FLAT_SPEF_FAST) || status=1; \
	exit $$status

# The release check on a wrong record, the patch stage on a patch that
# would reroute a net with wire on Metal4 (tests/cases/eco_frozen_net.py
# writes it for the release at hand), and the comparison on
# the tile's layout with a cell moved and a Metal5 box added
# (tests/cases/patch_compare_bad.py)
top-eco-faults: top-eco-release-fault
	$(PYTHON_EXE) tests/cases/patch_compare_bad.py $(fit_tile_BUILD) $(BUILD)/faults/patch_compare
	scripts/expect_failure.sh $(BUILD)/faults/patch_compare.log \
	  '^FAIL 1 cells moved, 0 added, 0 removed; masks outside Metal1 Via1 Metal2 Via2 Metal3 changed: Metal5 net' -- \
	  $(PYTHON_EXE) scripts/patch_compare.py $(BUILD)/faults/patch_compare/start $(BUILD)/faults/patch_compare/result \
	    $(layer_map) 0
	mkdir -p $(BUILD)/faults
	net=$$(python3 tests/cases/eco_frozen_net.py $(rpc_fitter_BUILD)/final.def $(BUILD)/faults/eco_frozen_net.patch); \
	scripts/expect_failure.sh $(BUILD)/faults/eco_frozen_net.log \
	  "^patch: FAIL net $$net has wire on .*Metal4.*, which the patch may not change" -- \
	  env $(rpc_fitter_ENV) BUILD_DIR=$(BUILD)/faults/eco_frozen_net PATCH_START=$(rpc_fitter_BUILD) \
	    PATCH_FILE=$(BUILD)/faults/eco_frozen_net.patch PATCH_LAYERS="$(ECO_LAYERS)" $(PATCH_ENV) \
	    $(PATCH_PNR) flow/common/patch_route.tcl

# The release check on a wrong record, and on the recorded release's DEF
# with one comment line added
top-eco-release-fault:
	scripts/expect_failure.sh $(BUILD)/faults/eco_release.log \
	  '^release: FAIL .* records 0+ for rpc_fitter; the patch was written for another layout' -- \
	  $(MAKE) --no-print-directory top-eco-release ECO_RECORD=tests/cases/eco_release_bad.txt
	mkdir -p $(BUILD)/faults/eco_release_changed
	{ cat $(rpc_fitter_BUILD)/final.def; echo "# changed after the release"; } \
	  > $(BUILD)/faults/eco_release_changed/final.def
	scripts/expect_failure.sh $(BUILD)/faults/eco_release_changed.log \
	  "^release: FAIL .* records $$(awk '$$1 == "rpc_fitter_def_sha256" { print $$2 }' $(ECO_RECORD)) for rpc_fitter" -- \
	  scripts/check_release.sh $(ECO_RECORD) rpc_fitter $(BUILD)/faults/eco_release_changed/final.def
	rm -f $(BUILD)/faults/eco_release_changed/final.def

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
.PHONY: ci ci-tools ci-signoff-tile ci-signoff-top ci-tile-place ci-tile-equivalence
.PHONY: ci-floorplan-check ci-early-tile ci-early-top
ci: ci-tools ci-signoff-tile ci-signoff-top ci-tile-place ci-tile-equivalence ci-floorplan-check \
    ci-early-tile ci-early-top

ci-tools:
	$(TOOL_VERSIONS)

ci-signoff-tile:
	signoff run signoff/fit_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_fit_tile

ci-signoff-top:
	signoff run signoff/rpc_fitter.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_rpc_fitter

ci-tile-place: tile-place
ci-tile-equivalence: tile-equiv
# The top's placement takes the tile's views, which the second make picks up
ci-floorplan-check: tile-check
	$(MAKE) tile-views
	$(MAKE) top-check
ci-early-tile: tile-early

# The top's early checks read the DEF that CI placed, on the tile's views so
# that paths through the tiles count. The second make picks up the views
# written by the first.
ci-early-top:
	$(MAKE) tile-views
	$(MAKE) top-early

include tools/gate_tests.mk
