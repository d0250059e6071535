# Damodar-IQA

# ---------------------------------------------------------------------------
# Physical flow (stack, synth, floorplan, gpl, place)
# ---------------------------------------------------------------------------

BUILD        ?= build
WORK         ?= $(BUILD)/iqa
PLATFORM_OUT ?= $(BUILD)/platform/asap7_m7
NUM_CORES    ?= 8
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

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl $(SDC_FILES)
	$(ORFS) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# ECO on the routed database (flow/eco.tcl): a clock buffer for each SRAM,
# slew and hold repair with the parasitics that the final report extracted,
# and routing of what changed. It writes the flow variant "eco", whose final
# database and GDS are what sign-off reads.
ECO_RESULTS = $(WORK)/results/asap7/iqa/eco
FINAL       = $(ECO_RESULTS)
ECO_ENV     = IQA_ECO_OUT=$(abspath $(ECO_RESULTS))
.PHONY: eco eco-final
eco: $(ECO_RESULTS)/6_final.gds
eco-final: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_2_eco_unrouted.odb: $(RESULTS)/6_final.odb flow/eco.tcl
	$(ECO_ENV) $(ORFS) run RUN_SCRIPT=$(IQA_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_2_eco
	rm -f $(ECO_RESULTS)/6_2_eco_stuck.txt

# Routing stops on each pin that has lost its access point; flow/eco_route.tcl
# lists the cell and the route runs again from the unrouted database
ECO_ROUTE_TRIES ?= 6
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_2_eco_unrouted.odb flow/eco_route.tcl
	for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
	  if $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(IQA_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_3_eco_route_$$try; then exit 0; fi; \
	  test -f $(ECO_RESULTS)/6_2_eco_retry || exit 1; \
	done; \
	echo "eco: routing stopped $(ECO_ROUTE_TRIES) times"; exit 1

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Hand-off views: an abstract and one Liberty file for each corner, each
# written in a session of its own so that no corner's delays leak into another
VIEWS = $(WORK)/views
views: $(VIEWS)/iqa.lef $(VIEWS)/iqa_slow.lib $(VIEWS)/iqa_fast.lib

$(VIEWS)/iqa_%.lib: $(FINAL)/6_final.gds
	mkdir -p $(VIEWS)
	$(ORFS) FLOW_VARIANT=eco do-generate_abstract CORNERS=$*
	cp $(FINAL)/iqa_$*.lib $@

$(VIEWS)/iqa.lef: $(VIEWS)/iqa_slow.lib
	cp $(FINAL)/iqa.lef $@
	cp $(FINAL)/6_final.gds $(FINAL)/6_final.v $(FINAL)/6_final.sdc $(VIEWS)/

# Full sign-off: every signoff group in both modes and all corners, then the
# project's own checks (flow/signoff.sh lists them)
.PHONY: signoff check-floorplan-final
signoff: eco views
	SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' BUILD=$(BUILD) bash flow/signoff.sh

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

SIGNOFF_CORES ?= 8
SIGNOFF = signoff run signoff/iqa.toml -j $(SIGNOFF_CORES)

.PHONY: ci ci-function ci-flow
CI_CORES ?= 4

# Run the function checks beside the flow, which waits mostly on single-threaded synthesis
ci:
	$(MAKE) --no-print-directory ci-function SIGNOFF_CORES=$(CI_CORES) & function=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$function; function=$$?; \
	echo "ci: function checks exit $$function, flow checks exit $$flow"; \
	test $$function -eq 0 -a $$flow -eq 0

ci-function:
	$(PYTHON) model/test_model.py
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci-flow: gpl
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/ci-early
	mkdir -p $(WORK)/ci
	IQA_GP_DB=$(RESULTS)/3_3_place_gp.odb IQA_LEGAL_DB=$(WORK)/ci/3_3_place_gp_legal.odb $(OPENROAD) flow/legalize_gp.tcl
	$(OPENROAD) -python flow/check_floorplan.py $(WORK)/ci/3_3_place_gp_legal.odb $(WORK)/floorplan/floorplan.json flow/config.mk

# Clock insertion delay and skew at the port registers of a stage's database
CLOCKS_DB ?= 6_final
CLOCKS_VARIANT ?= eco
check-clocks:
	$(ORFS) FLOW_VARIANT=$(CLOCKS_VARIANT) run RUN_SCRIPT=$(IQA_ROOT)/flow/report_clocks.tcl IQA_REPORT_DB=$(CLOCKS_DB).odb \
	  IQA_REPORT_SDC=$(CLOCKS_DB).sdc IQA_INSERTION_LIMIT=0.75 IQA_SKEW_LIMIT=0.05

# An insertion limit of 10% of the period is below any built tree, so the check must fail
check-clocks-negative:
	! $(ORFS) FLOW_VARIANT=$(CLOCKS_VARIANT) run RUN_SCRIPT=$(IQA_ROOT)/flow/report_clocks.tcl IQA_REPORT_DB=$(CLOCKS_DB).odb \
	  IQA_REPORT_SDC=$(CLOCKS_DB).sdc IQA_INSERTION_LIMIT=0.1 IQA_SKEW_LIMIT=0.05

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
