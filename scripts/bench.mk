# Bench data checks

# Bad identification files
# Both benches read ID from the committed identification file. Each bad file must stop the testbench and the reset
# bench at time zero for its own reason, and a word one bit off the committed one must fail their reads of ID. The
# testbench runs its AXI4-Lite test, and both run first on the committed file, which they must pass.
ID_FILE = tests/cases/identification.hex
ID_BAD_DIR = $(CHECKS_DIR)/id_file_bad
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/kru_top.json'))['bench']['files']))")
BENCH_MODELS = models/fakeram7_128x64.v tests/scan/ICGx1_ASAP7_75t_L.v tests/scan/TIEHIx1_ASAP7_75t_L.v \
               tests/scan/TIELOx1_ASAP7_75t_L.v
ID_TB_RUN = $(subst {files},$(ID_BAD_DIR)/tb/files.f,$(subst {top},kru_top_tb,$(SIM_FILES_RUN))) +test=axil +period_ns=1.111
ID_RESET_INPUTS = --design designs/kru_top.json --ram-model models/fakeram7_128x64.v --scenario both

.PHONY: check-id-file-bad check-id-file-bad-tb check-id-file-bad-reset

check-id-file-bad: check-id-file-bad-tb check-id-file-bad-reset

# Testbench on one bad file: name, path and the words of its fault
define id_tb_case
	@log=$(ID_BAD_DIR)/tb/$(1).log; echo "check-id-file-bad: testbench with the $(1) file $(2)"; \
	if $(ID_TB_RUN) +id_file=$(2) > $$log 2>&1; then \
	    echo "check-id-file-bad: FAIL the testbench passed with the $(1) file"; exit 1; fi; \
	line="ERROR [0.000 ns, cycle 0] identification file $(2) $(3)"; \
	grep -F "$$line" $$log || { tail -n 5 $$log; \
	    echo "check-id-file-bad: FAIL the testbench did not stop at time zero on the $(1) file"; exit 1; }
endef

check-id-file-bad-tb:
	@rm -rf $(ID_BAD_DIR)/tb && mkdir -p $(ID_BAD_DIR)/tb
	@for file in $(BENCH_MODELS) $(DESIGN_RTL) $(BENCH_FILES); do echo $(CURDIR)/$$file; done > $(ID_BAD_DIR)/tb/files.f

# Pass on the committed file
	@log=$(ID_BAD_DIR)/tb/committed.log; echo "check-id-file-bad: testbench with the committed file $(ID_FILE)"; \
	$(ID_TB_RUN) > $$log 2>&1; status=$$?; \
	grep -E "^(Identification word|BENCH)" $$log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    echo "check-id-file-bad: FAIL the testbench did not pass on the committed file"; exit 1; fi

# Stop on a missing file, a folder and each bad form
	$(call id_tb_case,missing,tests/cases/no_identification.hex,cannot be opened)
	$(call id_tb_case,unreadable,tests/cases,is a folder and cannot be read as a file)
	$(call id_tb_case,empty,tests/cases/bad_identification_empty.hex,holds no word)
	$(call id_tb_case,letter,tests/cases/bad_identification_letter.hex,holds 'G')
	$(call id_tb_case,two_words,tests/cases/bad_identification_two_words.hex,holds 2 words)
	$(call id_tb_case,long,tests/cases/bad_identification_long.hex,holds a word of 9 digits)

# Fail the reads of ID on a wrong word
	@log=$(ID_BAD_DIR)/tb/wrong.log; wrong=$(ID_BAD_DIR)/tb/wrong_identification.hex; \
	word=$$(tr -d ' \r\n' < $(ID_FILE) | tr A-F a-f); printf '%08x\n' $$(( 0x$$word ^ 1 )) > $$wrong; \
	echo "check-id-file-bad: testbench with the wrong word $$(cat $$wrong) in $$wrong"; \
	if $(ID_TB_RUN) +id_file=$$wrong > $$log 2>&1; then \
	    echo "check-id-file-bad: FAIL the testbench passed with a wrong word"; exit 1; fi; \
	line="] ID: register 0x000 reads $$word, expected $$(cat $$wrong) "; \
	grep -F "$$line" $$log || { tail -n 5 $$log; \
	    echo "check-id-file-bad: FAIL the testbench failed for a reason other than the read of ID"; exit 1; }; \
	grep "^BENCH FAIL" $$log || { tail -n 5 $$log; echo "check-id-file-bad: FAIL the testbench gave no verdict"; exit 1; }
	@echo "check-id-file-bad: PASS the testbench stopped on every bad file and failed on the wrong word"

# Reset bench on one bad file: name, path and the words of its fault
define id_reset_case
	@log=$(ID_BAD_DIR)/reset/$(1).log; echo "check-id-file-bad: reset bench with the $(1) file $(2)"; \
	if $(CHECK_RUN) reset $(ID_RESET_INPUTS) --simulate '$(SIM_FILES_RUN) +id_file=$(2)' --work $(ID_BAD_DIR)/reset/$(1) \
	        > $$log 2>&1; then \
	    echo "check-id-file-bad: FAIL the reset bench passed with the $(1) file"; exit 1; fi; \
	line="reset-x-tb: FAIL at time 0: identification file $(2) $(3)"; \
	grep -F "$$line" $$log || { tail -n 5 $$log; \
	    echo "check-id-file-bad: FAIL the reset bench did not stop at time zero on the $(1) file"; exit 1; }; \
	grep -q "^reset-x: problem: the both sequence did not pass (exit [1-9][0-9]*, no summary)$$" $$log || \
	    { tail -n 5 $$log; echo "check-id-file-bad: FAIL the reset check did not see the bench stop"; exit 1; }
endef

check-id-file-bad-reset:
	@rm -rf $(ID_BAD_DIR)/reset && mkdir -p $(ID_BAD_DIR)/reset

# Pass on the committed file
	@log=$(ID_BAD_DIR)/reset/committed.log; echo "check-id-file-bad: reset bench with the committed file $(ID_FILE)"; \
	$(CHECK_RUN) reset $(ID_RESET_INPUTS) --simulate '$(SIM_FILES_RUN)' --work $(ID_BAD_DIR)/reset/committed > $$log 2>&1; \
	status=$$?; grep -E "reset-x-tb: identification|^reset-x: (PASS|FAIL)" $$log; \
	if [ $$status -ne 0 ]; then echo "check-id-file-bad: FAIL the reset bench did not pass on the committed file"; exit 1; fi

# Stop on a missing file, a folder and each bad form
	$(call id_reset_case,missing,tests/cases/no_identification.hex,cannot be opened)
	$(call id_reset_case,unreadable,tests/cases,is a folder and cannot be read as a file)
	$(call id_reset_case,empty,tests/cases/bad_identification_empty.hex,holds no word)
	$(call id_reset_case,letter,tests/cases/bad_identification_letter.hex,holds 'G')
	$(call id_reset_case,two_words,tests/cases/bad_identification_two_words.hex,holds 2 words)
	$(call id_reset_case,long,tests/cases/bad_identification_long.hex,holds a word of 9 digits)

# Fail the read of ID on a wrong word
	@log=$(ID_BAD_DIR)/reset/wrong.log; wrong=$(ID_BAD_DIR)/reset/wrong_identification.hex; \
	word=$$(tr -d ' \r\n' < $(ID_FILE) | tr A-F a-f); printf '%08x\n' $$(( 0x$$word ^ 1 )) > $$wrong; \
	echo "check-id-file-bad: reset bench with the wrong word $$(cat $$wrong) in $$wrong"; \
	if $(CHECK_RUN) reset $(ID_RESET_INPUTS) --simulate '$(SIM_FILES_RUN) +id_file='$$wrong --work $(ID_BAD_DIR)/reset/wrong \
	        > $$log 2>&1; then \
	    echo "check-id-file-bad: FAIL the reset bench passed with a wrong word"; exit 1; fi; \
	line="reset-x-tb: AXI4-Lite read $$word, expected $$(cat $$wrong) at cycle"; \
	grep -F "$$line" $$log || { tail -n 5 $$log; \
	    echo "check-id-file-bad: FAIL the reset bench failed for a reason other than the read of ID"; exit 1; }; \
	if grep "^reset-x: problem:" $$log | grep -v "^reset-x: problem: the both sequence did not pass (exit [1-9][0-9]*)$$"; then \
	    echo "check-id-file-bad: FAIL the reset check found another problem"; exit 1; fi
	@echo "check-id-file-bad: PASS the reset bench stopped on every bad file and failed on the wrong word"
