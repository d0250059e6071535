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
