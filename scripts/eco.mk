# Metal-only changes on a routed base

# A change folder holds the change file (change.tsv), the patches of its RTL, benches and cases (*.patch), the hashes
# of the routed base that it was written on (base.sha256) and its frozen sign-off configuration (kru_top_900.toml). Its
# design description is the top's, written with the patched copies' paths. The base keeps the committed RTL and flow, the patches go to a copy in the
# build folder, and the change itself is a stage on the routed base database. No change is released at this base,
# so ECO_DIR names the trial change, which flips revision bit 0.
ECO_DIR ?= tests/cases/eco_trial
ECO_NAME = $(notdir $(ECO_DIR))
ECO_TOP_DIR = $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC = $(ECO_TOP_DIR)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCE_DIRS = rtl tb model tests/cases tests/scan
ECO_RTL_FILES = $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))
ECO_CHANGE = $(ECO_DIR)/change.tsv
ECO_BASE_HASH = $(ECO_DIR)/base.sha256
ECO_SIGNOFF = $(ECO_DIR)/kru_top_900.toml
ECO_SIGNOFF_CHECKS ?= frozen,routing,drc,lvs,equiv,rtl
ECO_LAYERS ?= M2-M4

.PHONY: eco-sources synth-top-eco eco-base eco-base-bad eco-top gds-top-eco eco-layers eco-layers-bad equiv-top-eco \
        eco-signoff eco-trial

# Copy the sources and apply the change's patches
eco-sources:
	@$(STAGE) eco-sources-$(ECO_NAME) $(STAMPS) "$(ECO_SOURCE_DIRS) $(ECO_PATCHES)" "$(ECO_RTL_FILES)" \
	    sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	           for dir in $(ECO_SOURCE_DIRS); do mkdir -p $(ECO_SRC)/$$dir && cp -R $$dir/. $(ECO_SRC)/$$dir/; done && \
	           for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done'
	@grep -E "^(applying|patching)" $(STAMPS)/eco-sources-$(ECO_NAME).log
	@$(PYTHON) -c 'import json, sys; design = json.load(open("designs/kru_top.json")); copy = lambda path: sys.argv[1] + "/" + path; \
	    design["files"] = [copy(path) for path in design["files"]]; bench = design["bench"]; \
	    bench["files"] = [copy(path) for path in bench["files"]]; bench["data"] = [copy(path) for path in bench["data"]]; \
	    design["model"] = copy(design["model"]); json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	    $(ECO_SRC) $(ECO_TOP_DIR)/design.json

# Synthesis of the changed RTL, the reference of the change's equivalence proof
synth-top-eco: setup eco-sources
	@$(STAGE) synth-top-$(ECO_NAME) $(STAMPS) "tools/synth.tcl constraints/kru_top.sdc $(ECO_RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB)" \
	    "$(ECO_TOP_DIR)/synth/netlist.v" \
	    env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_TOP=kru_top SYNTH_OUT=$(ECO_TOP_DIR)/synth \
	    SYNTH_SDC=constraints/kru_top.sdc SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_BLACKBOX=kru_slice $(SYNTH_RUN)

# Routed base of the top, rebuilt from the committed flow and held to the hash that the change folder names
# The hash file gives one line a level, "HASH  LEVEL/final/final.def", and the change is made on the top's.
define eco_base_check
expected=$$(awk '$$2 == "kru_top/final/final.def" {print $$1}' $(ECO_BASE_HASH)); actual=$$(sha256sum $(1) | cut -d' ' -f1); \
if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
    echo "eco-base: FAIL the rebuilt base $(1) has sha256 $$actual, not $${expected:-a hash from $(ECO_BASE_HASH)}"; exit 1; fi; \
echo "eco-base: PASS the rebuilt base equals the routed top of $(ECO_BASE_HASH), sha256 $$actual"
endef

eco-base: route-top
	@$(call eco_base_check,$(TOP_DIR)/final/final.def)

# The comparison must fail on a copy of the base in which the first routed wire of a signal net starts elsewhere
eco-base-bad: route-top
	@mkdir -p $(ECO_TOP_DIR)/base_bad
	@sed '0,/^      + ROUTED \(M[0-9]\) ( \([0-9]*\) /s//      + ROUTED \1 ( 1\2 /' $(TOP_DIR)/final/final.def > $(ECO_TOP_DIR)/base_bad/final.def
	@if ( $(call eco_base_check,$(ECO_TOP_DIR)/base_bad/final.def) ); then \
	    echo "eco-base-bad: FAIL the comparison passed a changed base"; exit 1; fi
	@echo "eco-base-bad: PASS the comparison failed as expected"

# Metal change on the routed base: the change file's edits, the touched nets routed on the lower layers alone
eco-top: eco-base
	@$(STAGE) eco-top-$(ECO_NAME) $(STAMPS) "$(TOP_DIR)/final/final.odb $(ECO_CHANGE) $(SLICE_DIR)/views constraints/kru_top.sdc \
	    flow/load.tcl flow/eco.tcl $(ECO_HOOK_FILES)" "$(addprefix $(ECO_TOP_DIR)/final/final.,odb def v sdc spef) \
	    $(ECO_TOP_DIR)/eco_nets.txt $(ECO_TOP_DIR)/eco_removed_nets.txt" \
	    env $(TOP_ENV) $(ECO_HOOKS) RESULTS_DIR=$(CURDIR)/$(ECO_TOP_DIR) LIB_CORNERS="SS FF" CLOCK_TREE_BUILT=1 \
	    INPUT_DB=$(CURDIR)/$(TOP_DIR)/final/final.odb ECO_CHANGE=$(CURDIR)/$(ECO_CHANGE) ECO_LAYERS=$(ECO_LAYERS) \
	    $(PNR_RUN) flow/eco.tcl
	@grep -E "^(eco|figure):" $(STAMPS)/eco-top-$(ECO_NAME).log

gds-top-eco: eco-top gds-slice
	@$(STAGE) gds-top-$(ECO_NAME) $(STAMPS) "$(ECO_TOP_DIR)/final/final.def $(SLICE_DIR)/final/final.gds \
	    $(SLICE_DIR)/views/kru_slice.lef flow/merge_gds.py" "$(ECO_TOP_DIR)/final/final.gds" \
	    $(MERGE_GDS) --lef $(SLICE_DIR)/views/kru_slice.lef --gds $(SLICE_DIR)/final/final.gds \
	    --def $(ECO_TOP_DIR)/final/final.def --out $(ECO_TOP_DIR)/final/final.gds
	@tail -n 1 $(STAMPS)/gds-top-$(ECO_NAME).log

# Mask layers whose shapes the change touched, counted from the base and changed DEFs
# Every net that differs must be one that the stage routed or removed, within its layers.
ECO_LAYERS_CHECK = $(PYTHON) scripts/eco_layers.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   --routed $(ECO_TOP_DIR)/eco_nets.txt --removed $(ECO_TOP_DIR)/eco_removed_nets.txt \
                   --change $(ECO_CHANGE) --layers $(ECO_LAYERS)
eco-layers: eco-top
	@$(ECO_LAYERS_CHECK) --list $(TOP_DIR)/final/final.def $(ECO_TOP_DIR)/final/final.def

# The check must fail on the base copy of eco-base-bad, whose changed net the stage did not route, against the
# stage's list of routed nets and no removed net
eco-layers-bad: eco-base-bad eco-top
	@log=$(ECO_TOP_DIR)/base_bad/eco_layers.log; \
	if $(ECO_LAYERS_CHECK) --removed /dev/null $(TOP_DIR)/final/final.def $(ECO_TOP_DIR)/base_bad/final.def > $$log 2>&1; then \
	    cat $$log; echo "eco-layers-bad: FAIL the check passed a net that the change did not route"; exit 1; fi; \
	grep "eco-layers: FAIL" $$log; \
	if grep "eco-layers: FAIL net" $$log | grep -v "but the change did not route it" | grep -q .; then \
	    echo "eco-layers-bad: FAIL the check failed for another reason"; exit 1; fi; \
	echo "eco-layers-bad: PASS the check failed as expected"

# Equivalence of the changed RTL's synthesized netlist with that RTL, slices as black boxes
equiv-top-eco: synth-top-eco
	@mkdir -p $(ECO_TOP_DIR)/equiv
	@$(STAGE) equiv-ref-top-$(ECO_NAME) $(STAMPS) "$(ECO_RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB)" "$(ECO_TOP_DIR)/equiv/reference.v" \
	    $(EQUIV_REF_RUN) --top kru_top --blackbox kru_slice $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB)) \
	    -o $(ECO_TOP_DIR)/equiv/reference.v $(ECO_RTL_FILES)
	@$(STAGE) equiv-top-$(ECO_NAME) $(STAMPS) "$(ECO_TOP_DIR)/equiv/reference.v $(ECO_TOP_DIR)/synth/netlist.v tools/equiv.sh" \
	    "$(ECO_TOP_DIR)/equiv/job/report.json" \
	    $(EQUIV_RUN) $(ECO_TOP_DIR)/equiv/job kru_top $(ECO_TOP_DIR)/synth/netlist.v $(ECO_TOP_DIR)/equiv/reference.v \
	    $(ECO_TOP_DIR)/synth/stages $(THREADS) $(SLOW_LIBS) $(MACRO_LIB)
	@tail -n 5 $(STAMPS)/equiv-top-$(ECO_NAME).log

# Sign-off's checks of the change, into an output folder of their own
# The frozen check holds everything but the change's wires to the base, and the equivalence checks prove the
# changed netlist against its synthesized patched RTL and that RTL.
eco-signoff: gds-top-eco synth-top-eco
	@mkdir -p $(BUILD_DIR)/signoff $(STAMPS)
	@log=$(STAMPS)/signoff_$(ECO_NAME).log; \
	signoff run $(ECO_SIGNOFF) --only $(ECO_SIGNOFF_CHECKS) -j $(THREADS) --out $(BUILD_DIR)/signoff/$(ECO_NAME) > $$log 2>&1; \
	status=$$?; grep -E "^(SIGNOFF|  *(PASS|FAIL|N/A)|[a-z]+ +(PASS|FAIL|N/A))" $$log || tail -n 30 $$log; \
	[ $$status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\)" $$log || { echo "eco-signoff: FAIL, log $$log"; exit 1; }; \
	if grep -qE "^ *[a-z]+ .*FAIL" $$log; then echo "eco-signoff: FAIL, log $$log"; exit 1; fi; \
	echo "eco-signoff: PASS $(ECO_NAME), checks $(ECO_SIGNOFF_CHECKS)"

# Trial change on the base: every step of a metal change, none of it released
eco-trial:
	@$(MAKE) --no-print-directory eco-base eco-base-bad eco-top eco-layers eco-layers-bad equiv-top-eco eco-signoff \
	    ECO_DIR=tests/cases/eco_trial
	@echo "eco-trial: PASS"

# Routed DEFs of both levels against the committed hashes of the release 3.3 base
BASE_REFERENCE = eco/base_3_3.sha256
.PHONY: check-base
check-base: route-top route-slice
	@cd $(BUILD_DIR) && sha256sum -c $(CURDIR)/$(BASE_REFERENCE) && \
	    echo "check-base: PASS both routed DEFs equal the hashes of $(BASE_REFERENCE)" || \
	    { echo "check-base: FAIL a routed DEF differs from $(BASE_REFERENCE)"; exit 1; }
