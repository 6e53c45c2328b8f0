# Scan and reset checks

# These targets read the layout's outputs and the platform copy, and never rebuild them.
CHECKS_DIR = $(BUILD_DIR)/checks
SCAN_SLICE_NETLIST ?= $(SLICE_DIR)/3_2_detail_place.v
SCAN_SLICE_DEF ?= $(SLICE_DIR)/3_2_detail_place.def
SCAN_TOP_NETLIST ?= $(TOP_DIR)/3_2_detail_place.v
SCAN_TOP_DEF ?= $(TOP_DIR)/3_2_detail_place.def
CHECK_RUN = $(PYTHON) scripts/scan_shift.py
SCAN_INPUTS = --slice-netlist $(SCAN_SLICE_NETLIST) --slice-def $(SCAN_SLICE_DEF) \
              --top-netlist $(SCAN_TOP_NETLIST) --top-def $(SCAN_TOP_DEF) --liberty-dir $(LIB_DIR) \
              --ram-model models/fakeram7_128x64.v --simulate '$(SIM_FILES_RUN)'
RESET_INPUTS = --design designs/kru_top.json --ram-model models/fakeram7_128x64.v --simulate '$(SIM_FILES_RUN)'

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

# Shift patterns through every chain of the slice alone and of the top with its slices
check-scan:
	@status=0; \
	$(CHECK_RUN) shift --level slice $(SCAN_INPUTS) --work $(CHECKS_DIR)/scan || status=1; \
	$(CHECK_RUN) shift --level top $(SCAN_INPUTS) --work $(CHECKS_DIR)/scan || status=1; \
	exit $$status

# The check must find two swapped scan connections in a copy of the netlist
SCAN_BAD_LEVEL ?= slice

check-scan-bad:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/check-scan-bad.log; \
	$(CHECK_RUN) shift --level $(SCAN_BAD_LEVEL) --break-chain $(SCAN_INPUTS) --work $(CHECKS_DIR)/scan > $$log 2>&1; status=$$?; \
	cat $$log; \
	if [ $$status -eq 0 ]; then echo "check-scan-bad: FAIL the check passed a broken chain"; exit 1; fi; \
	if ! grep -q "^scan-shift: problem: simulation found chain" $$log || \
	    grep "^scan-shift: problem:" $$log | grep -qv "simulation found chain"; then \
	    echo "check-scan-bad: FAIL the check failed for a reason other than the broken chain"; exit 1; fi; \
	echo "check-scan-bad: PASS the simulation found the broken chain"

# Both resets from an unknown start, then each reset alone while its port is busy
check-reset-x:
	@$(CHECK_RUN) reset $(RESET_INPUTS) --scenario both --scenario core --scenario control --work $(CHECKS_DIR)/reset_x

# The check must find the register whose reset the test patch removes
check-reset-x-bad:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/check-reset-x-bad.log; \
	$(CHECK_RUN) reset $(RESET_INPUTS) --scenario both --patch tests/cases/reset_x_bad.patch \
	    --work $(CHECKS_DIR)/reset_x_bad > $$log 2>&1; status=$$?; \
	cat $$log; \
	if [ $$status -eq 0 ]; then echo "check-reset-x-bad: FAIL the check passed a register without reset"; exit 1; fi; \
	if ! grep -q "^reset-x: problem: simulation found unknown control outputs" $$log || \
	    grep "^reset-x: problem:" $$log | grep -qv "simulation found unknown control outputs"; then \
	    echo "check-reset-x-bad: FAIL the check failed for a reason other than the missing reset"; exit 1; fi; \
	echo "check-reset-x-bad: PASS the simulation found the unknown outputs"
