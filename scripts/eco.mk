# Release 1.2: metal-only change on the routed base of release 1.1

# The base keeps the committed RTL and flow of release 1.1. The change's RTL, testbench and model are patches that
# are applied to a copy in the build folder, and the change itself is a stage on the routed base database.
ECO_NAME = release_1_2
ECO_DIR = eco/$(ECO_NAME)
ECO_SRC = $(BUILD_DIR)/eco/src
ECO_TOP_DIR = $(BUILD_DIR)/kru_top_eco
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCE_DIRS = rtl tb model tests/cases tests/scan
ECO_RTL_FILES = $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))

.PHONY: eco-sources synth-top-eco

# Copy the sources and apply the change's patches
eco-sources:
	@$(STAGE) eco-sources $(STAMPS) "$(ECO_SOURCE_DIRS) $(ECO_PATCHES)" "$(ECO_RTL_FILES)" \
	    sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	           for dir in $(ECO_SOURCE_DIRS); do mkdir -p $(ECO_SRC)/$$dir && cp -R $$dir/. $(ECO_SRC)/$$dir/; done && \
	           for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done'
	@grep -E "^(applying|patching)" $(STAMPS)/eco-sources.log

# Synthesis of the changed RTL, the reference of the change's equivalence proof
synth-top-eco: setup eco-sources
	@$(STAGE) synth-top-eco $(STAMPS) "tools/synth.tcl constraints/kru_top.sdc $(ECO_RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB)" \
	    "$(ECO_TOP_DIR)/synth/netlist.v" \
	    env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_TOP=kru_top SYNTH_OUT=$(ECO_TOP_DIR)/synth \
	    SYNTH_SDC=constraints/kru_top.sdc SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_BLACKBOX=kru_slice $(SYNTH_RUN)

# Routed base of the top, rebuilt from the committed flow of release 1.1 and held to the hash of run 12's DEF
ECO_BASE_HASH = $(ECO_DIR)/base_top_def.sha256

define eco_base_check
expected=$$(cut -d' ' -f1 $(ECO_BASE_HASH)); actual=$$(sha256sum $(1) | cut -d' ' -f1); \
if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
    echo "eco-base: FAIL the rebuilt base $(1) has sha256 $$actual, not $$expected"; exit 1; fi; \
echo "eco-base: PASS the rebuilt base equals run 12's routed top, sha256 $$actual"
endef

.PHONY: eco-base eco-base-bad eco-top gds-top-eco eco-layers eco-layers-bad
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
ECO_CHANGE = $(ECO_DIR)/change.tsv
ECO_LAYERS ?= M2-M4

eco-top: eco-base
	@$(STAGE) eco-top $(STAMPS) "$(TOP_DIR)/final/final.odb $(ECO_CHANGE) $(SLICE_DIR)/views constraints/kru_top.sdc flow/load.tcl \
	    flow/eco.tcl $(ECO_HOOK_FILES)" "$(addprefix $(ECO_TOP_DIR)/final/final.,odb def v sdc spef) $(ECO_TOP_DIR)/eco_nets.txt \
	    $(ECO_TOP_DIR)/eco_removed_nets.txt" \
	    env $(TOP_ENV) $(ECO_HOOKS) RESULTS_DIR=$(CURDIR)/$(ECO_TOP_DIR) LIB_CORNERS="SS FF" CLOCK_TREE_BUILT=1 \
	    INPUT_DB=$(CURDIR)/$(TOP_DIR)/final/final.odb ECO_CHANGE=$(CURDIR)/$(ECO_CHANGE) ECO_LAYERS=$(ECO_LAYERS) \
	    $(PNR_RUN) flow/eco.tcl
	@grep -E "^(eco|figure):" $(STAMPS)/eco-top.log

gds-top-eco: eco-top gds-slice
	@$(STAGE) gds-top-eco $(STAMPS) "$(ECO_TOP_DIR)/final/final.def $(SLICE_DIR)/final/final.gds $(SLICE_DIR)/views/kru_slice.lef \
	    flow/merge_gds.py" "$(ECO_TOP_DIR)/final/final.gds" \
	    $(MERGE_GDS) --lef $(SLICE_DIR)/views/kru_slice.lef --gds $(SLICE_DIR)/final/final.gds \
	    --def $(ECO_TOP_DIR)/final/final.def --out $(ECO_TOP_DIR)/final/final.gds
	@tail -n 1 $(STAMPS)/gds-top-eco.log

# Mask layers whose shapes the change touched, counted from the base and changed DEFs
# Every net that differs must be one that the stage routed or removed, within its layers.
ECO_LAYERS_CHECK = $(PYTHON) scripts/eco_layers.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   --routed $(ECO_TOP_DIR)/eco_nets.txt --removed $(ECO_TOP_DIR)/eco_removed_nets.txt \
                   --change $(ECO_CHANGE) --layers $(ECO_LAYERS)
eco-layers:
	@$(ECO_LAYERS_CHECK) --list $(TOP_DIR)/final/final.def $(ECO_TOP_DIR)/final/final.def

# The check must fail on the base copy of eco-base-bad, whose changed net the stage did not route, against the
# stage's list of routed nets and no removed net
eco-layers-bad: eco-base-bad
	@log=$(ECO_TOP_DIR)/base_bad/eco_layers.log; \
	if $(ECO_LAYERS_CHECK) --removed /dev/null $(TOP_DIR)/final/final.def $(ECO_TOP_DIR)/base_bad/final.def > $$log 2>&1; then \
	    cat $$log; echo "eco-layers-bad: FAIL the check passed a net that the change did not route"; exit 1; fi; \
	grep "eco-layers: FAIL" $$log; \
	if grep "eco-layers: FAIL net" $$log | grep -v "but the change did not route it" | grep -q .; then \
	    echo "eco-layers-bad: FAIL the check failed for another reason"; exit 1; fi; \
	echo "eco-layers-bad: PASS the check failed as expected"

# Equivalence of the changed RTL's synthesized netlist with that RTL, slices as black boxes
.PHONY: equiv-top-eco
equiv-top-eco: synth-top-eco
	@mkdir -p $(ECO_TOP_DIR)/equiv
	@$(STAGE) equiv-ref-top-eco $(STAMPS) "$(ECO_RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB)" "$(ECO_TOP_DIR)/equiv/reference.v" \
	    $(EQUIV_REF_RUN) --top kru_top --blackbox kru_slice $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB)) \
	    -o $(ECO_TOP_DIR)/equiv/reference.v $(ECO_RTL_FILES)
	@$(STAGE) equiv-top-eco $(STAMPS) "$(ECO_TOP_DIR)/equiv/reference.v $(ECO_TOP_DIR)/synth/netlist.v tools/equiv.sh" \
	    "$(ECO_TOP_DIR)/equiv/job/report.json" \
	    $(EQUIV_RUN) $(ECO_TOP_DIR)/equiv/job kru_top $(ECO_TOP_DIR)/synth/netlist.v $(ECO_TOP_DIR)/equiv/reference.v \
	    $(ECO_TOP_DIR)/synth/stages $(THREADS) $(SLOW_LIBS) $(MACRO_LIB)
	@tail -n 5 $(STAMPS)/equiv-top-eco.log

# Picture of the band around the change: used spares and the flipped revision pair in red, the change's wires in black
ECO_USED_SPARES = $(shell awk '$$1 == "connect" && $$2 ~ /^spare_/ {print $$2}' $(ECO_CHANGE) | sort -u)
ECO_REGISTERS = $(filter %_dff_0 %_dff_1,$(ECO_USED_SPARES))
ECO_PICTURE_REGION ?= 118 6 290 44
.PHONY: pictures-eco
pictures-eco: gds-top-eco
	@mkdir -p doc/images
	@$(PYTHON_EXE) flow/pictures.py --layout $(ECO_TOP_DIR)/final/final.gds --hide 50 --hide 60 --hide 70 --hide 80 --hide 90 --width 1000 \
	    --mark-def $(ECO_TOP_DIR)/final/final.def $(addprefix --mark-name ,$(ECO_USED_SPARES)) \
	    --mark-prefix u_axil_regs.u_metal_revision_0. --trace-prefix eco_ --region $(ECO_PICTURE_REGION) \
	    --out doc/images/kru_top_release_1_2.png
