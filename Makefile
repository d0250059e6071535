# Damodar-IQA

# ---------------------------------------------------------------------------
# Physical flow (stack, synth, floorplan, gpl, place)
# ---------------------------------------------------------------------------

BUILD        ?= build
WORK         ?= $(BUILD)/iqa
PLATFORM_OUT ?= $(BUILD)/platform/asap7_m7
NUM_CORES    ?= 12
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow

# RTL sources and include folders from design.json, else every file in rtl/
DESIGN_JSON = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]] or []))'
ifeq ($(origin RTL), undefined)
  RTL := $(wildcard $(shell test -f design.json && $(DESIGN_JSON) files))
  ifeq ($(strip $(RTL)),)
    RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
  endif
endif
ifeq ($(origin RTL_INCLUDE), undefined)
  RTL_INCLUDE := $(shell test -f design.json && $(DESIGN_JSON) inc)
endif

export IQA_ROOT     := $(abspath .)
export IQA_RTL      := $(abspath $(RTL))
export IQA_INCLUDE  := $(abspath $(RTL_INCLUDE))
export IQA_PLATFORM := $(abspath $(PLATFORM_OUT))
export IQA_WORK     := $(abspath $(WORK))

RESULTS = $(WORK)/results/asap7/iqa/base
REPORTS = $(WORK)/reports/asap7/iqa/base
LOGS    = $(WORK)/logs/asap7/iqa/base

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(IQA_ROOT)/flow/config.mk \
       WORK_HOME=$(IQA_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

SDC_FILES   = $(wildcard constraints/*.sdc)
STACK_STAMP = $(PLATFORM_OUT)/.stack
FLOORPLAN   = $(WORK)/floorplan/floorplan.tcl
OPENROAD    = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: stack synth floorplan gpl place place-repair cts grt route final gds views check-gpl check-floorplan test-checks clean-flow
.DELETE_ON_ERROR:

stack: $(STACK_STAMP)
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
gpl: $(RESULTS)/3_3_place_gp.odb check-gpl
place: $(RESULTS)/3_place.odb check-floorplan
place-repair: $(RESULTS)/3_6_place_repair_timing.odb

# Record the sources of a new build, which flow/resume.sh compares with a later checkout
$(STACK_STAMP): flow/stack.py
	$(PYTHON) flow/stack.py --out $(PLATFORM_OUT)
	git ls-files -s > $(BUILD)/source.manifest || rm -f $(BUILD)/source.manifest
	touch $@

$(RESULTS)/1_2_yosys.v: $(STACK_STAMP) $(RTL) constraints/iqa_flow.sdc flow/config.mk flow/synth_canonicalize.tcl
	@test -n "$(strip $(RTL))" || { echo "synth: no RTL (set RTL=...)"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SDC_FILES)
	$(ORFS) do-1_synth

$(FLOORPLAN): $(RESULTS)/1_synth.odb flow/floorplan.py
	$(PYTHON) flow/floorplan.py --report $(REPORTS)/synth_stat.txt --platform $(PLATFORM_OUT) --out $(WORK)/floorplan

$(RESULTS)/2_1_floorplan.odb: $(FLOORPLAN) flow/floorplan.tcl flow/scan_swap.tcl
	$(ORFS) do-2_1_floorplan
	IQA_DB=$@ $(OPENROAD) flow/scan_swap.tcl

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_1_floorplan.odb flow/tapcell.tcl flow/pdn.tcl
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/detail_place_post.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-3_6_place_repair_timing

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl flow/sram_clock.tcl flow/scan_reorder.tcl $(SDC_FILES)
	$(ORFS) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# ECO on the routed database (flow/eco.tcl): slew, setup and hold repair on
# data paths with the parasitics that the final report extracted, and routing
# of what changed, in two passes. The first works on the base flow's database
# and writes the flow variant "eco1"; the second works on eco1's extracted
# database and writes the variant "eco", whose final database and GDS are what
# sign-off reads. A buffer that the first pass inserts splits a net whose
# extracted wires the pass keeps timing whole, so its hold view of the paths
# that it mends reads optimistic (run 16: +19.2 ps at an SRAM input that
# extraction after routing put at -1.7 ps); the second pass sees those paths
# extracted. Only the first raises the SRAMs' hold uncertainty.
ECO1_RESULTS = $(WORK)/results/asap7/iqa/eco1
ECO_RESULTS  = $(WORK)/results/asap7/iqa/eco
FINAL        = $(ECO_RESULTS)
.PHONY: eco eco-final eco1
eco: $(ECO_RESULTS)/6_final.gds
eco-final: $(ECO_RESULTS)/6_final.odb
eco1: $(ECO1_RESULTS)/6_final.odb

# Routing stops on each pin that has lost its access point; flow/eco_route.tcl
# lists the cell and the route runs again from the unrouted database
ECO_ROUTE_TRIES ?= 6
ECO_ROUTE = for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
	  if $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(IQA_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_3_eco_route_$$try; then exit 0; fi; \
	  test -f $(WORK)/results/asap7/iqa/$(1)/6_2_eco_retry || exit 1; \
	done; \
	echo "eco: routing of $(1) stopped $(ECO_ROUTE_TRIES) times"; exit 1

$(ECO1_RESULTS)/6_2_eco_unrouted.odb: $(RESULTS)/6_final.odb flow/eco.tcl
	IQA_ECO_OUT=$(abspath $(ECO1_RESULTS)) $(ORFS) run RUN_SCRIPT=$(IQA_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_2_eco
	rm -f $(ECO1_RESULTS)/6_2_eco_stuck.txt

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_2_eco_unrouted.odb flow/eco_route.tcl
	$(call ECO_ROUTE,eco1)

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 do-6_report

$(ECO_RESULTS)/6_2_eco_unrouted.odb: $(ECO1_RESULTS)/6_final.odb flow/eco.tcl
	IQA_ECO_OUT=$(abspath $(ECO_RESULTS)) $(ORFS) FLOW_VARIANT=eco1 IQA_ECO_SRAM_HOLD_UNCERTAINTY=8 \
	  run RUN_SCRIPT=$(IQA_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_2_eco
	rm -f $(ECO_RESULTS)/6_2_eco_stuck.txt

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_2_eco_unrouted.odb flow/eco_route.tcl
	$(call ECO_ROUTE,eco)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Hand-off views: the layout, an abstract whose obstructions follow the L, a
# Liberty model for each corner, each written in an OpenROAD session of its own
# so that no corner's delays leak into another, the netlist with supplies, the
# parasitics and the constraints of each mode (flow/views_*). VIEWS_RUN names
# the run in the headers of the abstract and the models; leave it empty for the
# committed views, which sign-off compares with the ones rebuilt by make signoff.
VIEWS          = $(WORK)/views
VIEWS_RUN     ?=
VIEW_CORNERS   = ss tt ff
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_PLAN     = $(WORK)/floorplan/floorplan.json
VIEWS_SOURCE   = $(notdir $(FINAL))/6_final.odb
VIEWS_ENV      = IQA_VIEW_SDC=$(abspath $(VIEWS))/sdc
VIEWS_VARIANT ?= eco
VIEWS_SESSION  = $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) run
.PHONY: check-views-lef check-views-lef-negative check-views-gds check-views-timing check-views-timing-negative views-doc
.PRECIOUS: $(VIEWS)/model/iqa_%.lib
views: $(VIEWS)/iqa.gds $(VIEWS)/iqa.lef $(VIEWS)/iqa.v $(VIEWS)/iqa_func.sdc $(VIEWS)/iqa_shift.sdc \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/iqa_$(corner).lib $(VIEWS)/iqa_$(corner).spef)

# The GDS view is the very file that check-layers reads
$(VIEWS)/iqa.gds: $(FINAL)/6_final.gds
	mkdir -p $(VIEWS)
	ln -f $< $@

# The kit has one set of extraction rules, so every corner reads the flow's one extraction
$(VIEWS)/iqa_%.spef: $(FINAL)/6_final.odb
	mkdir -p $(VIEWS)
	ln -f $(FINAL)/6_final.spef $@

$(VIEWS)/sdc/iqa_func.sdc: $(SDC_FILES) flow/views_sdc.py
	$(PYTHON) flow/views_sdc.py --constraints constraints --out $(VIEWS)/sdc

$(VIEWS)/iqa_box.lef $(VIEWS)/iqa.v &: $(FINAL)/6_final.odb flow/views_layout.tcl
	mkdir -p $(VIEWS)
	IQA_VIEW_DB=$(FINAL)/6_final.odb IQA_VIEW_BOX_LEF=$(VIEWS)/iqa_box.lef IQA_VIEW_NETLIST=$(VIEWS)/iqa.v $(OPENROAD) flow/views_layout.tcl

$(VIEWS)/iqa.lef: $(VIEWS)/iqa_box.lef flow/views_lef.py
	$(PYTHON) flow/views_lef.py --box-lef $< --floorplan $(VIEWS_PLAN) --source $(VIEWS_SOURCE) --run '$(VIEWS_RUN)' --out $@

# The written model and the cells at its ports go to model/, out of the views' own names
$(VIEWS)/model/iqa_%.lib: $(FINAL)/6_final.odb $(VIEWS)/sdc/iqa_func.sdc flow/views_model.tcl
	$(VIEWS_ENV) IQA_VIEW_OUT=$(abspath $(VIEWS))/model IQA_VIEW_CORNER=$* $(VIEWS_SESSION) RUN_SCRIPT=$(IQA_ROOT)/flow/views_model.tcl \
	  RUN_LOG_NAME_STEM=views_$*

$(VIEWS)/iqa_%.lib: $(VIEWS)/model/iqa_%.lib flow/views_lib.py
	$(PYTHON) flow/views_lib.py --model $< --ports $(VIEWS)/model/iqa_$*.ports.json --floorplan $(VIEWS_PLAN) \
	  --source $(VIEWS_SOURCE) --run '$(VIEWS_RUN)' --out $@

# Constraints of each mode as sign-off reads them, resolved on this layout at SS
$(VIEWS)/iqa_%.sdc: $(FINAL)/6_final.odb constraints/iqa_%.sdc constraints/iqa_common.sdc flow/views_mode.tcl
	mkdir -p $(VIEWS)
	IQA_VIEW_MODE=$* IQA_VIEW_OUT=$(abspath $(VIEWS)) $(VIEWS_SESSION) RUN_SCRIPT=$(IQA_ROOT)/flow/views_mode.tcl RUN_LOG_NAME_STEM=views_$*_sdc

# Nothing of the abstract over the notch, the L obstructed, pins on their sides;
# the stock abstract, whose obstructions cover the box, must fail
check-views-lef: $(VIEWS)/iqa.lef
	$(PYTHON) flow/views_check_lef.py --lef $< --floorplan $(VIEWS_PLAN)

check-views-lef-negative: $(VIEWS)/iqa_box.lef
	if $(PYTHON) flow/views_check_lef.py --lef $< --floorplan $(VIEWS_PLAN) > $(VIEWS)/check-views-lef-negative.log; then \
	  cat $(VIEWS)/check-views-lef-negative.log; echo "check-views-lef-negative: the box abstract passed"; exit 1; fi
	cat $(VIEWS)/check-views-lef-negative.log
	grep -q "cell at the centre meets" $(VIEWS)/check-views-lef-negative.log

# No shape of the layout inside the notch, the die outline aside
check-views-gds: $(VIEWS)/iqa.gds
	$(VIEWS_PYTHON) flow/views_check_lef.py --gds $< --layer-map $(PLATFORM_OUT)/KLayout/asap7.lyt --floorplan $(VIEWS_PLAN)

# Each model against the flat block's port timing in its corner, then in a
# wrapper design under the specification's budgets; a model with one arc 50 ps
# off must fail
VIEWS_CHECK = $(VIEWS)/check
$(VIEWS_CHECK)/flat_%.json: $(FINAL)/6_final.odb $(VIEWS)/sdc/iqa_func.sdc flow/views_check_model.tcl
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_ENV) IQA_VIEW_CORNER=$* IQA_VIEW_FLAT=$(abspath $@) $(VIEWS_SESSION) RUN_SCRIPT=$(IQA_ROOT)/flow/views_check_model.tcl \
	  RUN_LOG_NAME_STEM=check_views_$*

views_check_model = $(PYTHON) flow/views_check_model.py --model $(1) --flat $(VIEWS_CHECK)/flat_$(2).json \
  --limits signoff/iqa.limits.toml --out $(VIEWS_CHECK)/$(3) \
  --driver-library $(PLATFORM_OUT)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(shell echo $(2) | tr a-z A-Z)_nldm_220122.lib.gz

check-views-timing: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/iqa_$(corner).lib $(VIEWS_CHECK)/flat_$(corner).json)
	$(call views_check_model,$(VIEWS)/iqa_ss.lib,ss,ss)
	$(call views_check_model,$(VIEWS)/iqa_tt.lib,tt,tt)
	$(call views_check_model,$(VIEWS)/iqa_ff.lib,ff,ff)

check-views-timing-negative: $(VIEWS)/iqa_ss.lib $(VIEWS_CHECK)/flat_ss.json
	$(PYTHON) flow/views_damage_lib.py --model $(VIEWS)/iqa_ss.lib --pin m_rec_tready --add-ps 50 --out $(VIEWS_CHECK)/iqa_ss_damaged.lib
	if $(call views_check_model,$(VIEWS_CHECK)/iqa_ss_damaged.lib,ss,damaged) > $(VIEWS_CHECK)/negative.log; then \
	  cat $(VIEWS_CHECK)/negative.log; echo "check-views-timing-negative: the damaged model passed"; exit 1; fi
	cat $(VIEWS_CHECK)/negative.log
	grep -q "m_rec_tready setup" $(VIEWS_CHECK)/negative.log

# Pin and clock-arrival tables of doc/integration.rst from the views
views-doc: $(VIEWS)/iqa.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/flat_$(corner).json)
	$(PYTHON) flow/views_doc.py --lef $< --floorplan $(VIEWS_PLAN) --flat $(filter %.json,$^) --run '$(VIEWS_RUN)' --doc doc/integration.rst

# Full sign-off: every signoff group in both modes and all corners, then the
# project's own checks (flow/signoff.sh lists them)
.PHONY: signoff check-floorplan-final
# The views are built three at a time: each corner's model is an OpenROAD
# session of its own, and one after another they took 24 minutes in run 14
VIEWS_JOBS ?= 3
# Release 1.0's sign-off and own checks run beside the ECO's build and
# sign-off, each command with half of the job slots.
signoff: eco
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views
	SIGNOFF_CORES=$(SIGNOFF_HALF) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' BUILD=$(BUILD) bash flow/signoff.sh \
	  > $(BUILD)/signoff_release.out 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory prefix-eco-signoff SIGNOFF_CORES=$(SIGNOFF_HALF) PE_SIGNOFF_ARGS='$(SIGNOFF_ARGS)'; eco=$$?; \
	wait $$release; release=$$?; \
	cat $(BUILD)/signoff_release.out; \
	echo "signoff: release 1.0 exit $$release, prefix-decision ECO exit $$eco"; \
	test $$release -eq 0 -a $$eco -eq 0

check-floorplan-final: $(FINAL)/6_final.odb
	$(OPENROAD) -python flow/check_floorplan.py $< $(WORK)/floorplan/floorplan.json flow/config.mk

check-gpl: $(RESULTS)/3_3_place_gp.odb
	$(PYTHON) flow/check_gpl.py --db $< --platform $(PLATFORM_OUT) --log $(LOGS)/check_gpl --threads $(NUM_CORES)

check-floorplan: $(RESULTS)/3_place.odb
	$(OPENROAD) -python flow/check_floorplan.py $< $(WORK)/floorplan/floorplan.json flow/config.mk

test-checks: $(RESULTS)/3_place.odb
	bash flow/test_checks.sh $(WORK) $(PLATFORM_OUT)

clean-flow:
	rm -rf $(WORK)

# ---------------------------------------------------------------------------
# Continuous integration: make ci
# ---------------------------------------------------------------------------

SIGNOFF_CORES ?= 12
SIGNOFF_HALF  ?= 6
SIGNOFF = signoff run signoff/iqa.toml -j $(SIGNOFF_CORES)

.PHONY: ci ci-function ci-flow
CI_CORES ?= 4

# Run the function checks of release 1.0 and of the ECO's patched copy beside
# the flow, which waits mostly on single-threaded synthesis
ci:
	$(MAKE) --no-print-directory ci-function SIGNOFF_CORES=$(CI_CORES) & function=$$!; \
	$(MAKE) --no-print-directory ci-prefix-eco SIGNOFF_CORES=$(CI_CORES) & eco=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$function; function=$$?; \
	wait $$eco; eco=$$?; \
	echo "ci: function checks exit $$function, ECO function checks exit $$eco, flow checks exit $$flow"; \
	test $$function -eq 0 -a $$eco -eq 0 -a $$flow -eq 0

ci-function: test-listed-misses
	$(PYTHON) model/test_model.py
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci-flow: gpl
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/ci-early
	mkdir -p $(WORK)/ci
	IQA_GP_DB=$(RESULTS)/3_3_place_gp.odb IQA_LEGAL_DB=$(WORK)/ci/3_3_place_gp_legal.odb $(OPENROAD) flow/legalize_gp.tcl
	$(OPENROAD) -python flow/check_floorplan.py $(WORK)/ci/3_3_place_gp_legal.odb $(WORK)/floorplan/floorplan.json flow/config.mk

# The judge of listed misses on fixed logs and lists, each with the verdict it must give
.PHONY: test-listed-misses
LISTED_CASES = tests/cases/listed_misses
test-listed-misses:
	@grep -v '^#' $(LISTED_CASES)/expect.txt | { wrong=0; count=0; while read -r expected arguments; do \
	  count=$$((count + 1)); \
	  if (cd $(LISTED_CASES) && $(PYTHON) $(IQA_ROOT)/tb/listed_misses.py $$arguments > /dev/null 2>&1); then got=PASS; else got=FAIL; fi; \
	  if [ "$$got" = "$$expected" ]; then echo "  $$got as expected: $$arguments"; \
	  else echo "  $$got, expected $$expected: $$arguments"; wrong=$$((wrong + 1)); fi; \
	done; echo "test-listed-misses: $$wrong of $$count cases wrong"; test $$count -gt 0 -a $$wrong -eq 0; }

# Clock insertion delay and skew of the extracted database, one session for each corner
CLOCKS_DB      ?= 6_final
CLOCKS_VARIANT ?= eco
CLOCKS_RESULTS ?= $(WORK)/results/asap7/iqa/$(CLOCKS_VARIANT)
CLOCKS_LOGS     = $(WORK)/logs/asap7/iqa/$(CLOCKS_VARIANT)
CLOCKS_SINKS   ?=
# Targets in ps, from the plan's clock tree targets
CLOCKS_INSERTION ?= clk_core 650 clk_sample 2800 clk_fabric 2750
CLOCKS_SKEW      ?= clk_core 65 clk_sample 280 clk_fabric 275
CLOCKS_PORT      ?= clk_core 32 clk_sample 140 clk_fabric 137
CLOCKS_SESSION  = $(ORFS) FLOW_VARIANT=$(CLOCKS_VARIANT) run RUN_SCRIPT=$(IQA_ROOT)/flow/report_clocks.tcl \
	  IQA_CLOCK_DB=$(abspath $(CLOCKS_RESULTS))/$(CLOCKS_DB).odb IQA_CLOCK_SPEF=$(abspath $(CLOCKS_RESULTS))/$(CLOCKS_DB).spef \
	  IQA_CLOCK_SDC=$(IQA_ROOT)/constraints/iqa_func.sdc IQA_CLOCK_SKEW='$(CLOCKS_SKEW)' IQA_CLOCK_PORT='$(CLOCKS_PORT)'

# Run both corners before judging, so that a failing SS session still gives the FF figures.
# A figure over its target passes only under a row of tb/pending with its key
# (CLOCKS_KEY-CLOCK-FIGURE) whose value it does not exceed.
CLOCKS_KEY     ?= clocks
CLOCKS_PENDING ?= tb/pending
check-clocks:
	$(CLOCKS_SESSION) CORNERS=slow RUN_LOG_NAME_STEM=check_clocks_slow IQA_CLOCK_INSERTION='$(CLOCKS_INSERTION)' \
	  IQA_CLOCK_SINKS=$(if $(CLOCKS_SINKS),$(abspath $(CLOCKS_SINKS))); slow=$$?; \
	$(CLOCKS_SESSION) CORNERS=fast RUN_LOG_NAME_STEM=check_clocks_fast IQA_CLOCK_INSERTION='$(CLOCKS_INSERTION)'; fast=$$?; \
	echo "check-clocks: SS exit $$slow, FF exit $$fast"; \
	$(PYTHON) tb/listed_misses.py clocks --pending $(CLOCKS_PENDING) --prefix $(CLOCKS_KEY) \
	  --log $(CLOCKS_LOGS)/check_clocks_slow.log --corner slow --log $(CLOCKS_LOGS)/check_clocks_fast.log --corner fast

# An insertion target of 50 ps is below any built tree: the session must fail, and on that target for every clock
check-clocks-negative:
	if $(CLOCKS_SESSION) CORNERS=slow RUN_LOG_NAME_STEM=check_clocks_negative \
	  IQA_CLOCK_INSERTION='clk_core 50 clk_sample 50 clk_fabric 50'; then exit 1; fi; \
	found=$$(grep -c '^clocks: MISS [a-z_]*-insertion .* over the target of 50.0 ps' $(CLOCKS_LOGS)/check_clocks_negative.log); \
	echo "check-clocks-negative: $$found of 3 clocks over the bad target"; test "$$found" -eq 3

# Clock tree probe on the placed database: make cts-probe CTS_PROBE_ARGS='-balance_levels'
CTS_PROBE_ARGS ?=
CTS_PROBE_DETACH ?= 0
CTS_PROBE_OUT  ?= $(abspath $(WORK))/cts_probe.odb
.PHONY: cts-probe
cts-probe:
	$(ORFS) run RUN_SCRIPT=$(IQA_ROOT)/flow/cts_probe.tcl IQA_CTS_ARGS='$(CTS_PROBE_ARGS)' IQA_SRAM_DETACH=$(CTS_PROBE_DETACH) IQA_PROBE_OUT=$(CTS_PROBE_OUT)

# Timing and cell mix of a stage's database: make timing-report DB=3_5_place_dp.odb
DB ?= 3_5_place_dp.odb
.PHONY: timing-report check-clocks check-clocks-negative
timing-report:
	$(ORFS) run RUN_SCRIPT=$(IQA_ROOT)/flow/report_timing.tcl IQA_REPORT_DB=$(DB) IQA_REPORT_SDC=2_floorplan.sdc

# Own checks of the layout and of the function
include flow/checks.mk
-include tb/checks.mk

# Prefix-decision ECO on release 1.0's final database
include eco/prefix_eco.mk
