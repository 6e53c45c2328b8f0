# Equivalence of units with release 2.0

# Release 2.0 is the RTL at its commit, read from the repository's history. Each unit of UNITS_SAME_AS_2_0 is
# proved alone, with the units that it instantiates: release 2.0's unit is synthesized as a level is, and the
# equivalence checker proves that netlist against a reference from each side's RTL. The netlist proved equal to
# both references makes the two units equal. Both sides take this release's revision constants, as a new base or metal
# revision changes nothing else of the register block.
RELEASE_2_0_COMMIT = d3be179
RELEASE_2_0_DIR = $(BUILD_DIR)/release_2_0
RELEASE_2_0_SRC = $(RELEASE_2_0_DIR)/src
EQUIV_LIBS = $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB))
REVISION_PATTERN = localparam \[3:0\]  *$(1) = 4'd[0-9]*;
revision_value = $(shell sed -n "s/.*localparam \[3:0\]  *$(1) = 4'd\([0-9]*\);.*/\1/p" rtl/kru_axil_regs.v)

# Units whose RTL stays as in release 2.0
UNITS_SAME_AS_2_0 = kru_bank kru_clock_divider kru_clock_gate kru_lzc kru_metal_bit kru_sram_128x64 \
                    kru_mul24 kru_fma kru_product_align kru_lane_math kru_superacc kru_merge_pair kru_finisher

# Clocks, resets held low and inputs held at 0 of each unit's proof, where they differ from the default
# The checker refuses a name that is not an input of the unit.
UNIT_CLOCKS = clk
UNIT_CLOCKS_kru_axil_regs = ctl_clk
UNIT_CLOCKS_kru_lzc =
UNIT_CLOCKS_kru_metal_bit =
UNIT_CLOCKS_kru_reset_sync = clk release_clk
UNIT_RESETS = rst_n
UNIT_RESETS_kru_clock_divider =
UNIT_RESETS_kru_fma =
UNIT_RESETS_kru_mul24 =
UNIT_RESETS_kru_product_align =
UNIT_RESETS_kru_clock_gate =
UNIT_RESETS_kru_lzc =
UNIT_RESETS_kru_metal_bit =
UNIT_RESETS_kru_reset_sync =
UNIT_RESETS_kru_sram_128x64 =
UNIT_CONSTANTS =

# Parameter sets with which the design instantiates a unit, comma-separated; default stands for none given
UNIT_PARAMETERS = default
UNIT_PARAMETERS_kru_lzc = WIDTH=65,COUNT_WIDTH=7 WIDTH=77,COUNT_WIDTH=7
UNIT_PARAMETERS_kru_lane_math = TAG_WIDTH=8
UNIT_PARAMETERS_kru_metal_bit = VALUE=0 VALUE=1
UNIT_PARAMETERS_kru_reset_sync = PORTS=1 PORTS=2

# Setting of a unit: name of the setting, unit
unit_setting = $(if $(filter undefined,$(origin $(1)_$(2))),$($(1)),$($(1)_$(2)))

# The proof must fail on a copy of the RTL whose merge adder drops the upper bit of its own carry
EQUIV_2_0_BAD_PATCH = tests/cases/equiv_units_2_0_bad.patch
EQUIV_2_0_BAD_UNIT = kru_merge_pair
EQUIV_2_0_BAD_OUTPUT = out_data

.PHONY: release-2-0-sources equiv-units-2-0 equiv-units-2-0-bad

# Read the release 2.0 sources from the history and give them this release's revision constants
release-2-0-sources:
	@git rev-parse -q --verify "$(RELEASE_2_0_COMMIT)^{commit}" > /dev/null || \
	    { echo "equiv-units-2-0: FAIL commit $(RELEASE_2_0_COMMIT) of release 2.0 is not in this checkout's history"; exit 1; }
	@rm -rf $(RELEASE_2_0_SRC) && mkdir -p $(RELEASE_2_0_SRC)
	@git archive $(RELEASE_2_0_COMMIT) rtl | tar -x -C $(RELEASE_2_0_SRC)
	@echo "equiv-units-2-0: sources of commit $(RELEASE_2_0_COMMIT), $$(ls $(RELEASE_2_0_SRC)/rtl | wc -l) files"
	@base=$(call revision_value,BASE_REVISION); metal=$(call revision_value,METAL_REVISION); \
	[ -n "$$base" ] && [ -n "$$metal" ] || { echo "equiv-units-2-0: FAIL no revision constants in rtl/kru_axil_regs.v"; exit 1; }; \
	sed -i -e "s/$(call REVISION_PATTERN,BASE_REVISION)/localparam [3:0]  BASE_REVISION = 4'd$$base;/" \
	    -e "s/$(call REVISION_PATTERN,METAL_REVISION)/localparam [3:0]  METAL_REVISION = 4'd$$metal;/" \
	    $(RELEASE_2_0_SRC)/rtl/kru_axil_regs.v; \
	echo "equiv-units-2-0: both sides take BASE_REVISION $$base and METAL_REVISION $$metal"

# Prove one side's reference against release 2.0's netlist of a unit
# Arguments: unit, folder of the parameter set, RTL files, proof folder, parameter options.
define unit_proof
mkdir -p $(4); \
$(EQUIV_REF_RUN) --top $(1) $(5) $(EQUIV_LIBS) -o $(4)/reference.v $(3) > $(4)/reference.log 2>&1 || \
    { tail -n 20 $(4)/reference.log; echo "equiv-units-2-0: FAIL no reference of $(1) in $(4)"; exit 1; }; \
env EQUIV_CLOCKS="$(call unit_setting,UNIT_CLOCKS,$(1))" EQUIV_RESETS="$(call unit_setting,UNIT_RESETS,$(1))" \
    EQUIV_CONSTANTS="$(call unit_setting,UNIT_CONSTANTS,$(1))" \
    $(EQUIV_RUN) $(4)/job $(1) $(2)/synth/netlist.v $(4)/reference.v $(2)/synth/stages $(THREADS) \
    $(SLOW_LIBS) $(MACRO_LIB) > $(4)/proof.log 2>&1
endef

# One unit, each parameter set in turn: release 2.0's netlist against both sides
# The synthesis constraints give each clock of the unit the grade's period; a unit without a clock takes none. The
# list's target reads the sources once and passes UNIT_SOURCES empty.
UNIT_SOURCES = release-2-0-sources
equiv-unit-2-0-%: setup $(UNIT_SOURCES)
	@unit=$*; \
	for rtl in rtl $(RELEASE_2_0_SRC)/rtl; do \
	    grep -lqE "^module $$unit\b" $$rtl/*.v || { echo "equiv-units-2-0: FAIL no module $$unit in $$rtl"; exit 1; }; \
	done; \
	for set in $(call unit_setting,UNIT_PARAMETERS,$*); do \
	    options=""; parameters=""; folder=$(RELEASE_2_0_DIR)/$$unit; \
	    if [ $$set != default ]; then \
	        parameters=$$(echo $$set | tr ',' ' '); options=$$(for value in $$parameters; do echo "-G $$value"; done | tr '\n' ' '); \
	        folder=$$folder/$$(echo $$set | tr ',=' '__'); fi; \
	    rm -rf $$folder && mkdir -p $$folder; \
	    for clock in $(call unit_setting,UNIT_CLOCKS,$*); do \
	        echo "create_clock -name $$clock -period 1111 [get_ports $$clock]"; done > $$folder/unit.sdc; \
	    echo "equiv-units-2-0: $$unit $$set: synthesis of release 2.0"; \
	    env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_TOP=$$unit SYNTH_OUT=$$folder/synth SYNTH_SDC=$$folder/unit.sdc \
	        SYNTH_RTL="$$(ls $(RELEASE_2_0_SRC)/rtl/*.v | LC_ALL=C sort)" SYNTH_PARAMETERS="$$parameters" \
	        $(SYNTH_RUN) > $$folder/synth.log 2>&1 || \
	        { tail -n 20 $$folder/synth.log; echo "equiv-units-2-0: FAIL synthesis of $$unit $$set of release 2.0"; exit 1; }; \
	    for side in release_2_0 head; do \
	        if [ $$side = head ]; then files="$(RTL_FILES)"; else files="$$(ls $(RELEASE_2_0_SRC)/rtl/*.v | LC_ALL=C sort)"; fi; \
	        $(call unit_proof,$*,$$folder,$$files,$$folder/$$side,$$options); status=$$?; \
	        grep -q "$(EQUIV_PROVED_LINE)" $$folder/$$side/proof.log || status=1; \
	        if [ $$status -ne 0 ]; then \
	            tail -n 2 $$folder/$$side/proof.log; \
	            echo "equiv-units-2-0: FAIL $$unit $$set: the netlist of release 2.0 is not proved equal to the RTL of $$side"; exit 1; fi; \
	        echo "equiv-units-2-0: $$unit $$set: the netlist of release 2.0 equals the RTL of $$side"; \
	    done; \
	done

# Every unit of the list, each on its own, then one line for the list
equiv-units-2-0: setup release-2-0-sources
	@[ -n "$(strip $(UNITS_SAME_AS_2_0))" ] || { echo "equiv-units-2-0: FAIL no unit in UNITS_SAME_AS_2_0"; exit 1; }; \
	failed=""; \
	for unit in $(UNITS_SAME_AS_2_0); do \
	    $(MAKE) --no-print-directory equiv-unit-2-0-$$unit UNIT_SOURCES= || failed="$$failed $$unit"; \
	done; \
	if [ -n "$$failed" ]; then echo "equiv-units-2-0: FAIL units not proved equal to release 2.0:$$failed"; exit 1; fi; \
	echo "equiv-units-2-0: PASS $(words $(UNITS_SAME_AS_2_0)) units equal release 2.0 but for the revision constants"

# The patched unit's reference from a copy of the RTL, against release 2.0's netlist of that unit
equiv-units-2-0-bad: equiv-unit-2-0-$(EQUIV_2_0_BAD_UNIT)
	@[ -n "$(filter $(EQUIV_2_0_BAD_UNIT),$(UNITS_SAME_AS_2_0))" ] || \
	    { echo "equiv-units-2-0-bad: FAIL $(EQUIV_2_0_BAD_UNIT) is not in UNITS_SAME_AS_2_0"; exit 1; }
	@bad=$(RELEASE_2_0_DIR)/bad; rm -rf $$bad && mkdir -p $$bad && cp -R rtl $$bad/rtl; \
	patch -s -p1 --no-backup-if-mismatch -d $$bad < $(EQUIV_2_0_BAD_PATCH) || \
	    { echo "equiv-units-2-0-bad: FAIL $(EQUIV_2_0_BAD_PATCH) does not apply"; exit 1; }; \
	changed=$$(for file in rtl/*.v; do cmp -s $$file $$bad/$$file || echo $$(basename $$file .v); done); \
	if [ "$$changed" != $(EQUIV_2_0_BAD_UNIT) ]; then \
	    echo "equiv-units-2-0-bad: FAIL the patch changes '$$changed', not $(EQUIV_2_0_BAD_UNIT) alone"; exit 1; fi; \
	echo "equiv-units-2-0-bad: $(EQUIV_2_0_BAD_PATCH) changes $$changed"; \
	$(call unit_proof,$(EQUIV_2_0_BAD_UNIT),$(RELEASE_2_0_DIR)/$(EQUIV_2_0_BAD_UNIT),$$(ls $$bad/rtl/*.v | LC_ALL=C sort),$$bad,); \
	status=$$?; tail -n 2 $$bad/proof.log; \
	if [ $$status -eq 0 ]; then echo "equiv-units-2-0-bad: FAIL the proof passed a faulty $(EQUIV_2_0_BAD_UNIT)"; exit 1; fi; \
	grep -q "$(EQUIV_DIFFERS_LINE)" $$bad/proof.log && grep -q "$(EQUIV_OUTPUT_LINE) $(EQUIV_2_0_BAD_OUTPUT)\(\[\| \)" $$bad/proof.log || \
	    { echo "equiv-units-2-0-bad: FAIL the proof failed for a reason other than the $(EQUIV_2_0_BAD_OUTPUT) output"; exit 1; }; \
	echo "equiv-units-2-0-bad: PASS the proof failed on the $(EQUIV_2_0_BAD_OUTPUT) output of the faulty $(EQUIV_2_0_BAD_UNIT)"
