# Flat timing, clock insertion and hand-off views

# The flat targets read the layouts' outputs and never rebuild them. Each corner is timed in a session of its own.
FLAT_DIR = $(BUILD_DIR)/flat
FLAT_THREADS ?= 4
FLAT_CORNERS := SS FF TT
INSERTION_CORNERS := SS FF
SLICE_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))
CLOCK_INSERTION_LIMITS_PS ?= clk 600 ctl_clk 700
CLOCK_SKEW_LIMIT_PS ?= 100
BAD_CAP_PS := 300
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLAT_THREADS) SIGNOFF_MODE=func \
           SDC_FILE=$(CURDIR)/constraints/kru_top.sdc SLICE_INSTANCES="$(SLICE_INSTANCES)" \
           TOP_NETLIST=$(CURDIR)/$(TOP_DIR)/final/final.v SLICE_NETLIST=$(CURDIR)/$(SLICE_DIR)/final/final.v \
           CLOCK_INSERTION_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS)

# One flat session: corner, reports, log, insertion caps
# Each level's parasitics come from its sign-off run where that is newer than the layout's own extraction.
define flat_session
top_spef=$(BUILD_DIR)/signoff/kru_top/parasitics/$(1).spef; \
[ "$$top_spef" -nt $(TOP_DIR)/final/final.spef ] || top_spef=$(TOP_DIR)/final/final.spef; \
slice_spef=$(BUILD_DIR)/signoff/kru_slice/parasitics/$(1).spef; \
[ "$$slice_spef" -nt $(SLICE_DIR)/final/final.spef ] || slice_spef=$(SLICE_DIR)/final/final.spef; \
start=$$(date +%s); \
env $(FLAT_ENV) LIB_CORNER=$(1) FLAT_REPORTS="$(2)" REPORT_DIR=$(CURDIR)/$(FLAT_DIR)/$(1) \
    TOP_SPEF=$(CURDIR)/$$top_spef SLICE_SPEF=$(CURDIR)/$$slice_spef CLOCK_INSERTION_LIMITS_PS="$(4)" \
    $(PNR_RUN) scripts/flat_timing.tcl > $(3) 2>&1; session=$$?; \
echo "$(1) session: $$(( $$(date +%s) - start )) s, exit $$session, log in $(3)"
endef

.PHONY: flat-timing check-insertion check-insertion-bad views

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

# Hand-off views of both levels
# The top's timing views are written as the slice's are, one corner a session from constraints without port
# drivers. The slice's views are taken as the slice stage wrote them.
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_SCRIPT ?= flow/abstract.tcl
TOP_VIEW_ENV = $(TOP_ENV) NUM_CORES=$(FLAT_THREADS) INPUT_DB=$(CURDIR)/$(TOP_DIR)/final/final.odb \
               SPEF_FILE=$(CURDIR)/$(TOP_DIR)/final/final.spef KRU_NO_DRIVER=1 CLOCK_TREE_BUILT=1 \
               VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)/kru_top

views: gds-slice abstract-slice gds-top
	@mkdir -p $(VIEWS_DIR)/kru_slice $(VIEWS_DIR)/kru_top
	@for pair in $(VIEW_CORNERS); do \
	    $(STAGE) views-top-$${pair%%:*} $(STAMPS) "$(TOP_DIR)/final/final.odb $(TOP_DIR)/final/final.spef \
	        $(SLICE_DIR)/views constraints/kru_top.sdc flow/load.tcl $(VIEW_SCRIPT)" \
	        "$(VIEWS_DIR)/kru_top/kru_top_$${pair%%:*}.lib $(VIEWS_DIR)/kru_top/kru_top.lef" \
	        env $(TOP_VIEW_ENV) LIB_CORNER=$${pair#*:} VIEW_NAME=$${pair%%:*} $(PNR_RUN) $(VIEW_SCRIPT) || exit 1; \
	done
	@for name in kru_slice kru_top; do \
	    from=$(BUILD_DIR)/$$name/final; to=$(VIEWS_DIR)/$$name; \
	    cp $$from/final.gds $$to/$$name.gds && cp $$from/final.v $$to/$$name.v && \
	    cp $$from/final.spef $$to/$$name.spef && cp $$from/final.sdc $$to/$$name.sdc || exit 1; \
	done
	@cp $(SLICE_DIR)/views/kru_slice.lef $(SLICE_DIR)/views/kru_slice_slow.lib $(SLICE_DIR)/views/kru_slice_fast.lib \
	    $(SLICE_DIR)/views/kru_slice_typical.lib $(VIEWS_DIR)/kru_slice/
	@cp $(SLICE_DIR)/final/final.v $(VIEWS_DIR)/kru_top/kru_slice.v
	@cp $(SLICE_DIR)/final/final.spef $(VIEWS_DIR)/kru_top/kru_slice.spef
# Check that every view is there and that each Liberty view names its own cell and corner
	@status=0; \
	for name in kru_slice kru_top; do \
	    for file in $$name.gds $$name.lef $$name.v $$name.spef $$name.sdc $${name}_slow.lib $${name}_fast.lib $${name}_typical.lib; do \
	        path=$(VIEWS_DIR)/$$name/$$file; \
	        if [ -s $$path ]; then echo "views: $$path $$(wc -c < $$path) bytes"; \
	        else echo "views: FAIL $$path is missing or empty"; status=1; fi; \
	    done; \
	    for pair in slow:0.63 fast:0.77 typical:0.70; do \
	        lib=$(VIEWS_DIR)/$$name/$${name}_$${pair%%:*}.lib; \
	        grep -q "^library ($${name}_$${pair%%:*})" $$lib && grep -q "cell (\"$$name\")" $$lib && \
	            grep -q "nom_voltage : $${pair#*:};" $$lib || { echo "views: FAIL $$lib is not the $${pair%%:*} view of $$name"; status=1; }; \
	    done; \
	    grep -q "^MACRO $$name$$" $(VIEWS_DIR)/$$name/$$name.lef || { echo "views: FAIL $$name.lef has no macro $$name"; status=1; }; \
	done; \
	for file in kru_slice.v kru_slice.spef; do \
	    [ -s $(VIEWS_DIR)/kru_top/$$file ] || { echo "views: FAIL kru_top/$$file is missing"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "views: FAIL"; exit 1; fi; \
	echo "views: PASS"
