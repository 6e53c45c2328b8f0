# Hand-off views

.PHONY: views views-write views-check views-bad

# Hand-off views of both levels from the routed layouts
# The writing and checking targets only read the layouts' outputs, and views runs the flow before them.
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_BAD_DIR = $(BUILD_DIR)/views_bad

# Derate step of every timing view, from the writer's view kept apart from the hand-off
# The writer leaves the constraints' 5% derates out of the delay arcs. Its setup checks at the top's inputs fall
# short of the flat layout by an amount that grows with the input slew and is the same at SS, FF and TT (scan_in and
# s_axil_ inputs), so they take a margin against the constrained pin's slew: the shortfall below plus 1 ps, rounded
# up to 0.5 ps and held beyond the end points. The slice's checks and every clock-to-output arc of both levels, once
# derated, are within 0.2 ps of the flat layout at all points of check-view-margins, so they take no margin. The
# writer leaves the slices out of the top's minimum period, so the top's view takes the slice's as its floor.
#
# Worst setup shortfall of the writer's top view at each input slew, alike at every corner, from the "input setup by
# slew" line of make check-view-margins-bad (every load, routed layout of commit 7a82439, on the parasitics of
# OpenROAD's extractor)
#
#   | Input slew (ps)         |   5 |  10 |  20 |  40 |  80 | 160 |
#   | Shortfall (ps)          | 0.5 | 1.0 | 2.0 | 4.0 | 7.5 | 9.8 |
#   | Setup margin (ps)       | 1.5 | 2.0 | 3.0 | 5.0 | 8.5 | 11.0 |
VIEWS_WRITER_DIR = $(BUILD_DIR)/views_writer
DERATE_VIEW = $(PYTHON) flow/derate_view.py --early 0.95 --late 1.05
SLICE_VIEW_MARGINS :=
TOP_VIEW_MARGINS := --setup-margin 5:1.5,10:2,20:3,40:5,80:8.5,160:11
VIEW_SCRIPT ?= flow/abstract.tcl
MODE_SDC_SCRIPT := scripts/write_mode_sdc.tcl
VIEW_MODES := func shift

views: gds-slice abstract-slice gds-top
	@$(MAKE) --no-print-directory views-write
	@$(MAKE) --no-print-directory views-check

# Top timing views, one corner a session, from constraints without port drivers
# The slice's LEF and timing views are the ones that the top was built and signed off against, so they are copied
# from the slice stage and never written again here.
TOP_VIEW_ENV = $(TOP_ENV) NUM_CORES=$(FLAT_THREADS) INPUT_DB=$(CURDIR)/$(TOP_FINAL_DIR)/final.odb \
               SPEF_FILE=$(CURDIR)/$(TOP_FINAL_DIR)/final.spef KRU_NO_DRIVER=1 CLOCK_TREE_BUILT=1 \
               VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)/kru_top WRITER_DIR=$(CURDIR)/$(VIEWS_WRITER_DIR)/kru_top

# Constraints of each mode, as sign-off reads them, from a session in that mode
# The session holds both repair corners, as the routing stage did, so that the port budgets take the same
# reference register as the layout's own constraints.
MODE_SDC_ENV = NUM_CORES=$(FLAT_THREADS) LIB_CORNERS="SS FF" CLOCK_TREE_BUILT=1

views-write:
	@mkdir -p $(VIEWS_DIR)/kru_slice $(VIEWS_DIR)/kru_top
	@for pair in $(VIEW_CORNERS); do \
	    view=kru_top_$${pair%%:*}.lib; \
	    $(STAGE) views-top-$${pair%%:*} $(STAMPS) "$(TOP_FINAL_DIR)/final.odb $(TOP_FINAL_DIR)/final.spef \
	        $(SLICE_DIR)/views constraints/kru_top.sdc flow/load.tcl $(VIEW_SCRIPT)" \
	        "$(VIEWS_WRITER_DIR)/kru_top/$$view $(VIEWS_DIR)/kru_top/kru_top.lef" \
	        env $(TOP_VIEW_ENV) LIB_CORNER=$${pair#*:} VIEW_NAME=$${pair%%:*} $(PNR_RUN) $(VIEW_SCRIPT) || exit 1; \
	    $(STAGE) derate-top-$${pair%%:*} $(STAMPS) "$(VIEWS_WRITER_DIR)/kru_top/$$view flow/derate_view.py \
	        $(SLICE_DIR)/views/kru_slice_$${pair%%:*}.lib" "$(VIEWS_DIR)/kru_top/$$view" $(DERATE_VIEW) $(TOP_VIEW_MARGINS) \
	        --period-floor $(SLICE_DIR)/views/kru_slice_$${pair%%:*}.lib $(VIEWS_WRITER_DIR)/kru_top/$$view \
	        $(VIEWS_DIR)/kru_top/$$view || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	    $(STAGE) views-sdc-slice-$$mode $(STAMPS) "$(SLICE_DIR)/final/final.odb constraints/kru_slice.sdc flow/load.tcl \
	        $(MODE_SDC_SCRIPT)" "$(VIEWS_DIR)/kru_slice/kru_slice_$$mode.sdc" \
	        env $(SLICE_ENV) $(MODE_SDC_ENV) INPUT_DB=$(CURDIR)/$(SLICE_DIR)/final/final.odb SIGNOFF_MODE=$$mode \
	        VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)/kru_slice $(PNR_RUN) $(MODE_SDC_SCRIPT) || exit 1; \
	    $(STAGE) views-sdc-top-$$mode $(STAMPS) "$(TOP_FINAL_DIR)/final.odb $(SLICE_DIR)/views constraints/kru_top.sdc \
	        flow/load.tcl $(MODE_SDC_SCRIPT)" "$(VIEWS_DIR)/kru_top/kru_top_$$mode.sdc" \
	        env $(TOP_ENV) $(MODE_SDC_ENV) INPUT_DB=$(CURDIR)/$(TOP_FINAL_DIR)/final.odb SIGNOFF_MODE=$$mode \
	        VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)/kru_top $(PNR_RUN) $(MODE_SDC_SCRIPT) || exit 1; \
	done

# Copy the layouts, netlists and parasitics, and the slice's own views
# The layout mode's constraints of earlier view folders go, because no mode of sign-off uses them.
	@for name in kru_slice kru_top; do \
	    from=$(BUILD_DIR)/$$name/final; [ $$name = kru_top ] && from=$(TOP_FINAL_DIR); to=$(VIEWS_DIR)/$$name; \
	    rm -f $$to/$$name.sdc; \
	    cp $$from/final.gds $$to/$$name.gds && cp $$from/final.v $$to/$$name.v && \
	    cp $$from/final.spef $$to/$$name.spef || exit 1; \
	done
	@cp $(SLICE_DIR)/views/kru_slice.lef $(SLICE_DIR)/views/kru_slice_slow.lib $(SLICE_DIR)/views/kru_slice_fast.lib \
	    $(SLICE_DIR)/views/kru_slice_typical.lib $(VIEWS_DIR)/kru_slice/
	@cp $(SLICE_DIR)/final/final.v $(VIEWS_DIR)/kru_top/kru_slice.v
	@cp $(SLICE_DIR)/final/final.spef $(VIEWS_DIR)/kru_top/kru_slice.spef
	@echo "views-write: views of both levels in $(VIEWS_DIR)"

# Every view present and of its own level, corner and mode
views-check:
	@$(PYTHON) scripts/check_views.py $(VIEWS_DIR)

# The check must fail on shift constraints that are the functional ones, on port drivers that name the slow
# library and on a missing slice LEF
# The bad folder links the good files, and each changed file is removed before it is written, so that the good
# folder stays as it is.
views-bad: views-write
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR) && cp -al $(VIEWS_DIR)/. $(VIEWS_BAD_DIR)/
	@rm -f $(VIEWS_BAD_DIR)/kru_top/kru_top_shift.sdc $(VIEWS_BAD_DIR)/kru_slice/kru_slice.lef \
	    $(VIEWS_BAD_DIR)/kru_slice/kru_slice_func.sdc
	@cp $(VIEWS_DIR)/kru_top/kru_top_func.sdc $(VIEWS_BAD_DIR)/kru_top/kru_top_shift.sdc
	@sed 's/^set_driving_cell /set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 /' \
	    $(VIEWS_DIR)/kru_slice/kru_slice_func.sdc > $(VIEWS_BAD_DIR)/kru_slice/kru_slice_func.sdc
	@log=$(VIEWS_BAD_DIR)/check.log; \
	if $(PYTHON) scripts/check_views.py $(VIEWS_BAD_DIR) > $$log 2>&1; then \
	    cat $$log; echo "views-bad: FAIL the check passed a bad view folder"; exit 1; fi; \
	grep "views: FAIL" $$log; \
	grep -q "FAIL $(VIEWS_BAD_DIR)/kru_top/kru_top_shift.sdc clock clk has period 1111 ps, not 10000 ps" $$log || \
	    { echo "views-bad: FAIL the check did not find the functional clock in the shift constraints"; exit 1; }; \
	grep -q "FAIL $(VIEWS_BAD_DIR)/kru_slice/kru_slice.lef is missing" $$log || \
	    { echo "views-bad: FAIL the check did not find the missing slice LEF"; exit 1; }; \
	grep -q "FAIL $(VIEWS_BAD_DIR)/kru_slice/kru_slice_func.sdc: .* port drivers name a library" $$log || \
	    { echo "views-bad: FAIL the check did not find the drivers that name a library"; exit 1; }; \
	echo "views-bad: PASS the check failed as expected"

# Chip-level reading of the top's views at the slow and fast corners
# Your registers stand at the unit's mean clock arrival, which the flat insertion check of the same corner measured.
READ_VIEWS_DIR = $(BUILD_DIR)/read_views
READ_VIEWS_CORNERS := slow:SS fast:FF
define read_views_session
insertion=$(FLAT_DIR)/check_insertion_$(2).log; \
core=$$(sed -n "s/^clock-insertion: clk_$(2)_mean_ps //p" $$insertion 2>/dev/null); \
control=$$(sed -n "s/^clock-insertion: ctl_clk_$(2)_mean_ps //p" $$insertion 2>/dev/null); \
if [ -z "$$core" ] || [ -z "$$control" ]; then \
    echo "read-views: FAIL no mean clock arrival at $(2) in $$insertion, run check-insertion first"; exit 1; fi; \
env VIEWS_DIR=$(CURDIR)/$(3) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$(1) WORK_DIR=$(CURDIR)/$(READ_VIEWS_DIR) \
    CORE_LATENCY_PS=$$core CONTROL_LATENCY_PS=$$control $(OPENROAD) -exit -no_init scripts/read_views.tcl > $(4) 2>&1; \
session=$$?; grep "^read-views:" $(4) || tail -n 20 $(4)
endef

.PHONY: read-views read-views-bad

read-views: views-write
	@mkdir -p $(READ_VIEWS_DIR); status=0; \
	for pair in $(READ_VIEWS_CORNERS); do \
	    corner=$${pair%%:*}; log=$(READ_VIEWS_DIR)/read_views_$$corner.log; \
	    $(call read_views_session,$$corner,$${pair#*:},$(VIEWS_DIR)/kru_top,$$log); \
	    [ $$session -eq 0 ] && grep -q "^read-views: $$corner: PASS$$" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "read-views: FAIL"; exit 1; fi; \
	echo "read-views: PASS"

# The reading must fail on an abstract whose clock pin has moved to the north edge
# The bad folder links the good views and holds its own copy of the LEF.
read-views-bad: views-write
	@bad=$(READ_VIEWS_DIR)/bad/kru_top; rm -rf $$bad && mkdir -p $$bad && cp -al $(VIEWS_DIR)/kru_top/. $$bad/ && \
	rm -f $$bad/kru_top.lef && \
	sed '/^  PIN clk$$/,/^  END clk$$/s/RECT .*/RECT  100 263.436 100.024 263.52 ;/' $(VIEWS_DIR)/kru_top/kru_top.lef > $$bad/kru_top.lef
	@log=$(READ_VIEWS_DIR)/read_views_bad.log; \
	$(call read_views_session,slow,SS,$(READ_VIEWS_DIR)/bad/kru_top,$$log); \
	if [ $$session -eq 0 ]; then echo "read-views-bad: FAIL the reading passed a clock pin on the north edge"; exit 1; fi; \
	grep -q "^read-views: DIFFERS pins: clock and core reset, 2 pins on the north west edge" $$log || \
	    { echo "read-views-bad: FAIL the reading did not find the moved clock pin"; exit 1; }; \
	echo "read-views-bad: PASS the reading failed as expected"

# Port margins of the routed top against its own constraints, with and without derates, beside the reading
.PHONY: port-margins
port-margins:
	@mkdir -p $(READ_VIEWS_DIR); status=0; \
	for corner in SS FF; do \
	    log=$(READ_VIEWS_DIR)/port_margins_$$corner.log; \
	    env $(TOP_ENV) NUM_CORES=$(FLAT_THREADS) LIB_CORNER=$$corner INPUT_DB=$(CURDIR)/$(TOP_FINAL_DIR)/final.odb \
	        SPEF_FILE=$(CURDIR)/$(TOP_FINAL_DIR)/final.spef CLOCK_TREE_BUILT=1 SIGNOFF_MODE=func \
	        $(PNR_RUN) scripts/port_margins.tcl > $$log 2>&1 || { tail -n 20 $$log; status=1; }; \
	    grep "^port-margins:" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "port-margins: FAIL"; exit 1; fi

# View margins of both levels against the routed layouts timed flat, at SS, FF and TT
# Each level and corner takes a flat session, which writes its figures, and a session of the view alone, which
# compares them arc by arc and the clock pin's checks slew by slew. The layouts are the netlists and parasitics of
# the views folder, with the committed constraints. The slice first takes a session of the routed top with the
# slice's view, which writes the slew at every slice input and the load on every slice output.
VIEW_MARGINS_DIR = $(BUILD_DIR)/view_margins
VIEW_MARGIN_CORNERS := slow:SS fast:FF typical:TT
VIEW_MARGIN_LIMIT_PS := 1
VIEW_MARGIN_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLAT_THREADS) MARGIN_LIMIT_PS=$(VIEW_MARGIN_LIMIT_PS)

# Operating points of the check: every input slew with every output load
# The loads are the index points of the views' load tables, from below the smallest pin capacitance up to the
# largest output limit of the level (368.64 fF at the slice, whose ld_ready is driven by a BUFx12f for its
# round-trip budget, and 737.28 fF at the top, where the routed repair may drive a long output with a BUFx16f). The slews are the index points
# of the views' slew tables up to 160 ps, and one slew is set on every input, the clock included. The check fails
# where the routed top gives a slice pin a slew or load beyond the last point. Extend the slews then with the next
# index point of the views' slew tables, about 307 ps. The slice's load tables end at its outputs' limit.
#
# Largest slew and load that the routed top gives the slices, from the "routed top largest" lines of
# make check-view-margins (a routed top of release 2.0)
#
#   | Corner | Input slew (ps)                  | Clock slew (ps)       | Load (fF)                     |
#   | SS     | 104.50 at u_slice1/op_length[6]  | 41.40 at u_slice7/clk | 11.05 at u_slice0/acc_data[2] |
#   | FF     | 77.23 at u_slice1/op_length[5]   | 21.00 at u_slice7/clk | 11.48 at u_slice0/acc_data[2] |
#   | TT     | 84.39 at u_slice1/op_length[5]   | 27.96 at u_slice7/clk | 11.22 at u_slice0/acc_data[2] |
VIEW_MARGIN_SLEWS_PS := 5 10 20 40 80 160
VIEW_MARGIN_LOADS_kru_slice := 0.17 1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32 368.64
VIEW_MARGIN_LOADS_kru_top := 0.17 1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32 368.64 737.28
VIEW_MARGIN_LAYOUT_kru_slice = NETLIST=$(CURDIR)/$(VIEWS_DIR)/kru_slice/kru_slice.v SPEF=$(CURDIR)/$(VIEWS_DIR)/kru_slice/kru_slice.spef \
                               SDC_FILE=$(CURDIR)/constraints/kru_slice.sdc
VIEW_MARGIN_LAYOUT_kru_top = NETLIST=$(CURDIR)/$(VIEWS_DIR)/kru_top/kru_top.v SPEF=$(CURDIR)/$(VIEWS_DIR)/kru_top/kru_top.spef \
                             SLICE_NETLIST=$(CURDIR)/$(VIEWS_DIR)/kru_top/kru_slice.v \
                             SLICE_SPEF=$(CURDIR)/$(VIEWS_DIR)/kru_top/kru_slice.spef SDC_FILE=$(CURDIR)/constraints/kru_top.sdc
VIEW_MARGIN_ROUTED_TOP = NETLIST=$(CURDIR)/$(VIEWS_DIR)/kru_top/kru_top.v SPEF=$(CURDIR)/$(VIEWS_DIR)/kru_top/kru_top.spef \
                         SDC_FILE=$(CURDIR)/constraints/kru_top.sdc

# Sessions of every level and corner: folder of the slice's views, of the top's, output folder, levels, settings of
# the routed top's session, settings of the flat session
define view_margins
mkdir -p $(3); status=0; \
for level in $(4); do \
    views=$(1); [ $$level = kru_top ] && views=$(2); \
    for pair in $(VIEW_MARGIN_CORNERS); do \
        corner=$${pair#*:}; log=$(3)/$${level}_$$corner.log; \
        points=; [ $$level = kru_slice ] && points=$(CURDIR)/$(3)/$${level}_$$corner.top; \
        export MARGIN_SLEWS_PS="$(VIEW_MARGIN_SLEWS_PS)" MARGIN_LOADS_FF="$(VIEW_MARGIN_LOADS_kru_slice)"; \
        [ $$level = kru_top ] && MARGIN_LOADS_FF="$(VIEW_MARGIN_LOADS_kru_top)"; \
        session="env $(VIEW_MARGIN_ENV) DESIGN_NAME=$$level LIB_CORNER=$$corner MARGIN_TABLE=$(CURDIR)/$(3)/$${level}_$$corner.txt \
                 MARGIN_TOP_POINTS=$$points"; \
        view=$(CURDIR)/$$views/$${level}_$${pair%%:*}.lib; \
        rm -f $(3)/$${level}_$$corner.txt $(3)/$${level}_$$corner.top; start=$$(date +%s); \
        { if [ $$level = kru_slice ]; then \
              $$session $(VIEW_MARGIN_ROUTED_TOP) MARGIN_SIDE=top VIEW_LIB=$$view $(5) $(PNR_RUN) scripts/view_margins.tcl; \
              layout="$(VIEW_MARGIN_LAYOUT_kru_slice)"; \
          else layout="$(VIEW_MARGIN_LAYOUT_kru_top)"; fi && \
          $$session $$layout MARGIN_SIDE=flat SIGNOFF_MODE=func KRU_NO_DRIVER=1 $(6) $(PNR_RUN) scripts/view_margins.tcl && \
          $$session MARGIN_SIDE=view VIEW_LIB=$$view $(PNR_RUN) scripts/view_margins.tcl; \
        } > $$log 2>&1 || status=1; \
        grep "^view-margins: $$level $$corner: \(.* arcs compared\|.*worst optimism\|\(output\|input\|clock\) .* by\|routed top .*\|slice cell .*\|BEYOND\|PASS\|FAIL\)" $$log || \
            tail -n 20 $$log; \
        echo "view-margins: $$level $$corner: sessions in $$(( $$(date +%s) - start )) s"; \
        grep -q "^view-margins: $$level $$corner: PASS$$" $$log || status=1; \
    done; \
done
endef

.PHONY: check-view-margins check-view-margins-bad check-view-margins-slew-bad check-view-margins-derate-bad

check-view-margins: views-write
	@$(call view_margins,$(VIEWS_DIR)/kru_slice,$(VIEWS_DIR)/kru_top,$(VIEW_MARGINS_DIR),kru_slice kru_top,,); \
	if [ $$status -ne 0 ]; then echo "check-view-margins: FAIL"; exit 1; fi; \
	echo "check-view-margins: PASS"

# The check must fail on the writer's views, which leave the derates out of the clock-to-output arcs and the
# margin out of the top's setup checks
# Each level and corner must fail on outputs that the view gives too early late and too late early, and the top
# also on inputs that the view lets set up too late, with every arc matched and no other failure.
check-view-margins-bad: views-write
	@bad=$(VIEW_MARGINS_DIR)/bad; \
	$(call view_margins,$(VIEWS_WRITER_DIR)/kru_slice,$(VIEWS_WRITER_DIR)/kru_top,$$bad,kru_slice kru_top,,); \
	if [ $$status -eq 0 ]; then echo "check-view-margins-bad: FAIL the check passed the writer's views"; exit 1; fi; \
	for level in kru_slice kru_top; do \
	    for pair in $(VIEW_MARGIN_CORNERS); do \
	        corner=$${pair#*:}; log=$$bad/$${level}_$$corner.log; \
	        grep -q "^view-margins: $$level $$corner: FAIL [0-9]* arcs more optimistic .*, 0 arcs unmatched$$" $$log || \
	            { echo "check-view-margins-bad: FAIL $$level $$corner did not fail on optimistic arcs alone"; exit 1; }; \
	        [ "$$(grep -c "^view-margins: $$level $$corner: FAIL" $$log)" -eq 1 ] || \
	            { echo "check-view-margins-bad: FAIL $$level $$corner failed for another reason as well"; exit 1; }; \
	        sides="output.late output.early"; [ $$level = kru_top ] && sides="$$sides input.setup"; \
	        for side in $$sides; do \
	            optimism=$$(sed -n "s/^view-margins: $$level $$corner: $${side%.*} $${side#*.} .* arcs, worst optimism \([-+0-9.]*\) ps .*/\1/p" $$log); \
	            awk -v value="$$optimism" 'BEGIN { exit !(value != "" && value > $(VIEW_MARGIN_LIMIT_PS)) }' || \
	                { echo "check-view-margins-bad: FAIL $$level $$corner $${side%.*} $${side#*.} is not optimistic ($${optimism:-no figure})"; exit 1; }; \
	        done; \
	    done; \
	done; \
	echo "check-view-margins-bad: PASS the check failed on the clock-to-output arcs of the writer's views and the top's setup checks"

# The check must fail once the routed top gives one slice input a slew beyond the last point
# Only the slice's sessions run, as the top's comparison does not read the routed top. Each corner must fail on
# that pin alone, with every arc of the view within the limit.
VIEW_MARGIN_SLOW_INPUT := u_slice5/ld_data\[3\]
check-view-margins-slew-bad: views-write
	@bad=$(VIEW_MARGINS_DIR)/slew_bad; \
	$(call view_margins,$(VIEWS_DIR)/kru_slice,$(VIEWS_DIR)/kru_top,$$bad,kru_slice,EXTRA_SDC=$(CURDIR)/tests/cases/view_margins_slow_input.sdc,); \
	if [ $$status -eq 0 ]; then echo "check-view-margins-slew-bad: FAIL the check passed a slew beyond the last point"; exit 1; fi; \
	for pair in $(VIEW_MARGIN_CORNERS); do \
	    corner=$${pair#*:}; log=$$bad/kru_slice_$$corner.log; \
	    grep -q "^view-margins: kru_slice $$corner: routed top largest input slew 400.00 ps at $(VIEW_MARGIN_SLOW_INPUT)$$" $$log || \
	        { echo "check-view-margins-slew-bad: FAIL kru_slice $$corner did not measure the raised slew"; exit 1; }; \
	    grep -q "^view-margins: kru_slice $$corner: BEYOND input slew 400.0 ps at $(VIEW_MARGIN_SLOW_INPUT), over the last point" $$log && \
	    [ "$$(grep -c "^view-margins: kru_slice $$corner: BEYOND" $$log)" -eq 1 ] || \
	        { echo "check-view-margins-slew-bad: FAIL kru_slice $$corner did not find that pin alone beyond the last point"; exit 1; }; \
	    grep -q "^view-margins: kru_slice $$corner: FAIL 1 slice pins of the routed top beyond the last point$$" $$log && \
	    [ "$$(grep -c "^view-margins: kru_slice $$corner: FAIL" $$log)" -eq 1 ] || \
	        { echo "check-view-margins-slew-bad: FAIL kru_slice $$corner failed for another reason"; exit 1; }; \
	done; \
	echo "check-view-margins-slew-bad: PASS the check failed on the raised slice input alone"

# The flat session must fail once the slice instances take a derate of 1.0 where they are hierarchical, which
# reaches their own cells
# The session stops at the derate, before its grid, so only the top at SS runs.
check-view-margins-derate-bad: views-write
	@bad=$(VIEW_MARGINS_DIR)/derate_bad; mkdir -p $$bad; log=$$bad/kru_top_SS.log; \
	env $(VIEW_MARGIN_ENV) DESIGN_NAME=kru_top LIB_CORNER=SS MARGIN_TABLE=$(CURDIR)/$$bad/kru_top_SS.txt \
	    MARGIN_SLEWS_PS="$(VIEW_MARGIN_SLEWS_PS)" MARGIN_LOADS_FF="$(VIEW_MARGIN_LOADS_kru_top)" $(VIEW_MARGIN_LAYOUT_kru_top) \
	    SDC_FILE=$(CURDIR)/tests/cases/view_margins_slice_derate.sdc MARGIN_SIDE=flat SIGNOFF_MODE=func KRU_NO_DRIVER=1 \
	    $(PNR_RUN) scripts/view_margins.tcl > $$log 2>&1; session=$$?; \
	grep "^view-margins: kru_top SS: \(slice cell\|FAIL\)" $$log || tail -n 20 $$log; \
	if [ $$session -eq 0 ]; then echo "check-view-margins-derate-bad: FAIL the session passed slice cells without derate"; exit 1; fi; \
	grep -q "^view-margins: kru_top SS: FAIL slice cell u_slice0/.* takes a late derate of 1.0000 on its rise output, not 1.05$$" $$log || \
	    { echo "check-view-margins-derate-bad: FAIL the session failed for a reason other than the derate"; exit 1; }; \
	echo "check-view-margins-derate-bad: PASS the session found the slice cell without derate"
