# Layout sign-off checks

.PHONY: check-scan check-layers

# Scan shift simulation
SCAN_DB     ?= $(if $(wildcard $(FINAL)/6_final.odb),$(FINAL)/6_final.odb,$(RESULTS)/3_place.odb)
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt

check-scan: $(SCAN_DB)
	$(PYTHON) flow/check_scan.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) --platform $(PLATFORM_OUT) \
	  --work $(WORK)/check_scan --openroad $(firstword $(OPENROAD)) --jobs $(NUM_CORES)

# Metal stack, read with the Python that has the klayout module
LAYERS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

check-layers: $(FINAL)/6_final.gds $(WORK)/views/iqa.lef
	$(LAYERS_PYTHON) flow/check_layers.py --gds $(FINAL)/6_final.gds --def $(FINAL)/6_final.def \
	  --lef $(WORK)/views/iqa.lef

# RTL against the synthesized netlist
# The targets depend on nothing, so that they never start synthesis; the check fails
# when the netlist is missing.
RTL_EQUIV_NETLIST  ?= $(RESULTS)/1_2_yosys.v
RTL_EQUIV_WORK     ?= $(WORK)/check_rtl_equiv
RTL_EQUIV_REGISTER ?= u_corr_0.square_sum
RTL_EQUIV_MINUTES  ?= 40
RTL_EQUIV = $(PYTHON) flow/check_rtl_equiv.py --platform $(PLATFORM_OUT) --minutes $(RTL_EQUIV_MINUTES)

.PHONY: check-rtl-equiv check-rtl-equiv-negative

check-rtl-equiv:
	$(RTL_EQUIV) --netlist $(RTL_EQUIV_NETLIST) --work $(RTL_EQUIV_WORK) --log $(RTL_EQUIV_WORK)/check.log

# One gate swapped in the fan-in of a datapath register: the check must find that register unequal
check-rtl-equiv-negative:
	mkdir -p $(RTL_EQUIV_WORK)/negative
	$(PYTHON) flow/rtl_equiv_damage.py --netlist $(RTL_EQUIV_NETLIST) --register $(RTL_EQUIV_REGISTER) \
	  --out $(RTL_EQUIV_WORK)/negative/damaged.v
	if $(RTL_EQUIV) --netlist $(RTL_EQUIV_WORK)/negative/damaged.v --work $(RTL_EQUIV_WORK)/negative \
	  --log $(RTL_EQUIV_WORK)/negative/check.log; then \
	  echo "check-rtl-equiv-negative: the damaged netlist passed"; exit 1; fi
	grep -q "^check-rtl-equiv: FAIL: the netlist differs" $(RTL_EQUIV_WORK)/negative/check.log
	grep -q "^check-rtl-equiv:   not equal: d:$(RTL_EQUIV_REGISTER)\[" $(RTL_EQUIV_WORK)/negative/check.log
	echo "check-rtl-equiv-negative: the damaged netlist failed at $(RTL_EQUIV_REGISTER)"
