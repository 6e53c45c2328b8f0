# Equivalence with the RTL of record of release 1.2

# Release 1.2 is the top's sources at its commit with that commit's RTL patch, both read from the repository's
# history. Both sides take this release's revision constants, nothing else of either side changes, and the slices
# are black boxes on both, since their RTL is the same.
RELEASE_1_2_COMMIT = 716dea2
RELEASE_1_2_PATCH = eco/release_1_2/rtl.patch
RELEASE_1_2_DIR = $(BUILD_DIR)/release_1_2
RELEASE_1_2_SRC = $(RELEASE_1_2_DIR)/src
EQUIV_LIBS = $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB))
REVISION_PATTERN = localparam \[3:0\]  *$(1) = 4'd[0-9]*;
revision_value = $(shell sed -n "s/.*localparam \[3:0\]  *$(1) = 4'd\([0-9]*\);.*/\1/p" rtl/kru_axil_regs.v)

.PHONY: release-1-2-sources equiv-release-1-2 equiv-release-1-2-bad

# Read the release 1.2 sources from the history and give them this release's revision constants
release-1-2-sources:
	@git rev-parse -q --verify "$(RELEASE_1_2_COMMIT)^{commit}" > /dev/null || \
	    { echo "equiv-release-1-2: FAIL commit $(RELEASE_1_2_COMMIT) of release 1.2 is not in this checkout's history"; exit 1; }
	@rm -rf $(RELEASE_1_2_SRC) && mkdir -p $(RELEASE_1_2_SRC)
	@git archive $(RELEASE_1_2_COMMIT) rtl $(RELEASE_1_2_PATCH) | tar -x -C $(RELEASE_1_2_SRC)
	@echo "equiv-release-1-2: sources of commit $(RELEASE_1_2_COMMIT), $$(ls $(RELEASE_1_2_SRC)/rtl | wc -l) files, with $(RELEASE_1_2_PATCH)"
	@patch -s -p1 --no-backup-if-mismatch -d $(RELEASE_1_2_SRC) < $(RELEASE_1_2_SRC)/$(RELEASE_1_2_PATCH)
	@base=$(call revision_value,BASE_REVISION); metal=$(call revision_value,METAL_REVISION); \
	[ -n "$$base" ] && [ -n "$$metal" ] || { echo "equiv-release-1-2: FAIL no revision constants in rtl/kru_axil_regs.v"; exit 1; }; \
	sed -i -e "s/$(call REVISION_PATTERN,BASE_REVISION)/localparam [3:0]  BASE_REVISION = 4'd$$base;/" \
	    -e "s/$(call REVISION_PATTERN,METAL_REVISION)/localparam [3:0]  METAL_REVISION = 4'd$$metal;/" \
	    $(RELEASE_1_2_SRC)/rtl/kru_axil_regs.v; \
	echo "equiv-release-1-2: both sides take BASE_REVISION $$base and METAL_REVISION $$metal"; \
	diff -q $(RELEASE_1_2_SRC)/rtl/kru_axil_regs.v rtl/kru_axil_regs.v > /dev/null && \
	    echo "equiv-release-1-2: the register block's text is equal on both sides" || \
	    echo "equiv-release-1-2: the register block's text differs between the sides"

# Synthesize release 1.2 as the top is synthesized, then prove that netlist against a reference from each side
# The netlist proved equal to both references makes the two RTLs equal. Arguments of a proof: RTL folder, output
# folder.
define release_proof
mkdir -p $(2); \
$(EQUIV_REF_RUN) --top kru_top --blackbox kru_slice $(EQUIV_LIBS) -o $(2)/reference.v $$(ls $(1)/*.v | LC_ALL=C sort) \
    > $(2)/reference.log 2>&1 || { tail -n 20 $(2)/reference.log; echo "equiv-release-1-2: FAIL no reference from $(1)"; exit 1; }; \
$(EQUIV_RUN) $(2)/job kru_top $(RELEASE_1_2_DIR)/synth/netlist.v $(2)/reference.v $(RELEASE_1_2_DIR)/synth/stages $(THREADS) \
    $(SLOW_LIBS) $(MACRO_LIB) > $(2)/proof.log 2>&1
endef

# The RTL against release 1.2
equiv-release-1-2: setup release-1-2-sources
	@echo "equiv-release-1-2: synthesis of release 1.2"
	@rm -rf $(RELEASE_1_2_DIR)/synth
	@env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_TOP=kru_top SYNTH_OUT=$(RELEASE_1_2_DIR)/synth \
	    SYNTH_SDC=constraints/kru_top.sdc SYNTH_RTL="$$(ls $(RELEASE_1_2_SRC)/rtl/*.v | LC_ALL=C sort)" SYNTH_BLACKBOX=kru_slice \
	    $(SYNTH_RUN) > $(RELEASE_1_2_DIR)/synth.log 2>&1 || \
	    { tail -n 20 $(RELEASE_1_2_DIR)/synth.log; echo "equiv-release-1-2: FAIL synthesis of release 1.2"; exit 1; }
	@for side in release_1_2 head; do \
	    if [ $$side = head ]; then rtl=rtl; else rtl=$(RELEASE_1_2_SRC)/rtl; fi; \
	    echo "equiv-release-1-2: netlist of release 1.2 against the RTL of $$rtl"; \
	    $(call release_proof,$$rtl,$(RELEASE_1_2_DIR)/$$side); status=$$?; \
	    tail -n 2 $(RELEASE_1_2_DIR)/$$side/proof.log; \
	    grep -q "$(EQUIV_PROVED_LINE)" $(RELEASE_1_2_DIR)/$$side/proof.log || status=1; \
	    if [ $$status -ne 0 ]; then echo "equiv-release-1-2: FAIL the netlist of release 1.2 is not proved equal to $$rtl"; exit 1; fi; \
	done
	@echo "equiv-release-1-2: PASS the RTL equals release 1.2 but for the revision constants"

# The proof must fail on a copy of the RTL whose write response sets bit 0 in place of bit 1
equiv-release-1-2-bad: equiv-release-1-2
	@bad=$(RELEASE_1_2_DIR)/bad; rm -rf $$bad && mkdir -p $$bad/rtl && cp rtl/*.v $$bad/rtl/; \
	sed -i "s/assign s_axil_bresp = {write_error & port_open, 1'b0};/assign s_axil_bresp = {1'b0, write_error \& port_open};/" \
	    $$bad/rtl/kru_axil_regs.v; \
	if diff -q $$bad/rtl/kru_axil_regs.v rtl/kru_axil_regs.v > /dev/null; then \
	    echo "equiv-release-1-2-bad: FAIL the write response line was not found"; exit 1; fi; \
	$(call release_proof,$$bad/rtl,$$bad); status=$$?; \
	tail -n 2 $$bad/proof.log; \
	if [ $$status -eq 0 ]; then echo "equiv-release-1-2-bad: FAIL the proof passed a wrong response bit"; exit 1; fi; \
	grep -q "$(EQUIV_DIFFERS_LINE)" $$bad/proof.log && grep -q "$(EQUIV_OUTPUT_LINE) s_axil_bresp" $$bad/proof.log || \
	    { echo "equiv-release-1-2-bad: FAIL the proof failed for a reason other than the response bit"; exit 1; }; \
	echo "equiv-release-1-2-bad: PASS the proof failed as expected"
