# Scan and reset checks

# These targets read the layout's outputs and the platform copy, and never rebuild them.
# The scan shift runs on the routed netlists and DEFs, whose chains hold the tree, hold and repair buffers.
CHECKS_DIR = $(BUILD_DIR)/checks
SCAN_SLICE_NETLIST ?= $(SLICE_DIR)/final/final.v
SCAN_SLICE_DEF ?= $(SLICE_DIR)/final/final.def
SCAN_TOP_NETLIST ?= $(TOP_FINAL_DIR)/final.v
SCAN_TOP_DEF ?= $(TOP_FINAL_DIR)/final.def
SCAN_LEVELS ?= slice top
CHECK_RUN = $(PYTHON) scripts/scan_shift.py
SCAN_INPUTS = --slice-netlist $(SCAN_SLICE_NETLIST) --slice-def $(SCAN_SLICE_DEF) \
              --top-netlist $(SCAN_TOP_NETLIST) --top-def $(SCAN_TOP_DEF) --liberty-dir $(LIB_DIR) \
              --ram-model models/fakeram7_128x64.v --simulate '$(SIM_FILES_RUN)'
RESET_INPUTS = --design $(TOP_DESIGN) --bench-dir tests/scan --ram-model models/fakeram7_128x64.v \
               --simulate '$(SIM_FILES_RUN)'
RESET_BAD_INPUTS = --design designs/kru_top.json --ram-model models/fakeram7_128x64.v --simulate '$(SIM_FILES_RUN)'
RESET_ROUTED_INPUTS = --slice-netlist $(SCAN_SLICE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) --liberty-dir $(LIB_DIR) \
                      --bench-dir tests/scan --ram-model models/fakeram7_128x64.v --simulate '$(SIM_FILES_RUN)'

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad check-reset-x-routed check-reset-x-routed-bad

# Shift patterns through every chain of the slice alone and of the top with its slices
check-scan:
	@[ -n "$(strip $(SCAN_LEVELS))" ] || { echo "scan-shift: FAIL no level in SCAN_LEVELS"; exit 1; }; \
	status=0; \
	for level in $(SCAN_LEVELS); do \
	    $(CHECK_RUN) shift --level $$level $(SCAN_INPUTS) --work $(CHECKS_DIR)/scan || status=1; \
	done; \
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
	$(CHECK_RUN) reset $(RESET_BAD_INPUTS) --scenario both --patch tests/cases/reset_x_bad.patch \
	    --work $(CHECKS_DIR)/reset_x_bad > $$log 2>&1; status=$$?; \
	cat $$log; \
	if [ $$status -eq 0 ]; then echo "check-reset-x-bad: FAIL the check passed a register without reset"; exit 1; fi; \
	if ! grep -q "^reset-x: problem: simulation found unknown control outputs" $$log || \
	    grep "^reset-x: problem:" $$log | grep -qv "simulation found unknown control outputs"; then \
	    echo "check-reset-x-bad: FAIL the check failed for a reason other than the missing reset"; exit 1; fi; \
	echo "check-reset-x-bad: PASS the simulation found the unknown outputs"

# The same sequences on the routed netlists of both levels, without the scan outputs
check-reset-x-routed:
	@$(CHECK_RUN) reset $(RESET_ROUTED_INPUTS) --scenario both --scenario core --scenario control \
	    --work $(CHECKS_DIR)/reset_x_routed

# The check must find the control domain unknown once a copy of the top netlist never sees ctl_rst_n
# The control port then also stays open while the bench holds ctl_rst_n low, which the check reports as well.
check-reset-x-routed-bad:
	@mkdir -p $(CHECKS_DIR); log=$(CHECKS_DIR)/check-reset-x-routed-bad.log; \
	$(CHECK_RUN) reset $(RESET_ROUTED_INPUTS) --scenario both --break-reset --work $(CHECKS_DIR)/reset_x_routed_bad \
	    > $$log 2>&1; status=$$?; \
	cat $$log; \
	if [ $$status -eq 0 ]; then echo "check-reset-x-routed-bad: FAIL the check passed a netlist without control reset"; exit 1; fi; \
	if ! grep -q "^reset-x: problem: simulation found unknown control outputs" $$log || \
	    grep "^reset-x: problem:" $$log | grep -qv "simulation found \(unknown control outputs\|a port open in reset\)"; then \
	    echo "check-reset-x-routed-bad: FAIL the check failed for a reason other than the missing reset"; exit 1; fi; \
	echo "check-reset-x-routed-bad: PASS the simulation found the unknown outputs"

# A second SRAM read cycle must fail the testbench's one-beat STORE measurement and print a figure of 2
# The patch adds one register to the bank's read data and one to the store control that waits for it, in a copy of
# the RTL. The testbench is built with Verilator, as the sign-off's bench check builds it.
SRAM_BAD_DIR = $(CHECKS_DIR)/sram_read_bad
SRAM_BAD_THREADS ?= 4
DESIGN_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/kru_top.json'))['files']))")

.PHONY: check-sram-read-bad
check-sram-read-bad:
	@echo "check-sram-read-bad: RTL copy with tests/cases/sram_read_extra_register.patch in $(SRAM_BAD_DIR)"
	@rm -rf $(SRAM_BAD_DIR) && mkdir -p $(SRAM_BAD_DIR) && cp -r rtl $(SRAM_BAD_DIR)/rtl
	@cd $(SRAM_BAD_DIR) && patch -s -p1 < $(CURDIR)/tests/cases/sram_read_extra_register.patch
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SRAM_BAD_THREADS) \
	    --Mdir $(SRAM_BAD_DIR)/obj --top-module kru_top_tb -o bench -Itb \
	    models/fakeram7_128x64.v tests/scan/ICGx1_ASAP7_75t_L.v tests/scan/TIEHIx1_ASAP7_75t_L.v tests/scan/TIELOx1_ASAP7_75t_L.v \
	    $(addprefix $(SRAM_BAD_DIR)/,$(DESIGN_RTL)) \
	    tb/kru_tb_pkg.sv tb/kru_top_tb.sv > $(SRAM_BAD_DIR)/build.log 2>&1 || \
	    { tail -n 20 $(SRAM_BAD_DIR)/build.log; echo "check-sram-read-bad: FAIL the testbench did not build"; exit 1; }
	@log=$(SRAM_BAD_DIR)/workload.log; \
	if $(SRAM_BAD_DIR)/obj/bench +test=workload +period_ns=1.111 > $$log 2>&1; then \
	    echo "check-sram-read-bad: FAIL the testbench passed a second read cycle"; exit 1; fi; \
	grep -E "one-beat STORE|^FIGURE sram_read_cycles|^BENCH" $$log | head -n 6; \
	grep -q "^FIGURE sram_read_cycles 2$$" $$log || \
	    { echo "check-sram-read-bad: FAIL the testbench did not measure two read cycles"; exit 1; }; \
	echo "check-sram-read-bad: PASS the testbench failed and measured two read cycles"
