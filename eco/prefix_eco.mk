# Prefix-decision ECO on release 1.0's final database

# Patched copy of the sources
PE          = $(BUILD)/prefix_eco
PE_SRC      = $(PE)/src
PE_PATCHES  = eco/model.patch eco/model_test.patch eco/plan.patch eco/rtl.patch eco/bench.patch eco/fixes_rtl.patch \
              eco/fixes_bench.patch eco/fixes_doc.patch
PE_SOURCES  = $(RTL) $(wildcard tb/*.sv tb/*.mk tb/checks/* tb/fifo/* model/*.py doc/*.rst) design.json
PE_RESULTS  = $(WORK)/results/asap7/iqa/prefix_eco
PE1_RESULTS = $(WORK)/results/asap7/iqa/prefix_eco1
PE2_RESULTS = $(WORK)/results/asap7/iqa/prefix_eco2
PE_REPORTS  = $(WORK)/reports/asap7/iqa/prefix_eco
PE_LEFS     = $(PLATFORM_OUT)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_OUT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(foreach macro,$(IQA_MACROS_USED),$(PLATFORM_OUT)/lef/$(macro).lef)
IQA_MACROS_USED = fakeram7_2048x39 fakeram_256x128 fakeram_256x64

.PHONY: prefix-eco-src prefix-eco-synth prefix-eco-edit prefix-eco1 prefix-eco2 prefix-eco prefix-eco-final

prefix-eco-src: $(PE_SRC)/.patched
prefix-eco-synth: $(PE_RESULTS)/1_2_yosys.v
prefix-eco-edit: $(PE1_RESULTS)/6_2_eco_unrouted.odb
prefix-eco1: $(PE1_RESULTS)/6_final.odb
prefix-eco2: $(PE2_RESULTS)/6_final.odb
prefix-eco-final: $(PE_RESULTS)/6_final.odb
prefix-eco: $(PE_RESULTS)/6_final.gds

# Copy the sources, apply the patches in order, write the cases again with
# the patched generators, and point the copy's design file at the copy
$(PE_SRC)/.patched: $(PE_PATCHES) $(PE_SOURCES) eco/prefix_eco_design.py
	rm -rf $(PE_SRC)
	mkdir -p $(PE_SRC)
	cp -r rtl tb model doc design.json $(PE_SRC)/
	mkdir -p $(PE_SRC)/tests
	cp -r tests/cases $(PE_SRC)/tests/
	for patch in $(PE_PATCHES); do \
	  echo "prefix-eco: applying $$patch"; patch -s -p1 -d $(PE_SRC) < $$patch || exit 1; \
	done
	cd $(PE_SRC) && $(PYTHON) model/gen_cases.py > ../gen_cases.log && $(PYTHON) model/gen_directed.py > ../gen_directed.log
	$(PYTHON) eco/prefix_eco_design.py --design $(PE_SRC)/design.json --root $(PE_SRC)
	printf 'include tb/checks.mk\n' > $(PE_SRC)/Makefile
	cat $(PE_SRC)/rtl/*.sv | sha256sum > $(PE)/rtl.sha.new
	if cmp -s $(PE)/rtl.sha.new $(PE)/rtl.sha; then rm $(PE)/rtl.sha.new; else mv $(PE)/rtl.sha.new $(PE)/rtl.sha; fi
	touch $@

# Synthesis follows the patched RTL's content, not the copy's dates
$(PE)/rtl.sha: $(PE_SRC)/.patched ;

# Synthesis of the patched RTL with the release's settings
$(PE_RESULTS)/1_2_yosys.v: $(PE)/rtl.sha $(STACK_STAMP) constraints/iqa_flow.sdc flow/config.mk flow/synth_canonicalize.tcl
	$(ORFS) FLOW_VARIANT=prefix_eco IQA_RTL="$$(ls $(abspath $(PE_SRC))/rtl/*.sv | tr '\n' ' ')" do-yosys-canonicalize do-yosys

# Netlist dumps with the database's names
PE_DUMP = IQA_DUMP_LEFS="$(PE_LEFS)" $(OPENROAD) flow/prefix_eco_dump.tcl
$(PE)/dump/old.txt: $(RESULTS)/1_2_yosys.v flow/prefix_eco_dump.tcl
	mkdir -p $(PE)/dump
	IQA_DUMP_VERILOG=$< IQA_DUMP_OUT=$@ $(PE_DUMP)

$(PE)/dump/new.txt: $(PE_RESULTS)/1_2_yosys.v flow/prefix_eco_dump.tcl
	mkdir -p $(PE)/dump
	IQA_DUMP_VERILOG=$< IQA_DUMP_OUT=$@ $(PE_DUMP)

$(PE)/dump/final.txt: $(FINAL)/6_final.odb flow/prefix_eco_dump.tcl
	mkdir -p $(PE)/dump
	IQA_DUMP_DB=$< IQA_DUMP_OUT=$@ $(OPENROAD) flow/prefix_eco_dump.tcl

# The edit: old cones out, new cones in, new flops on the nearest chain
$(PE)/edit.tcl $(PE)/patch.json $(PE_REPORTS)/scan_chains.txt &: $(PE)/dump/old.txt $(PE)/dump/new.txt $(PE)/dump/final.txt \
    $(REPORTS)/scan_chains.txt flow/prefix_eco_patch.py
	mkdir -p $(PE_REPORTS) $(PE)/patch
	$(PYTHON) flow/prefix_eco_patch.py --old $(PE)/dump/old.txt --new $(PE)/dump/new.txt --final $(PE)/dump/final.txt \
	  --liberty $(PE_LIBERTY) --work $(PE)/patch --chains $(REPORTS)/scan_chains.txt --max-chain $(IQA_SCAN_MAX_LENGTH) \
	  --tcl $(PE)/edit.tcl --summary $(PE)/patch.json --chains-out $(PE_REPORTS)/scan_chains.txt
IQA_SCAN_MAX_LENGTH ?= 800
PE_LIBERTY = $(filter-out %SRAM%,$(wildcard $(PLATFORM_OUT)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*))

# Setup margin of the new cones' repair on placement estimates (ps), as the base flow's
PE_SETUP_MARGIN ?= 10
# Route the whole block globally after the edit (1) or only the changed nets (0)
PE_FULL_ROUTE ?= 1
# Target density and padding (sites on each side) of the global placement
# that spreads the new cells among the held ones, as the base flow's density
PE_DENSITY ?= 0.60
PE_PAD_SITES ?= 1
# Nets of start cells this close to a new or resized cell lose their wires (um)
PE_NEIGHBOUR_UM ?= 0.5
$(PE1_RESULTS)/6_2_eco_unrouted.odb: $(PE)/edit.tcl $(FINAL)/6_final.odb flow/prefix_eco.tcl
	mkdir -p $(PE1_RESULTS)
	cp $(FINAL)/6_final.odb $(PE1_RESULTS)/6_0_start.odb
	cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc $(PE1_RESULTS)/
	IQA_PE_EDIT=$(abspath $(PE)/edit.tcl) IQA_PE_SETUP_MARGIN=$(PE_SETUP_MARGIN) IQA_PE_FULL_ROUTE=$(PE_FULL_ROUTE) \
	  IQA_PE_DENSITY=$(PE_DENSITY) IQA_PE_PAD_SITES=$(PE_PAD_SITES) IQA_PE_NEIGHBOUR_UM=$(PE_NEIGHBOUR_UM) \
	  $(ORFS) FLOW_VARIANT=prefix_eco1 \
	  run RUN_SCRIPT=$(IQA_ROOT)/flow/prefix_eco.tcl RUN_LOG_NAME_STEM=6_2_prefix_eco
	rm -f $(PE1_RESULTS)/6_2_eco_stuck.txt

# The ECO's routing first clears the kept wires that would stop the router
# on a pin at the edge of its first-pass tiles of 7 gcells (flow/eco_pin_tiles.tcl)
PE_ROUTE = export IQA_ECO_PIN_TILES=7; $(call ECO_ROUTE,$(1))

$(PE1_RESULTS)/6_1_fill.odb: $(PE1_RESULTS)/6_2_eco_unrouted.odb flow/eco_route.tcl flow/eco_pin_tiles.tcl
	$(call PE_ROUTE,prefix_eco1)

$(PE1_RESULTS)/6_final.odb: $(PE1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=prefix_eco1 do-6_report

# Timing ECO on the extracted edit (variant prefix_eco2)
$(PE2_RESULTS)/6_2_eco_unrouted.odb: $(PE1_RESULTS)/6_final.odb flow/eco.tcl
	IQA_ECO_OUT=$(abspath $(PE2_RESULTS)) $(ORFS) FLOW_VARIANT=prefix_eco1 IQA_ECO_SRAM_HOLD_UNCERTAINTY=8 \
	  run RUN_SCRIPT=$(IQA_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_2_eco
	rm -f $(PE2_RESULTS)/6_2_eco_stuck.txt

$(PE2_RESULTS)/6_1_fill.odb: $(PE2_RESULTS)/6_2_eco_unrouted.odb flow/eco_route.tcl flow/eco_pin_tiles.tcl
	$(call PE_ROUTE,prefix_eco2)

$(PE2_RESULTS)/6_final.odb: $(PE2_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=prefix_eco2 do-6_report

# The same pass once more on the timing ECO's own extraction (variant
# prefix_eco). The timing ECO times its hold repair before routing, and the
# nets that it routes again beside its new cells come out of the router with
# other loads: in run 24 one such net moved a hold path at the fast corner
# from +4.2 ps to -5.0 ps. This pass repairs what the routed and extracted
# database still misses, with far fewer changes and so far fewer nets routed
# again.
$(PE_RESULTS)/6_2_eco_unrouted.odb: $(PE2_RESULTS)/6_final.odb flow/eco.tcl
	IQA_ECO_OUT=$(abspath $(PE_RESULTS)) $(ORFS) FLOW_VARIANT=prefix_eco2 IQA_ECO_SRAM_HOLD_UNCERTAINTY=8 \
	  run RUN_SCRIPT=$(IQA_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_2_eco
	rm -f $(PE_RESULTS)/6_2_eco_stuck.txt

$(PE_RESULTS)/6_1_fill.odb: $(PE_RESULTS)/6_2_eco_unrouted.odb flow/eco_route.tcl flow/eco_pin_tiles.tcl
	$(call PE_ROUTE,prefix_eco)

$(PE_RESULTS)/6_final.odb: $(PE_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=prefix_eco do-6_report

$(PE_RESULTS)/6_final.gds: $(PE_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=prefix_eco do-gds

# Own checks on the ECO's database and on the patched copy
PE_CHECKS   = $(PE)/checks
PE_VIEWS    = $(WORK)/views_prefix_eco
PE_VIEWS_ARGS = VIEWS=$(PE_VIEWS) FINAL=$(PE_RESULTS) VIEWS_SOURCE=prefix_eco/6_final.odb \
                VIEWS_VARIANT=prefix_eco
PE_COPY_CHECK = $(MAKE) --no-print-directory -C $(PE_SRC) BUILD=$(abspath $(PE)) \
                CHECKS_OUT=$(abspath $(PE_CHECKS)) PYTHON=$(PYTHON)
.PHONY: prefix-eco-views prefix-eco-check-rtl-equiv prefix-eco-check-scan prefix-eco-check-layers prefix-eco-check-clocks \
        prefix-eco-check-floorplan-final prefix-eco-check-loop-latency prefix-eco-check-loop-latency-negative \
        prefix-eco-check-reset-x prefix-eco-check-reset-x-negative prefix-eco-check-detection \
        prefix-eco-check-detection-negative prefix-eco-check-detection-release prefix-eco-check-views-lef \
        prefix-eco-check-views-gds prefix-eco-check-views-timing

prefix-eco-views: $(PE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views $(PE_VIEWS_ARGS)

prefix-eco-check-rtl-equiv: $(PE_SRC)/.patched
	mkdir -p $(PE_CHECKS)/rtl_equiv
	$(RTL_EQUIV) --design $(PE_SRC)/design.json --root . --netlist $(PE_RESULTS)/1_2_yosys.v --work $(PE_CHECKS)/rtl_equiv \
	  --log $(PE_CHECKS)/rtl_equiv/check.log

prefix-eco-check-scan: $(PE_RESULTS)/6_final.odb
	$(PYTHON) flow/check_scan.py --db $(PE_RESULTS)/6_final.odb --chains $(PE_REPORTS)/scan_chains.txt \
	  --platform $(PLATFORM_OUT) --work $(PE_CHECKS)/scan --openroad $(firstword $(OPENROAD)) --jobs $(NUM_CORES)

prefix-eco-check-layers: $(PE_RESULTS)/6_final.gds
	$(LAYERS_PYTHON) flow/check_layers.py --gds $(PE_RESULTS)/6_final.gds --def $(PE_RESULTS)/6_final.def \
	  --lef $(PE_VIEWS)/iqa.lef

prefix-eco-check-clocks:
	$(MAKE) --no-print-directory check-clocks CLOCKS_VARIANT=prefix_eco CLOCKS_KEY=prefix-eco-clocks

prefix-eco-check-floorplan-final: $(PE_RESULTS)/6_final.odb
	$(OPENROAD) -python flow/check_floorplan.py $< $(WORK)/floorplan/floorplan.json flow/config.mk

# The copy's own checks run in the copy, on its RTL, bench and cases
prefix-eco-check-loop-latency prefix-eco-check-loop-latency-negative prefix-eco-check-reset-x \
prefix-eco-check-reset-x-negative: prefix-eco-%: $(PE_SRC)/.patched
	$(PE_COPY_CHECK) $*

# Detection misses of the ECO are rows of tb/pending under prefix-eco/CASE
$(PE)/detection_pending: tb/pending
	mkdir -p $(PE)
	sed -n 's|^prefix-eco/||p' tb/pending > $@

prefix-eco-check-detection prefix-eco-check-detection-negative: prefix-eco-%: $(PE_SRC)/.patched $(PE)/detection_pending
	$(PE_COPY_CHECK) $* DETECT_PENDING=$(abspath $(PE)/detection_pending) DETECT_CASES='$(PE_DETECT_CASES)'

# The ECO's detection runs on release 1.0's RTL must fail
PE_DETECT_CASES ?= detect_offset_a detect_offset_b detect_two_path detect_snr detect_slots detect_one_a detect_one_b \
                   detect_echo_a detect_echo_b detect_echo_slots detect_miss detect_reset detect_same_cycle
PE_RELEASE = $(PE)/release_rtl
prefix-eco-check-detection-release: $(PE_SRC)/.patched
	rm -rf $(PE_RELEASE) && mkdir -p $(PE_RELEASE)
	cp -r $(PE_SRC)/. $(PE_RELEASE)/
	rm -f $(PE_RELEASE)/rtl/*.sv && cp $(RTL) $(PE_RELEASE)/rtl/
	if $(MAKE) --no-print-directory -C $(PE_RELEASE) check-detection BUILD=$(abspath $(PE_RELEASE)) \
	  CHECKS_OUT=$(abspath $(PE_RELEASE))/checks DETECT_PENDING=/dev/null DETECT_CASES='$(PE_DETECT_CASES)' \
	  > $(PE)/detection_release.log 2>&1; then \
	  cat $(PE)/detection_release.log; echo "prefix-eco-check-detection-release: release 1.0's RTL passed"; exit 1; fi
	grep -E "^  (PASS|FAIL)|^check-detection" $(PE)/detection_release.log
	grep -q "^check-detection: FAIL:" $(PE)/detection_release.log
	echo "prefix-eco-check-detection-release: release 1.0's RTL fails the ECO's detection runs, as it must"

# Runs for three faults of release 1.0 (eco/fixes_bench.patch): core resets
# while the sample port streams, REC_DROP after drops of both streams a beat
# apart, and the design's runs with the RTL built at NUM_CMUL = 3
PE_FAULTS = reset-stream rec-drop num-cmul-3
.PHONY: $(foreach fault,$(PE_FAULTS),prefix-eco-check-$(fault) prefix-eco-check-$(fault)-release)

$(foreach fault,$(PE_FAULTS),prefix-eco-check-$(fault)): prefix-eco-%: $(PE_SRC)/.patched
	$(PE_COPY_CHECK) $*

# The same runs on release 1.0's RTL must fail, each with its fault's lines.
# At NUM_CMUL = 3 the workload run alone shows it, with all 546 accumulator
# words wrong.
PE_FAULT_COPY = $(PE)/release_faults
PE_FAULT_LINES_reset-stream = while the core reset is in effect|in which the core reset is in effect|taken since the core reset took effect
PE_FAULT_LINES_rec-drop     = REC_DROP not set after drops
PE_FAULT_LINES_num-cmul-3   = accumulator stream|accumulator words differ
PE_FAULT_ARGS_num-cmul-3    = CMUL3_RUNS=test=workload,case=workload

$(PE_FAULT_COPY)/.copied: $(PE_SRC)/.patched $(RTL)
	rm -rf $(PE_FAULT_COPY) && mkdir -p $(PE_FAULT_COPY)
	cp -r $(PE_SRC)/. $(PE_FAULT_COPY)/
	rm -f $(PE_FAULT_COPY)/rtl/*.sv && cp $(RTL) $(PE_FAULT_COPY)/rtl/
	touch $@

# Build the release copy's main bench once for the two faults that share it
PE_FAULT_MAKE = $(MAKE) --no-print-directory -C $(PE_FAULT_COPY) BUILD=$(abspath $(PE_FAULT_COPY)) \
                CHECKS_OUT=$(abspath $(PE_FAULT_COPY))/checks
PE_FAULT_BENCH = $(abspath $(PE_FAULT_COPY))/checks/faults/obj/faults
$(PE_FAULT_BENCH): $(PE_FAULT_COPY)/.copied
	$(PE_FAULT_MAKE) $@
prefix-eco-check-reset-stream-release prefix-eco-check-rec-drop-release: $(PE_FAULT_BENCH)

$(foreach fault,$(PE_FAULTS),prefix-eco-check-$(fault)-release): prefix-eco-check-%-release: $(PE_FAULT_COPY)/.copied
	@grep -q "run_reset_stream" $(PE_FAULT_COPY)/tb/iqa_tb.sv || { \
	  echo "prefix-eco-check-$*-release: the copy has no fault runs, build it with eco/fixes_bench.patch in PE_PATCHES"; exit 1; }
	@echo "prefix-eco-check-$*-release: running check-$* on release 1.0's RTL, log in $(PE)/$*_release.log"
	@if $(PE_FAULT_MAKE) check-$* $(PE_FAULT_ARGS_$*) > $(PE)/$*_release.log 2>&1; then \
	  cat $(PE)/$*_release.log; echo "prefix-eco-check-$*-release: release 1.0's RTL passed"; exit 1; fi
	@grep -E "^  (PASS|FAIL) |^check-$*: " $(PE)/$*_release.log
	@grep -E "$(PE_FAULT_LINES_$*)" $(PE)/$*_release.log | head -12
	@grep -q -E "$(PE_FAULT_LINES_$*)" $(PE)/$*_release.log || { \
	  echo "prefix-eco-check-$*-release: release 1.0's RTL failed, but without the fault's lines"; exit 1; }
	@echo "prefix-eco-check-$*-release: release 1.0's RTL fails check-$*, as it must"

prefix-eco-check-views-lef prefix-eco-check-views-gds prefix-eco-check-views-timing: prefix-eco-%:
	$(MAKE) --no-print-directory $* $(PE_VIEWS_ARGS)

# Sign-off of the ECO: views, the sign-off command and the own checks
.PHONY: prefix-eco-signoff ci-prefix-eco
prefix-eco-signoff: prefix-eco
	$(MAKE) --no-print-directory prefix-eco-views
	SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_ARGS='$(PE_SIGNOFF_ARGS)' BUILD=$(BUILD) bash eco/prefix_eco_signoff.sh

# Function checks of the patched copy, for CI
ci-prefix-eco: $(PE_SRC)/.patched
	$(PYTHON) $(PE_SRC)/model/test_model.py
	signoff run signoff/iqa_prefix_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci-prefix-eco

# Exceptions of the frozen table from the ECO's final database, written to
# the committed file after a run that changed the database
.PHONY: prefix-eco-frozen
PE_RUN ?= the latest run
prefix-eco-frozen: $(PE)/dump/final.txt $(PE_RESULTS)/6_final.odb
	IQA_DUMP_DB=$(PE_RESULTS)/6_final.odb IQA_DUMP_OUT=$(PE)/dump/eco.txt $(OPENROAD) flow/prefix_eco_dump.tcl
	$(PYTHON) eco/prefix_eco_frozen.py --start $(PE)/dump/final.txt --final $(PE)/dump/eco.txt --run '$(PE_RUN)' \
	  --out signoff/iqa_prefix_eco.frozen.toml
