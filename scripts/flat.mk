# Flat timing and clock insertion

# The flat targets read the layouts' outputs and never rebuild them. Each corner is timed in a session of its own.
FLAT_DIR = $(BUILD_DIR)/flat
FLAT_THREADS ?= 4
FLAT_CORNERS := SS FF TT
FLAT_SHIFT_CORNERS := SS FF TT
INSERTION_CORNERS := SS FF
SLICE_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))
CLOCK_INSERTION_LIMITS_PS ?= clk 600 ctl_clk 700
CLOCK_SKEW_LIMIT_PS ?= 100
BAD_CAP_PS := 300
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLAT_THREADS) SIGNOFF_MODE=func \
           SDC_FILE=$(CURDIR)/constraints/kru_top.sdc SLICE_INSTANCES="$(SLICE_INSTANCES)" \
           TOP_NETLIST=$(CURDIR)/$(TOP_FINAL_DIR)/final.v SLICE_NETLIST=$(CURDIR)/$(SLICE_DIR)/final/final.v \
           CLOCK_INSERTION_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS)

# One flat session: corner, reports, log, insertion caps, other settings
# Each level's parasitics come from its sign-off run where that is newer than the layout's own extraction.
define flat_session
top_spef=$(BUILD_DIR)/signoff/$(TOP_SIGNOFF_NAME)/parasitics/$(1).spef; \
[ "$$top_spef" -nt $(TOP_FINAL_DIR)/final.spef ] || top_spef=$(TOP_FINAL_DIR)/final.spef; \
slice_spef=$(BUILD_DIR)/signoff/$(SLICE_SIGNOFF_NAME)/parasitics/$(1).spef; \
[ "$$slice_spef" -nt $(SLICE_DIR)/final/final.spef ] || slice_spef=$(SLICE_DIR)/final/final.spef; \
start=$$(date +%s); \
env $(FLAT_ENV) LIB_CORNER=$(1) FLAT_REPORTS="$(2)" REPORT_DIR=$(CURDIR)/$(FLAT_DIR)/$(1) \
    TOP_SPEF=$(CURDIR)/$$top_spef SLICE_SPEF=$(CURDIR)/$$slice_spef CLOCK_INSERTION_LIMITS_PS="$(4)" $(5) \
    $(PNR_RUN) scripts/flat_timing.tcl > $(3) 2>&1; session=$$?; \
echo "$(1) session: $$(( $$(date +%s) - start )) s, exit $$session, log in $(3)"
endef

.PHONY: flat-timing flat-shift check-insertion check-insertion-bad

# Setup and hold of the top with its slices flat, at each corner
flat-timing:
	@mkdir -p $(FLAT_DIR); status=0; \
	for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/flat_timing_$$corner.log; \
	    $(call flat_session,$$corner,timing,$$log,$(CLOCK_INSERTION_LIMITS_PS)); \
	    grep "^flat-timing:" $$log || tail -n 20 $$log; \
	    [ $$session -eq 0 ] && grep -q "^flat-timing: $$corner PASS$$" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# Shift-mode setup and hold of the top with its slices flat, at each corner, with every path across the slice pins
# The slices' timing views hold the functional mode, so only a flat session checks the scan enable into each slice
# and the chain links between the levels.
flat-shift:
	@mkdir -p $(FLAT_DIR); status=0; \
	for corner in $(FLAT_SHIFT_CORNERS); do \
	    log=$(FLAT_DIR)/flat_shift_$$corner.log; \
	    $(call flat_session,$$corner,shift,$$log,$(CLOCK_INSERTION_LIMITS_PS),SIGNOFF_MODE=shift \
	        REPORT_DIR=$(CURDIR)/$(FLAT_DIR)/shift_$$corner); \
	    grep "^flat-shift:" $$log || tail -n 20 $$log; \
	    [ $$session -eq 0 ] && grep -q "^flat-shift: $$corner PASS$$" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-shift: FAIL"; exit 1; fi; \
	echo "flat-shift: PASS"

# Insertion delay and skew of both clocks at every flip-flop and macro clock pin, flat
check-insertion:
	@mkdir -p $(FLAT_DIR); status=0; \
	for corner in $(INSERTION_CORNERS); do \
	    log=$(FLAT_DIR)/check_insertion_$$corner.log; \
	    $(call flat_session,$$corner,insertion,$$log,$(CLOCK_INSERTION_LIMITS_PS)); \
	    grep "^clock-insertion:" $$log || tail -n 20 $$log; \
	    [ $$session -eq 0 ] && grep -q "^clock-insertion: $$corner PASS$$" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-insertion: FAIL"; exit 1; fi; \
	echo "check-insertion: PASS"

# The check must fail once the caps of both clocks lie below the measured insertion
check-insertion-bad:
	@mkdir -p $(FLAT_DIR); log=$(FLAT_DIR)/check_insertion_bad.log; \
	$(call flat_session,SS,insertion,$$log,clk $(BAD_CAP_PS) ctl_clk $(BAD_CAP_PS)); \
	grep "^clock-insertion:" $$log || tail -n 20 $$log; \
	if [ $$session -eq 0 ]; then echo "check-insertion-bad: FAIL the check passed a cap below the insertion"; exit 1; fi; \
	for clock in clk ctl_clk; do \
	    grep -q "^clock-insertion: FAIL $$clock insertion at SS reaches .* over the $(BAD_CAP_PS) ps cap$$" $$log || \
	        { echo "check-insertion-bad: FAIL the check did not find the $$clock insertion over the cap"; exit 1; }; \
	done; \
	if grep "^clock-insertion: FAIL" $$log | grep -v "insertion at SS reaches\|skew at SS is"; then \
	    echo "check-insertion-bad: FAIL the check failed for a reason other than the cap"; exit 1; fi; \
	echo "check-insertion-bad: PASS the check failed on the tightened caps"

# The flat session must fail once one slice's own cells take a derate of 1.0
.PHONY: check-flat-derate-bad
check-flat-derate-bad:
	@mkdir -p $(FLAT_DIR); log=$(FLAT_DIR)/flat_derate_bad.log; \
	$(call flat_session,SS,insertion,$$log,$(CLOCK_INSERTION_LIMITS_PS),SDC_FILE=$(CURDIR)/tests/cases/flat_derate_bad.sdc); \
	grep "^clock-insertion: \(slice cell\|FAIL\)" $$log || tail -n 20 $$log; \
	if [ $$session -eq 0 ]; then echo "check-flat-derate-bad: FAIL the session passed slice cells without derate"; exit 1; fi; \
	grep -q "^clock-insertion: FAIL slice cell .* takes a late derate of 1.0000, not 1.05$$" $$log || \
	    { echo "check-flat-derate-bad: FAIL the session failed for a reason other than the derate"; exit 1; }; \
	echo "check-flat-derate-bad: PASS the session found the slice cell without derate"

# The shift session must fail on a scan enable that comes too late for the slices, on one that no clock launches,
# and on one held low, which leaves the slices' scan enable pins without a path
.PHONY: check-flat-shift-bad
check-flat-shift-bad:
	@mkdir -p $(FLAT_DIR); \
	for case in late untimed enable_held; do \
	    log=$(FLAT_DIR)/flat_shift_$$case.log; \
	    $(call flat_session,SS,shift,$$log,$(CLOCK_INSERTION_LIMITS_PS),SIGNOFF_MODE=shift \
	        REPORT_DIR=$(CURDIR)/$(FLAT_DIR)/shift_$$case SDC_FILE=$(CURDIR)/tests/cases/flat_shift_$$case.sdc); \
	    { grep "^flat-shift: \(crossing scan_enable\|FAIL\)" $$log || tail -n 20 $$log; } | head -n 12; \
	    if [ $$session -eq 0 ]; then echo "check-flat-shift-bad: FAIL the session passed flat_shift_$$case.sdc"; exit 1; fi; \
	done; \
	log=$(FLAT_DIR)/flat_shift_late.log; \
	grep -q "^flat-shift: FAIL scan_enable setup slack at SS is -[0-9.]* ps$$" $$log || \
	    { echo "check-flat-shift-bad: FAIL the session missed the late scan enable into the slices"; exit 1; }; \
	if grep "^flat-shift: FAIL" $$log | grep -v "FAIL \(scan_enable \)\?setup slack at SS is -"; then \
	    echo "check-flat-shift-bad: FAIL the late scan enable failed for another reason"; exit 1; fi; \
	log=$(FLAT_DIR)/flat_shift_untimed.log; \
	grep -q "^flat-shift: FAIL scan_enable endpoint u_slice[0-7]/.*/SE behind u_slice[0-7]/scan_en has no setup check$$" $$log || \
	    { echo "check-flat-shift-bad: FAIL the session missed the slice endpoints of the unclocked scan enable"; exit 1; }; \
	if grep "^flat-shift: FAIL" $$log | grep -v "FAIL scan_enable "; then \
	    echo "check-flat-shift-bad: FAIL the unclocked scan enable failed for another reason"; exit 1; fi; \
	log=$(FLAT_DIR)/flat_shift_enable_held.log; \
	grep -q "^flat-shift: FAIL scan_enable has no setup path across the levels$$" $$log || \
	    { echo "check-flat-shift-bad: FAIL the session missed the scan enable pins without a path"; exit 1; }; \
	if grep "^flat-shift: FAIL" $$log | grep -v "FAIL scan_enable \(pin u_slice[0-7]/scan_en carries no\|has no\) \(setup\|hold\) path"; then \
	    echo "check-flat-shift-bad: FAIL the held scan enable failed for another reason"; exit 1; fi; \
	echo "check-flat-shift-bad: PASS the session found the late scan enable, its unchecked endpoints and its pins without a path"

# Endpoints that the top's reset exceptions cover, in each sign-off mode
.PHONY: exceptions
exceptions:
	@mkdir -p $(FLAT_DIR); status=0; \
	for mode in func shift; do \
	    log=$(FLAT_DIR)/exceptions_$$mode.log; \
	    env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(CURDIR)/$(TOP_FINAL_DIR)/final.v DESIGN_NAME=kru_top \
	        BLOCK_LIBS=$(CURDIR)/$(SLICE_DIR)/views/kru_slice_slow.lib SDC_FILE=$(CURDIR)/constraints/kru_top.sdc \
	        SIGNOFF_MODE=$$mode KRU_NO_DRIVER=1 $(PNR_RUN) scripts/exceptions.tcl > $$log 2>&1 || status=1; \
	    grep "^exceptions:" $$log || { tail -n 20 $$log; status=1; }; \
	done; exit $$status

# Slow-corner timing of the slice's SRAM read paths, on the sign-off run's parasitics
.PHONY: read-path
read-path:
	@mkdir -p $(FLAT_DIR); log=$(FLAT_DIR)/read_path.log; \
	env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(CURDIR)/$(SLICE_DIR)/final/final.v SDC_FILE=$(CURDIR)/constraints/kru_slice.sdc \
	    SPEF_FILE=$(CURDIR)/$(BUILD_DIR)/signoff/$(SLICE_SIGNOFF_NAME)/parasitics/SS.spef SIGNOFF_MODE=func \
	    $(PNR_RUN) scripts/read_path.tcl > $$log 2>&1; status=$$?; \
	grep "^read-path:" $$log || tail -n 20 $$log; exit $$status

# Slew and budget of the AXI4-Lite responses beside the other AXI4-Lite outputs, routed top at SS and FF
RESPONSE_DIR = $(BUILD_DIR)/response_ports
define response_session
env $(TOP_ENV) NUM_CORES=$(FLAT_THREADS) LIB_CORNER=$(1) INPUT_DB=$(CURDIR)/$(TOP_FINAL_DIR)/final.odb \
    SPEF_FILE=$(CURDIR)/$(TOP_FINAL_DIR)/final.spef CLOCK_TREE_BUILT=1 SIGNOFF_MODE=func EXTRA_SDC=$(3) \
    $(PNR_RUN) scripts/response_ports.tcl > $(2) 2>&1; session=$$?
endef

.PHONY: check-response-ports check-response-ports-bad
check-response-ports:
	@mkdir -p $(RESPONSE_DIR); status=0; \
	for corner in SS FF; do \
	    log=$(RESPONSE_DIR)/response_ports_$$corner.log; \
	    $(call response_session,$$corner,$$log,); \
	    grep "^response-ports:" $$log || tail -n 20 $$log; \
	    [ $$session -eq 0 ] && grep -q "^response-ports: $$corner PASS$$" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-response-ports: FAIL"; exit 1; fi; \
	echo "check-response-ports: PASS"

# The check must fail once the read response drives a load far above the other outputs'
check-response-ports-bad:
	@mkdir -p $(RESPONSE_DIR); log=$(RESPONSE_DIR)/response_ports_bad.log; \
	$(call response_session,SS,$$log,$(CURDIR)/tests/cases/response_load_bad.sdc); \
	grep "^response-ports:" $$log || tail -n 20 $$log; \
	if [ $$session -eq 0 ]; then echo "check-response-ports-bad: FAIL the check passed a slow response"; exit 1; fi; \
	grep -q "^response-ports: FAIL s_axil_rresp\[1\] slew .* is over the other outputs'" $$log || \
	    { echo "check-response-ports-bad: FAIL the check failed for a reason other than the response's slew"; exit 1; }; \
	echo "check-response-ports-bad: PASS the check found the slow response"
