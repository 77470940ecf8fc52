# ---------------------------------------------------------------
# gate_tests.mk : state recovery, reset and scan checks in poppy
# ---------------------------------------------------------------

GATE_BUILD   ?= $(BUILD)/gate_tests
GATE_THREADS ?= 4
GATE_SIM      = poppy sim -nospecify --threads $(GATE_THREADS) --build-threads $(GATE_THREADS)

CELL_MODEL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS     = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v
SRAM_MODELS     = $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ----------------------------------------------------------------
# Netlists under test
# ----------------------------------------------------------------
# Synthesized netlists for the state checks and placed, stitched ones for
# the scan shift. Give the final netlists and chain reports here once the
# layout has them. The top reads the tile's netlist for u_tile0 to u_tile3.
GATE_TILE_SYNTH  ?= $(fit_tile_BUILD)/synth.v
GATE_TOP_SYNTH   ?= $(rpc_fitter_BUILD)/synth.v
GATE_TILE_SCAN   ?= $(fit_tile_BUILD)/place.v
GATE_TOP_SCAN    ?= $(rpc_fitter_BUILD)/place.v
GATE_TILE_CHAINS ?= $(fit_tile_BUILD)/scan_chains.txt
GATE_TOP_CHAINS  ?= $(rpc_fitter_BUILD)/scan_chains.txt

# A run passes on exit 0 with its PASS line; anything else fails
gate_run = mkdir -p $(dir $(2)) && \
  { $(GATE_SIM) $(1) > $(2) 2>&1 || { grep -m 20 '^$(3): FAIL' $(2); tail -n 5 $(2); false; }; } && \
  grep -E '^$(3): PASS' $(2)

.PHONY: gate-fsm gate-fsm-tile gate-fsm-top
.PHONY: gate-xreset gate-xreset-tile gate-xreset-top
.PHONY: gate-scan gate-scan-tile gate-scan-top gate-faults

gate-fsm: gate-fsm-tile gate-fsm-top
gate-xreset: gate-xreset-tile gate-xreset-top
gate-scan: gate-scan-tile gate-scan-top

# ----------------------------------------------------------------
# Unused state codes on the synthesized netlists
# ----------------------------------------------------------------
gate-fsm-tile: $(GATE_TILE_SYNTH)
	mkdir -p $(GATE_BUILD)/fsm_tile
	tclsh scripts/state_flops.tcl $(GATE_TILE_SYNTH) tests/gate/fit_tile_states.txt \
	  $(GATE_BUILD)/fsm_tile/states.svh
	$(call gate_run,+incdir+$(GATE_BUILD)/fsm_tile +incdir+tests/gate $(CELL_MODELS) \
	  $(GATE_TILE_SYNTH) tests/gate/fsm_tile_tb.sv --top fsm_tile_tb,$(GATE_BUILD)/fsm_tile/sim.log,fsm)

gate-fsm-top: $(GATE_TOP_SYNTH) $(GATE_TILE_SYNTH)
	mkdir -p $(GATE_BUILD)/fsm_top
	tclsh scripts/state_flops.tcl $(GATE_TOP_SYNTH) tests/gate/rpc_fitter_states.txt \
	  $(GATE_BUILD)/fsm_top/states.svh
	$(call gate_run,+incdir+$(GATE_BUILD)/fsm_top +incdir+tests/gate $(CELL_MODELS) $(SRAM_MODELS) \
	  $(GATE_TILE_SYNTH) $(GATE_TOP_SYNTH) tests/gate/fsm_top_tb.sv --top fsm_top_tb,$(GATE_BUILD)/fsm_top/sim.log,fsm)

# ----------------------------------------------------------------
# Four-state reset of the RTL
# ----------------------------------------------------------------
GATE_TILE_RTL ?= $(fit_tile_RTL)
GATE_TOP_RTL  ?= $(rpc_fitter_RTL)

gate-xreset-tile:
	$(call gate_run,$(CELL_MODELS) $(GATE_TILE_RTL) tests/gate/xreset_tile_tb.sv \
	  --top xreset_tile_tb,$(GATE_BUILD)/xreset_tile/sim.log,xreset)

gate-xreset-top:
	$(call gate_run,$(CELL_MODELS) $(SRAM_MODELS) $(GATE_TOP_RTL) tests/gate/xreset_top_tb.sv \
	  --top xreset_top_tb,$(GATE_BUILD)/xreset_top/sim.log,xreset)

# ----------------------------------------------------------------
# Scan shift on the stitched netlists
# ----------------------------------------------------------------
# Chain lengths come from the stitch reports. Top chains 8 + 4t + k run
# through chain k of tile t.
tile_chain_args = $(shell awk 'NR > 1 { printf "+chain%d=%d ", $$1, $$3 }' $(GATE_TILE_CHAINS))
top_chain_args  = $(shell awk 'NR > 1 && FNR == NR { printf "+chain%d=%d ", $$1, $$3 } \
                    NR > 1 && FNR > 1 && FNR != NR { for (t = 0; t < 4; t++) printf "+chain%d=%d ", 8 + 4 * t + $$1, $$3 }' \
                    $(GATE_TOP_CHAINS) $(GATE_TILE_CHAINS))

gate-scan-tile: $(GATE_TILE_SCAN) $(GATE_TILE_CHAINS)
	$(call gate_run,$(CELL_MODELS) $(GATE_TILE_SCAN) tests/gate/scan_flush.sv tests/gate/scan_tile_tb.sv \
	  --top scan_tile_tb $(tile_chain_args),$(GATE_BUILD)/scan_tile/sim.log,scan)

gate-scan-top: $(GATE_TOP_SCAN) $(GATE_TOP_CHAINS) $(GATE_TILE_SCAN) $(GATE_TILE_CHAINS)
	$(call gate_run,$(CELL_MODELS) $(SRAM_MODELS) $(GATE_TILE_SCAN) $(GATE_TOP_SCAN) \
	  tests/gate/scan_flush.sv tests/gate/scan_top_tb.sv --top scan_top_tb $(top_chain_args),$(GATE_BUILD)/scan_top/sim.log,scan)

# ----------------------------------------------------------------
# Deliberate faults
# ----------------------------------------------------------------
# Each check runs once on a broken input from tests/cases and must fail
# with its own FAIL lines; a run that gave no verdict (a simulator that did
# not start, say) is no catch. The state fault is synthesized as the tile is.
FAULT_BUILD = $(GATE_BUILD)/faults
fault_rtl   = rm -rf $(FAULT_BUILD)/$(1) && mkdir -p $(FAULT_BUILD)/$(1) && cp -r rtl $(FAULT_BUILD)/$(1)/ && \
              patch -s -d $(FAULT_BUILD)/$(1) -p1 < tests/cases/$(2)
must_fail   = if $(MAKE) -s $(1) > $(FAULT_BUILD)/$(2).log 2>&1; then \
                echo "$(2): the check passed on a deliberate fault"; false; \
              elif grep '^$(3): FAIL' $(FAULT_BUILD)/$(2).log | grep -qv '(no verdict)$$'; then \
                echo "$(2): failed as it must"; grep -m 3 '^$(3): FAIL' $(FAULT_BUILD)/$(2).log; \
              else \
                echo "$(2): the check did not run"; tail -n 20 $(FAULT_BUILD)/$(2).log; false; \
              fi

gate-faults:
	$(call fault_rtl,fsm,fsm_hold_unused_state.patch)
	$(MAKE) -s tile-synth BUILD=$(FAULT_BUILD)/fsm/build fit_tile_BUILD=$(FAULT_BUILD)/fsm/build/fit_tile \
	  THREADS=$(GATE_THREADS) \
	  fit_tile_RTL="$(addprefix $(FAULT_BUILD)/fsm/,$(fit_tile_RTL))" > $(FAULT_BUILD)/fsm_synth.log 2>&1
	$(call must_fail,gate-fsm-tile GATE_TILE_SYNTH=$(FAULT_BUILD)/fsm/build/fit_tile/synth.v \
	  GATE_BUILD=$(FAULT_BUILD)/fsm/run,fsm_tile,fsm)
	$(call fault_rtl,xreset_tile,xreset_no_res_valid_reset.patch)
	$(call must_fail,gate-xreset-tile GATE_TILE_RTL="$(addprefix $(FAULT_BUILD)/xreset_tile/,$(fit_tile_RTL))" \
	  GATE_BUILD=$(FAULT_BUILD)/xreset_tile/run,xreset_tile,xreset)
	$(call fault_rtl,xreset_top,xreset_no_trk_valid_reset.patch)
	$(call must_fail,gate-xreset-top GATE_TOP_RTL="$(addprefix $(FAULT_BUILD)/xreset_top/,$(rpc_fitter_RTL))" \
	  GATE_BUILD=$(FAULT_BUILD)/xreset_top/run,xreset_top,xreset)
	mkdir -p $(FAULT_BUILD)/scan
	perl -p tests/cases/scan_link_cut.pl $(GATE_TILE_SCAN) > $(FAULT_BUILD)/scan/place.v
	$(call must_fail,gate-scan-tile GATE_TILE_SCAN=$(FAULT_BUILD)/scan/place.v \
	  GATE_BUILD=$(FAULT_BUILD)/scan/run,scan_tile,scan)

# ----------------------------------------------------------------
# Bench runs from a random start and under back-pressure
# ----------------------------------------------------------------
# The design runs in two states from a random start (a seed each run), the
# bench in four. Netlists run from X. Each run prints one line with its
# verdict, the candidate accounting where the run reached it, and else the
# bench's first error.
BENCH_BUILD        ?= $(BUILD)/bench_runs
BENCH_FILES         = $(shell jq -r '.bench.files[]' designs/rpc_fitter.json)
BENCH_SIM           = $(GATE_SIM) --timescale 1ns/1ps +incdir+tb --top tb_rpc_fitter
BENCH_TOP_RTL      ?= $(rpc_fitter_RTL)
RESET_SEEDS        ?= 1 2 3 4 5 6
BACKPRESSURE_SEEDS ?= 2 21 22 23 24
BACKPRESSURE_LEVELS ?= rtl tile top
BACKPRESSURE_TILE  ?= $(fit_tile_BUILD)/final.v
BACKPRESSURE_TOP   ?= $(rpc_fitter_BUILD)/final.v

# The tile level keeps the top's RTL around the tile's netlist in all four
# instances; the top level links both netlists
tile_rtl_only   = $(filter-out rtl/fitter_pkg.sv rtl/clock_gate.sv,$(fit_tile_RTL))
bench_sources   = $(if $(filter rtl,$(1)),$(BENCH_TOP_RTL), \
                    $(if $(filter tile,$(1)),$(filter-out $(tile_rtl_only),$(rpc_fitter_RTL)) $(BACKPRESSURE_TILE), \
                      rtl/fitter_pkg.sv $(BACKPRESSURE_TILE) $(BACKPRESSURE_TOP)))

# $(call bench_summary,TAG,RUN,LOG) prints the run's line and fails unless
# its bench passed
bench_summary = awk -v tag='$(1)' -v run='$(2)' \
  '/^ACCOUNT / { account = substr($$0, 9); sub(/ result [A-Z]+$$/, "", account) } \
   /^reset_start: order / { account = substr($$0, 14) } \
   /^BENCH PASS/ { verdict = "PASS" } \
   /^BENCH FAIL/ { verdict = "FAIL"; reason = substr($$0, 12) } \
   END { if (verdict == "") { verdict = "FAIL"; reason = "no verdict" } \
         printf "%s: %s %s %s%s\n", tag, verdict, run, account, (reason == "" ? "" : " (" reason ")"); \
         exit verdict != "PASS" }' $(3)

.PHONY: reset-start backpressure latency-run bench-run bench-faults

reset-start:
	mkdir -p $(BENCH_BUILD)/reset_start
	status=0; \
	$(foreach seed,$(RESET_SEEDS), \
	  $(BENCH_SIM) --two-state=random:$(seed) --two-state-module rpc_fitter $(CELL_MODELS) $(SRAM_MODELS) \
	    $(BENCH_TOP_RTL) $(BENCH_FILES) +test=reset_start +seed=$(seed) \
	    > $(BENCH_BUILD)/reset_start/seed$(seed).log 2>&1 || true; \
	  $(call bench_summary,reset-start,seed $(seed),$(BENCH_BUILD)/reset_start/seed$(seed).log) || status=1;) \
	exit $$status

# The netlists are read where they lie and never rebuilt from here
backpressure:
	mkdir -p $(BENCH_BUILD)/backpressure
	status=0; \
	$(foreach level,$(BACKPRESSURE_LEVELS),$(foreach seed,$(BACKPRESSURE_SEEDS), \
	  $(BENCH_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(call bench_sources,$(level)) $(BENCH_FILES) \
	    +test=backpressure +seed=$(seed) > $(BENCH_BUILD)/backpressure/$(level).seed$(seed).log 2>&1 || true; \
	  $(call bench_summary,backpressure,$(level),$(BENCH_BUILD)/backpressure/$(level).seed$(seed).log) \
	    || status=1;)) \
	exit $$status

# The latency run on the RTL
latency-run:
	mkdir -p $(BENCH_BUILD)/latency
	$(BENCH_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_TOP_RTL) $(BENCH_FILES) +test=latency \
	  > $(BENCH_BUILD)/latency/rtl.log 2>&1 || true; \
	$(call bench_summary,latency,rtl,$(BENCH_BUILD)/latency/rtl.log)

# One run of the top bench on the RTL, named by its plusargs
BENCH_RUN ?= +test=drain +seed=8

bench-run:
	mkdir -p $(BENCH_BUILD)/run
	$(BENCH_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_TOP_RTL) $(BENCH_FILES) $(BENCH_RUN) \
	  > $(BENCH_BUILD)/run/rtl.log 2>&1 || true; \
	$(call bench_summary,bench-run,$(BENCH_RUN),$(BENCH_BUILD)/run/rtl.log)

# Each new bench check on a broken copy of the RTL
bench-faults:
	$(call fault_rtl,reset_counters,reset_no_counter_reset.patch)
	$(call must_fail,reset-start RESET_SEEDS=1 BENCH_BUILD=$(FAULT_BUILD)/reset_counters/run \
	  BENCH_TOP_RTL="$(addprefix $(FAULT_BUILD)/reset_counters/,$(rpc_fitter_RTL))",reset_counters,reset-start)
	$(call fault_rtl,reset_request,reset_no_request_reset.patch)
	$(call must_fail,reset-start RESET_SEEDS=1 BENCH_BUILD=$(FAULT_BUILD)/reset_request/run \
	  BENCH_TOP_RTL="$(addprefix $(FAULT_BUILD)/reset_request/,$(rpc_fitter_RTL))",reset_request,reset-start)
	$(call fault_rtl,reset_run,reset_no_run_reset.patch)
	$(call must_fail,reset-start RESET_SEEDS=1 BENCH_BUILD=$(FAULT_BUILD)/reset_run/run \
	  BENCH_TOP_RTL="$(addprefix $(FAULT_BUILD)/reset_run/,$(rpc_fitter_RTL))",reset_run,reset-start)
	$(call fault_rtl,backpressure,backpressure_seed_drop_in_stall.patch)
	$(call must_fail,backpressure BACKPRESSURE_LEVELS=rtl BACKPRESSURE_SEEDS=2 BENCH_BUILD=$(FAULT_BUILD)/backpressure/run \
	  BENCH_TOP_RTL="$(addprefix $(FAULT_BUILD)/backpressure/,$(rpc_fitter_RTL))",backpressure,backpressure)
	$(call fault_rtl,latency,latency_maps_shared.patch)
	$(call must_fail,latency-run BENCH_BUILD=$(FAULT_BUILD)/latency/run \
	  BENCH_TOP_RTL="$(addprefix $(FAULT_BUILD)/latency/,$(rpc_fitter_RTL))",latency,latency)
	$(call fault_rtl,age_order,scheduler_age_order_lost.patch)
	$(call must_fail,latency-run BENCH_BUILD=$(FAULT_BUILD)/age_order/run \
	  BENCH_TOP_RTL="$(addprefix $(FAULT_BUILD)/age_order/,$(rpc_fitter_RTL))",age_order,latency)
	$(call fault_rtl,stop_target,stop_target_quad_inverted.patch)
	$(call must_fail,bench-run BENCH_RUN="+test=drain +seed=8" BENCH_BUILD=$(FAULT_BUILD)/stop_target/run \
	  BENCH_TOP_RTL="$(addprefix $(FAULT_BUILD)/stop_target/,$(rpc_fitter_RTL))",stop_target,bench-run)
