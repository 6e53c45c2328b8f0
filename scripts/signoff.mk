# Project checks on the final layouts

# The checks read the routed outputs of BUILD_DIR and never rebuild them. Each keeps its own log, and the summary
# gathers one line a check, and a line for each sign-off level that the signoff target ran.
PROJECT_CHECKS_DIR = $(BUILD_DIR)/project_checks
PROJECT_SUMMARY = $(PROJECT_CHECKS_DIR)/summary.txt
SIGNOFF_LEVELS ?=
SUB_MAKE = $(MAKE) --no-print-directory
comma := ,
define newline


endef

# Run one check into its log: name, pattern of its own passing line, pattern of its figures, command
# A check passes only on exit 0 together with its own passing line, so a crash, a time-out or a cut-off log fails.
define project_check
	@name='$(1)'; log=$(PROJECT_CHECKS_DIR)/$$(echo "$$name" | tr ' ' '_').log; \
	echo "project check $$name: running, log $$log"; start=$$(date +%s); \
	{ $(4); echo $$? > $$log.exit; } 2>&1 | tee $$log; \
	status=$$(cat $$log.exit 2>/dev/null || echo none); seconds=$$(( $$(date +%s) - start )); \
	verdict=FAIL; [ "$$status" = 0 ] && grep -Eq '$(2)' $$log && verdict=PASS; \
	figures=$$(grep -E '$(3)' $$log | sed -E 's/^[a-z-]+: //' | paste -s -d ';' | sed 's/;/; /g'); \
	echo "project check $$name: $$verdict in $$seconds s, exit $$status$${figures:+, $$figures}" >> $(PROJECT_SUMMARY); \
	tail -n 1 $(PROJECT_SUMMARY)
endef

# Give each sign-off level its line from the log and exit status that the signoff target kept
# A level that finished with every failure on its pending list (SIGNOFF OPEN) exits 0, but it is not signed off, so
# its line fails too.
define signoff_level
	@log=$(STAMPS)/signoff_$(1).log; status=$$(cat $$log.exit 2>/dev/null || echo none); \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $$log 2>/dev/null | tail -n 1); \
	case "$$status $$verdict" in \
	    "0 SIGNOFF PASS "*) result=PASS ;; \
	    *) result=FAIL ;; \
	esac; \
	seconds=$$(cat $$log.time 2>/dev/null || echo '?'); \
	echo "project check signoff $(1): $$result in $$seconds s, exit $$status, $${verdict:-no verdict line}" >> $(PROJECT_SUMMARY); \
	tail -n 1 $(PROJECT_SUMMARY)
endef

ROUTED_FILES = $(addprefix $(SLICE_DIR)/final/final.,v def spef) $(addprefix $(TOP_FINAL_DIR)/final.,v def spef) \
               $(SLICE_DIR)/views/kru_slice.lef
CHECK_ROUTED_FILES = found=0; for file in $(ROUTED_FILES); do \
                         if [ -s $$file ]; then found=$$((found + 1)); else echo "routed-files: FAIL $$file is missing or empty"; fi; \
                     done; echo "routed-files: $$found of $(words $(ROUTED_FILES)) files"; [ $$found -eq $(words $(ROUTED_FILES)) ]
CHECK_SLVT = $(PYTHON) scripts/count_cells.py --max-slvt-pct $(SLVT_MAX_PCT) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB))
SLICE_FLOORPLAN_ENV = CHECK_STAGE=detail CHECK_DEF=$(SLICE_DIR)/final/final.def MAX_ROUTING_LAYER=M6
TOP_FLOORPLAN_ENV = CHECK_STAGE=detail CHECK_DEF=$(TOP_FINAL_DIR)/final.def MAX_ROUTING_LAYER=M7 \
                    BLOCK_LEFS=$(CURDIR)/$(SLICE_DIR)/views/kru_slice.lef SLICE_DEF=$(SLICE_DIR)/final/final.def \
                    SCAN_EXCLUDE='*first_stage* *second_stage*'

flat_check = $(call project_check,flat-timing $(1),^flat-timing: $(1) PASS$$,(setup|hold)_worst_$(1)_ps,\
                 $(SUB_MAKE) flat-timing FLAT_CORNERS=$(1))
shift_check = $(call project_check,flat-shift $(1),^flat-shift: $(1) PASS$$,^flat-shift: ((setup|hold)_worst_$(1)_ps|crossing),\
                  $(SUB_MAKE) flat-shift FLAT_SHIFT_CORNERS=$(1))
insertion_check = $(call project_check,clock-insertion $(1),^clock-insertion: $(1) PASS$$,_$(1)_(max|skew)_ps,\
                      $(SUB_MAKE) check-insertion INSERTION_CORNERS=$(1))

# Expect the sign-off levels, seventeen checks and one check for each corner
PROJECT_CHECK_COUNT = $$(( 17 + $(words $(SIGNOFF_LEVELS) $(FLAT_CORNERS) $(FLAT_SHIFT_CORNERS) $(INSERTION_CORNERS)) ))

.PHONY: signoff-checks

# Every project check on the routed layouts, then the summary
# A line break inside a call may stand only before the command, because the patterns go to grep as written.
signoff-checks:
	@rm -rf $(PROJECT_CHECKS_DIR); mkdir -p $(PROJECT_CHECKS_DIR)
	@echo "project checks: layouts in $(BUILD_DIR), sign-off levels: $(or $(strip $(SIGNOFF_LEVELS)),none in this run)"
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_level,$(level))$(newline))
	$(call project_check,routed-files,^routed-files: $(words $(ROUTED_FILES)) of,of $(words $(ROUTED_FILES)) files,$(CHECK_ROUTED_FILES))
	$(call project_check,slvt-share kru_slice,^count-cells: PASS$$,slvt_pct,\
	    $(CHECK_SLVT) --label "kru_slice routed" $(SLICE_DIR)/final/final.v)
	$(call project_check,slvt-share kru_top,^count-cells: PASS$$,slvt_pct,\
	    $(CHECK_SLVT) --label "kru_top routed" $(TOP_FINAL_DIR)/final.v)
	$(call project_check,withdrawn-macros,^check-macros: PASS$$,instances of,\
	    $(PYTHON) scripts/check_macros.py $(SLICE_DIR)/final/final.v $(TOP_FINAL_DIR)/final.v)
	$(call project_check,floorplan kru_slice,^check-floorplan: PASS$$,(chains hold|of 8 |utilization [0-9]|stream bits checked),\
	    env $(SLICE_FLOORPLAN_ENV) $(CHECK_FLOORPLAN))
	$(call project_check,floorplan kru_top,^check-floorplan: PASS$$,(chains hold|of 8 |utilization [0-9]|stream bits checked),\
	    env $(TOP_FLOORPLAN_ENV) $(CHECK_FLOORPLAN))
	$(call project_check,scan-shift kru_slice,^scan-shift: PASS slice,^scan-shift: slice: [0-9]+ chains,\
	    $(SUB_MAKE) check-scan SCAN_LEVELS=slice)
	$(call project_check,scan-shift kru_top,^scan-shift: PASS top,^scan-shift: top: [0-9]+ chains,\
	    $(SUB_MAKE) check-scan SCAN_LEVELS=top)
	$(call project_check,reset-x rtl,^reset-x: PASS both$(comma) core$(comma) control,^reset-x: (both|core|control): ,\
	    $(SUB_MAKE) check-reset-x)
	$(call project_check,reset-x routed,^reset-x: PASS both$(comma) core$(comma) control on the routed,^reset-x: (both|core|control): ,\
	    $(SUB_MAKE) check-reset-x-routed)
	$(call project_check,spares,^check-spares: PASS kru_slice and kru_top$$,^check-spares: kru_[a-z]+ (groups|share|spares used|largest distance [0-9]|metal revision),\
	    $(SUB_MAKE) check-spares)
	$(call project_check,units-2-0-rtl,^equiv-units-2-0-bad: PASS,^equiv-units-2-0: (PASS|FAIL|both sides),\
	    $(SUB_MAKE) equiv-units-2-0 equiv-units-2-0-bad)
	$(call project_check,response-ports,^check-response-ports: PASS$$,^response-ports: (SS|FF) (response|worst slew),\
	    $(SUB_MAKE) check-response-ports)
	$(call project_check,view-margins,^check-view-margins: PASS$$,^view-margins: kru_[a-z]+ (SS|FF|TT): worst optimism,\
	    $(SUB_MAKE) check-view-margins)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_check,$(corner))$(newline))
	$(foreach corner,$(FLAT_SHIFT_CORNERS),$(call shift_check,$(corner))$(newline))
	$(foreach corner,$(INSERTION_CORNERS),$(call insertion_check,$(corner))$(newline))
	$(call project_check,read-views,^read-views: PASS$$,^read-views: (slow|fast): PASS,$(SUB_MAKE) read-views)
	$(call project_check,cases,^check-cases: PASS$$,^FIGURE (elements_per_cycle|dot_latency_cycles),$(SUB_MAKE) check-cases)
	$(call project_check,reset-gates,^check-reset-gates: PASS,^check-reset-gates: PASS,$(SUB_MAKE) check-reset-gates)
	@echo "project checks: summary"; cat $(PROJECT_SUMMARY); \
	checks=$$(grep -c "^project check" $(PROJECT_SUMMARY)); \
	failed=$$(grep -c "^project check [^:]*: FAIL" $(PROJECT_SUMMARY)); \
	if [ "$$checks" -ne $(PROJECT_CHECK_COUNT) ]; then \
	    echo "project checks: FAIL, $$checks of $(PROJECT_CHECK_COUNT) checks reported, $$failed failed"; exit 1; fi; \
	if [ "$$failed" -ne 0 ]; then echo "project checks: FAIL, $$failed of $$checks failed"; exit 1; fi; \
	echo "project checks: PASS, $$checks of $$checks passed"
