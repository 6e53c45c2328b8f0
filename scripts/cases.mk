# Case runs outside the design description

# The design description already holds its limit of twelve bench runs, so the runs of later cases stand here. Each
# plays one case in the locked testbench, built with Verilator as the sign-off's bench check builds it, on the RTL
# files that the design description lists.
CASES_DIR = $(BUILD_DIR)/cases
CASES_THREADS ?= 3
CASES_PERIOD_NS = 1.111
CASES_TIME_LIMIT ?= 300
CASES_RUNS ?= hazards:dot_after_update workload:raw_workload short_dots:raw_short_dots short_dots:long_after_short \
              illegal:illegal_between

# Checks of the runs' logs as CASE:CHECK
# The probe beside the testbench records the commands, the return beats and the reads of one lane bank. The run of
# raw_workload calibrates its reads on the one-beat STOREs that the workload test plays on an idle unit. The
# illegal test measures no latency, since the testbench bounds the last read of a DOT behind illegal DOTs as if
# they read nothing, so the latency check takes it from the probe.
CASES_CHECKS ?= raw_workload:calibration long_after_short:fp64_gaps long_after_short:raw_gaps \
                illegal_between:latency illegal_between:illegal_gaps
CASES_CALIBRATION ?= raw_workload
CASES_PLAY = env CASES_CHECKS="$(CASES_CHECKS)" CASES_CALIBRATION=$(CASES_CALIBRATION) \
             CASES_CHECKER="$(PYTHON) scripts/check_case_runs.py" sh scripts/play_cases.sh
CASES_PROBE = tests/probe/kru_case_probe.sv

# Testbench build: RTL prefix, object folder and log
# The probe binds itself into the testbench and prints the records that the case checks read.
define cases_build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(CASES_THREADS) \
    --Mdir $(2) --top-module kru_top_tb -o bench -Itb \
    $(BENCH_MODELS) $(addprefix $(1),$(DESIGN_RTL)) $(BENCH_FILES) $(CASES_PROBE) > $(3) 2>&1
endef

.PHONY: check-cases check-cases-bad

$(CASES_DIR)/obj/bench: $(DESIGN_RTL) $(BENCH_FILES) $(BENCH_MODELS) $(CASES_PROBE) scripts/cases.mk
	@echo "check-cases: building the testbench on rtl/ in $(CASES_DIR)/obj"
	@rm -rf $(CASES_DIR)/obj && mkdir -p $(CASES_DIR)
	@start=$$(date +%s); \
	$(call cases_build,,$(CASES_DIR)/obj,$(CASES_DIR)/build.log) || \
	    { tail -n 20 $(CASES_DIR)/build.log; echo "check-cases: FAIL the testbench did not build"; exit 1; }; \
	echo "check-cases: built in $$(( $$(date +%s) - start )) s"

# Every case run must end with BENCH PASS and pass its checks
# Each check must then stop unjudged on damaged copies of the logs that it passed.
check-cases: $(CASES_DIR)/obj/bench
	@$(CASES_PLAY) check-cases $(CASES_DIR)/obj/bench $(CASES_DIR)/runs $(CASES_PERIOD_NS) $(CASES_TIME_LIMIT) none \
	    $(CASES_RUNS) && \
	$(PYTHON) scripts/check_damaged_logs.py --log-dir $(CASES_DIR)/runs --calibration $(CASES_CALIBRATION) \
	    $(CASES_CHECKS) && echo "check-cases: PASS" || { echo "check-cases: FAIL"; exit 1; }

# Each fault patch, applied to a copy of the RTL, must fail the cases named with it
# An entry is PATCH:NAME or PATCH:NAME,NAME. A NAME is CASE, failed by its bench run or, where that passes, by one
# of its checks, or CASE.CHECK, failed by that check. An empty patch, /dev/null for one, leaves the copy as the RTL
# is.
CASES_FAULTS ?= tests/cases/math_count_single.patch:dot_after_update \
                tests/cases/ret_queue_16.patch:raw_workload,raw_short_dots,long_after_short \
                tests/cases/ret_queue_36.patch:raw_short_dots,long_after_short.raw_gaps \
                tests/cases/dot_zero_wait.patch:raw_short_dots,long_after_short,illegal_between \
                tests/cases/ret_queue_forms_4.patch:long_after_short.fp64_gaps \
                tests/cases/ret_queue_40.patch:long_after_short.raw_gaps \
                tests/cases/illegal_dot_discard.patch:illegal_between.latency,illegal_between.illegal_gaps

check-cases-bad:
	@[ -n "$(strip $(CASES_FAULTS))" ] || { echo "check-cases-bad: FAIL no fault in CASES_FAULTS"; exit 1; }; \
	status=0; \
	for fault in $(CASES_FAULTS); do \
	    patch_file=$${fault%%:*}; failing=$${fault#*:}; \
	    dir=$(CASES_DIR)/bad/$$(basename $$patch_file .patch); \
	    case $$patch_file in /*) patch_path=$$patch_file ;; *) patch_path=$(CURDIR)/$$patch_file ;; esac; \
	    echo "check-cases-bad: RTL copy with $$patch_file in $$dir, which must fail $$failing"; \
	    if [ ! -e $$patch_path ]; then echo "check-cases-bad: FAIL $$patch_file is missing"; status=1; continue; fi; \
	    rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl; \
	    if [ ! -s $$patch_path ]; then \
	        echo "check-cases-bad: $$patch_file is empty, so the copy is the RTL as it is"; \
	    elif ! (cd $$dir && patch -s -p1 < $$patch_path); then \
	        echo "check-cases-bad: FAIL $$patch_file does not apply"; status=1; continue; \
	    fi; \
	    start=$$(date +%s); \
	    if ! $(call cases_build,$$dir/,$$dir/obj,$$dir/build.log); then \
	        tail -n 20 $$dir/build.log; echo "check-cases-bad: FAIL the testbench did not build with $$patch_file"; \
	        status=1; continue; \
	    fi; \
	    echo "check-cases-bad: built in $$(( $$(date +%s) - start )) s"; \
	    $(CASES_PLAY) check-cases-bad $$dir/obj/bench $$dir/runs $(CASES_PERIOD_NS) $(CASES_TIME_LIMIT) $$failing \
	        $(CASES_RUNS) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-cases-bad: FAIL"; exit 1; fi; \
	echo "check-cases-bad: PASS every fault failed its cases"
