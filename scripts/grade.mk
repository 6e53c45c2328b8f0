# Path groups at the grade's period

# The target reads the routed layouts of GRADE_BUILD and never rebuilds them. Each level and corner is timed in a
# session of its own, one after another.
GRADE_BUILD ?= $(BUILD_DIR)
GRADE_SLICE_SIGNOFF ?= $(SLICE_SIGNOFF_NAME)
GRADE_TOP_SIGNOFF ?= $(TOP_SIGNOFF_NAME)
GRADE_OUT ?= $(GRADE_BUILD)/grade
GRADE_THREADS ?= 4
GRADE_LEVELS := slice top flat
GRADE_CORNERS := SS FF
GRADE_SLICES := $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))
GRADE_SUMMARY = $(GRADE_OUT)/summary.txt
GRADE_KEEP = tee -a $(GRADE_SUMMARY)

# Platform of the layouts where the build folder holds one
GRADE_OWN_PLATFORM = $(abspath $(GRADE_BUILD))/platform/asap7
GRADE_PLATFORM ?= $(if $(wildcard $(GRADE_OWN_PLATFORM)/lib/NLDM),$(GRADE_OWN_PLATFORM),$(PLATFORM_DIR))

GRADE_SLICE_DIR = $(abspath $(GRADE_BUILD))/kru_slice
GRADE_TOP_DIR = $(abspath $(GRADE_BUILD))/kru_top/final
GRADE_FILES = $(GRADE_SLICE_DIR)/final/final.v $(GRADE_SLICE_DIR)/final/final.spef $(GRADE_TOP_DIR)/final.v \
              $(GRADE_TOP_DIR)/final.spef $(GRADE_SLICE_DIR)/views/kru_slice_slow.lib \
              $(GRADE_SLICE_DIR)/views/kru_slice_fast.lib
GRADE_ENV = PLATFORM_DIR=$(GRADE_PLATFORM) NUM_CORES=$(GRADE_THREADS) SIGNOFF_MODE=func \
            SLICE_INSTANCES="$(GRADE_SLICES)"

# One session: level, corner, log, folder of the build, other settings
# Each level's parasitics come from its sign-off run where that is newer than the layout's own extraction, as in
# the flat timing.
define grade_session
build=$(abspath $(4)); \
slice_spef=$$build/signoff/$(GRADE_SLICE_SIGNOFF)/parasitics/$(2).spef; \
[ "$$slice_spef" -nt $$build/kru_slice/final/final.spef ] || slice_spef=$$build/kru_slice/final/final.spef; \
top_spef=$$build/signoff/$(GRADE_TOP_SIGNOFF)/parasitics/$(2).spef; \
[ "$$top_spef" -nt $$build/kru_top/final/final.spef ] || top_spef=$$build/kru_top/final/final.spef; \
view=$$build/kru_slice/views/kru_slice_$$( [ $(2) = SS ] && echo slow || echo fast ).lib; \
case $(1) in \
    slice) level_env="NETLIST=$$build/kru_slice/final/final.v SPEF_FILE=$$slice_spef \
                      SDC_FILE=$(CURDIR)/constraints/kru_slice.sdc" ;; \
    top) level_env="NETLIST=$$build/kru_top/final/final.v SPEF_FILE=$$top_spef VIEW_LIB=$$view \
                    SDC_FILE=$(CURDIR)/constraints/kru_top.sdc" ;; \
    *) level_env="NETLIST=$$build/kru_top/final/final.v SPEF_FILE=$$top_spef \
                  SLICE_NETLIST=$$build/kru_slice/final/final.v SLICE_SPEF=$$slice_spef \
                  SDC_FILE=$(CURDIR)/constraints/kru_top.sdc" ;; \
esac; \
start=$$(date +%s); \
env $(GRADE_ENV) $$level_env GRADE_LEVEL=$(1) LIB_CORNER=$(2) REPORT_DIR=$(abspath $(GRADE_OUT))/reports $(5) \
    $(PNR_RUN) scripts/grade_paths.tcl > $(3) 2>&1; session=$$?; \
echo "grade-paths: $(1) $(2) session $$(( $$(date +%s) - start )) s, exit $$session, log in $(3)"
endef

.PHONY: grade-paths grade-paths-bad

# Worst slack and failing endpoints of every path group, setup at SS and hold at FF, at each level
grade-paths:
	@mkdir -p $(GRADE_OUT); rm -f $(GRADE_SUMMARY); status=0; \
	for file in $(GRADE_FILES); do \
	    [ -s $$file ] || { echo "grade-paths: FAIL $$file is missing" | $(GRADE_KEEP); status=1; }; \
	done; \
	[ -d $(GRADE_PLATFORM)/lib/NLDM ] || { echo "grade-paths: FAIL no platform at $(GRADE_PLATFORM)" | $(GRADE_KEEP); status=1; }; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "grade-paths: layouts in $(abspath $(GRADE_BUILD)), platform $(GRADE_PLATFORM)" | $(GRADE_KEEP); \
	for level in $(GRADE_LEVELS); do \
	    for corner in $(GRADE_CORNERS); do \
	        log=$(GRADE_OUT)/grade_$${level}_$$corner.log; \
	        $(call grade_session,$$level,$$corner,$$log,$(GRADE_BUILD)); \
	        if grep -q "^grade-paths:" $$log; then grep "^grade-paths:" $$log | $(GRADE_KEEP); else tail -n 20 $$log; fi; \
	        if [ $$session -ne 0 ] || ! grep -q "^grade-paths: $$level $$corner done in" $$log; then \
	            echo "grade-paths: FAIL the $$level session at $$corner did not finish, log in $$log" | $(GRADE_KEEP); \
	            status=1; \
	        fi; \
	    done; \
	done; \
	if [ $$status -ne 0 ]; then echo "grade-paths: FAIL" | $(GRADE_KEEP); exit 1; fi; \
	echo "grade-paths: done, summary in $(GRADE_SUMMARY), path reports in $(GRADE_OUT)/reports" | $(GRADE_KEEP)

# The report must fail once the live accumulator registers of the slice take other names
# The bad folder holds the slice's netlist and parasitics with the registers renamed, so that the segment update
# group finds no endpoint.
GRADE_BAD_DIR = $(GRADE_OUT)/bad
grade-paths-bad:
	@mkdir -p $(GRADE_BAD_DIR)/kru_slice/final; \
	spef=$(GRADE_BUILD)/signoff/$(GRADE_SLICE_SIGNOFF)/parasitics/SS.spef; \
	[ "$$spef" -nt $(GRADE_SLICE_DIR)/final/final.spef ] || spef=$(GRADE_SLICE_DIR)/final/final.spef; \
	sed 's/u_acc\.live_/u_acc.spent_/g' $(GRADE_SLICE_DIR)/final/final.v > $(GRADE_BAD_DIR)/kru_slice/final/final.v && \
	sed 's/u_acc\\\.live_/u_acc\\.spent_/g' $$spef > $(GRADE_BAD_DIR)/kru_slice/final/final.spef || exit 1; \
	log=$(GRADE_BAD_DIR)/grade_bad.log; \
	$(call grade_session,slice,SS,$$log,$(GRADE_BAD_DIR),REPORT_DIR=$(abspath $(GRADE_BAD_DIR))/reports); \
	grep "^grade-paths: slice SS .*\(segment_update\|FAIL\|total\)" $$log || tail -n 20 $$log; \
	if [ $$session -eq 0 ]; then echo "grade-paths-bad: FAIL the report passed a slice without live registers"; exit 1; fi; \
	grep -q "^grade-paths: slice SS FAIL group segment_update has no timed endpoint at setup or hold$$" $$log || \
	    { echo "grade-paths-bad: FAIL the report failed for a reason other than the empty group"; exit 1; }; \
	echo "grade-paths-bad: PASS the report found no segment update registers"
