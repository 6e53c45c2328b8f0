# Reset port gate checks

# The port gates, the flip-flops with an asynchronous clear, may reach only output ports and the flip-flops of their
# own synchronizer. The check reads a synthesized top, whose slices stay empty boxes.
RESET_GATES_DIR = $(BUILD_DIR)/checks/reset_gates
RESET_GATES_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=kru_top

.PHONY: check-reset-gates check-reset-gates-bad

check-reset-gates: synth-top
	@mkdir -p $(RESET_GATES_DIR); log=$(RESET_GATES_DIR)/check-reset-gates.log; \
	$(RESET_GATES_ENV) NETLIST=$(TOP_DIR)/synth/netlist.v $(PNR_RUN) scripts/check_reset_gates.tcl > $$log 2>&1; \
	status=$$?; \
	grep "^check-reset-gates" $$log || tail -n 20 $$log; \
	if [ $$status -ne 0 ] || ! grep -q "^check-reset-gates: PASS" $$log; then \
	    echo "check-reset-gates: FAIL, log $$log"; exit 1; fi

# The check must fail on a netlist whose port blocks take their handshakes from the gated outputs
# The patch takes the clocked copies out of a copy of the RTL, which is then synthesized as synth-top does. Each of
# the five port blocks, and the status counters behind the return port, must show among the findings.
RESET_GATES_BAD_DIR = $(BUILD_DIR)/checks/reset_gates_bad

check-reset-gates-bad: setup
	@echo "check-reset-gates-bad: RTL copy with tests/cases/reset_gate_async.patch in $(RESET_GATES_BAD_DIR)"
	@rm -rf $(RESET_GATES_BAD_DIR) && mkdir -p $(RESET_GATES_BAD_DIR) && cp -r rtl $(RESET_GATES_BAD_DIR)/rtl
	@cd $(RESET_GATES_BAD_DIR) && patch -s -p1 < $(CURDIR)/tests/cases/reset_gate_async.patch
	@echo "check-reset-gates-bad: synthesis of the copy, log $(RESET_GATES_BAD_DIR)/synth.log"
	@env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_TOP=kru_top SYNTH_OUT=$(RESET_GATES_BAD_DIR)/synth \
	    SYNTH_SDC=constraints/kru_top.sdc SYNTH_RTL="$(addprefix $(RESET_GATES_BAD_DIR)/,$(RTL_FILES))" \
	    SYNTH_BLACKBOX=kru_slice $(SYNTH_RUN) > $(RESET_GATES_BAD_DIR)/synth.log 2>&1 || \
	    { tail -n 20 $(RESET_GATES_BAD_DIR)/synth.log; echo "check-reset-gates-bad: FAIL the RTL copy did not synthesize"; exit 1; }
	@log=$(RESET_GATES_BAD_DIR)/check-reset-gates.log; \
	if $(RESET_GATES_ENV) NETLIST=$(RESET_GATES_BAD_DIR)/synth/netlist.v $(PNR_RUN) scripts/check_reset_gates.tcl \
	        > $$log 2>&1; then \
	    grep "^check-reset-gates" $$log; echo "check-reset-gates-bad: FAIL the check passed port gates that enable the logic"; \
	    exit 1; fi; \
	grep "^check-reset-gates" $$log || { tail -n 20 $$log; echo "check-reset-gates-bad: FAIL the check printed nothing"; exit 1; }; \
	for unit in u_axil_regs u_cmd u_load_band u_ret_queue u_status u_store_band; do \
	    grep -q "^check-reset-gates: FAIL .* pins outside u_[a-z]*_reset, by unit: .*$$unit [0-9]" $$log || \
	        { echo "check-reset-gates-bad: FAIL the check missed the registers of $$unit"; exit 1; }; \
	done; \
	grep -q "^check-reset-gates: FAIL 3 of 6 port gates reach" $$log || \
	    { echo "check-reset-gates-bad: FAIL the check did not end on the three port gates"; exit 1; }; \
	echo "check-reset-gates-bad: PASS the check failed on the port gates that enable the five port blocks"
