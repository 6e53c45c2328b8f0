# Bharal-KRU implementation flow

THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad

BUILD_DIR ?= build
PLATFORM_DIR := $(CURDIR)/$(BUILD_DIR)/platform/asap7
STAMPS := $(BUILD_DIR)/stamps
STAGE := sh scripts/stage.sh

include tools/tools.mk

RTL_FILES = $(sort $(wildcard rtl/*.v rtl/*.sv))
SLICE_DIR := $(BUILD_DIR)/kru_slice
LANES1_DIR := $(BUILD_DIR)/kru_slice_lanes1
TOP_DIR := $(BUILD_DIR)/kru_top

# Released top: the routed base that TOP_DIR holds
TOP_FINAL_DIR = $(TOP_DIR)/final
TOP_DESIGN = designs/kru_top.json

# Sign-off configurations of the 900 MHz grade, which also name their output folders under build/signoff
SLICE_SIGNOFF_NAME = kru_slice_900
TOP_SIGNOFF_NAME = kru_top_900

# Slow-corner cells for synthesis and counts, macro last
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
MACRO_LIB = $(LIB_DIR)/fakeram7_128x64.lib

# Floorplan settings
SLICE_CORE_WIDTH ?= 121.770
SLICE_CORE_HEIGHT ?= 109.620
TOP_CHANNEL ?= 10.0
TOP_BAND_HEIGHT ?= 21.60
MACRO_HALO ?= 2.0
MACRO_STACK_GAP ?= 2.16
PLACE_DENSITY ?= 0.65
SLVT_MAX_PCT := 32

# Clock tree, repair and routing settings
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW ?= 30
CTS_MAX_SLEW ?= 55

# Build the slice's tree without BUFx4, to a 50 ps edge, and drive each macro with a BUFx12f
# In run 23 its middle level of BUFx4 reached 91 ps of slew and its BUFx6f on each macro's 25 fF came 12 ps behind
# the leaves, so the slice spread its sinks over 64.5 ps with derates at SS. These settings gave 42.5 ps on the same
# placement.
SLICE_CTS_BUFFERS ?= BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
SLICE_CTS_MAX_SLEW ?= 50
CTS_MACRO_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_BLOCK_LEAF_BUFFERS ?= $(foreach vt,L SL,$(foreach size,x3 x4 x6f x8 x10 x12f x16f,BUF$(size)_ASAP7_75t_$(vt)))
CTS_BLOCK_DELAY_BUFFERS ?= $(foreach vt,L SL,$(foreach size,x2 x3 x4,BUF$(size)_ASAP7_75t_$(vt)))
# End the slices' registers 3 ps before the top's latest register
# The slices' own spread fell to about 75 ps with derates, under the top's own 82 ps, so they stand inside the
# top's span. Aimed 6 ps after it, two slices took a delay buffer whose routed wire came 24 ps slower than estimated.
CTS_BLOCK_MARGIN ?= -3
CTS_BLOCK_TOLERANCE ?= 3
BLOCK_CLOCK_ENV = CTS_BLOCK_LEAF_BUFFERS="$(CTS_BLOCK_LEAF_BUFFERS)" CTS_BLOCK_DELAY_BUFFERS="$(CTS_BLOCK_DELAY_BUFFERS)" \
                  CTS_BLOCK_MARGIN=$(CTS_BLOCK_MARGIN) CTS_BLOCK_TOLERANCE=$(CTS_BLOCK_TOLERANCE)
HOLD_MARGIN ?= 10
# Repair the top's hold to 8 ps over its uncertainty
# At 10 ps the top's hold buffers, 13,102 of them, held the band at 65.3% after routing (run 45), over the placement
# density. Sign-off's hold came 1.7 ps under the flow's in run 42 and flat timing 1.1 ps over the top's, so 8 ps still
# leaves both above zero. The slice keeps 10 ps and the layout of release 3.2.
TOP_HOLD_MARGIN ?= 8
FILL_CELLS ?= FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Settings shared by every layout stage
PNR_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) MACRO_HALO=$(MACRO_HALO) \
          PLACE_DENSITY=$(PLACE_DENSITY) LIB_CORNER=SS
SLICE_ENV = $(PNR_ENV) DESIGN_NAME=kru_slice SDC_FILE=$(CURDIR)/constraints/kru_slice.sdc RESULTS_DIR=$(CURDIR)/$(SLICE_DIR) \
            MAX_ROUTING_LAYER=M6 SCAN_CHAINS=4
TOP_ENV = $(PNR_ENV) DESIGN_NAME=kru_top SDC_FILE=$(CURDIR)/constraints/kru_top.sdc RESULTS_DIR=$(CURDIR)/$(TOP_DIR) \
          GPL_SKIP_SOFT_BLOCKAGES=1 MAX_ROUTING_LAYER=M7 SCAN_CHAINS=16 SCAN_BLOCK_CHAINS=2 SCAN_DIVIDED_GATE='u_clock_divider*' \
          SCAN_EXCLUDE='*first_stage* *second_stage*' \
          BLOCK_LEFS=$(CURDIR)/$(SLICE_DIR)/views/kru_slice.lef BLOCK_LIBS=$(CURDIR)/$(SLICE_DIR)/views/kru_slice_%s.lib

.PHONY: ci check-model check-function setup synth-slice synth-slice-lanes1 synth-top count-cells check-macros check-macros-bad \
        floorplan-slice global-place-slice place-slice spares-slice cts-slice route-slice gds-slice abstract-slice floorplan-top place-top \
        spares-top cts-top route-top gds-top \
        pictures signoff check-layouts \
        check-floorplan check-floorplan-slice-start check-floorplan-slice check-floorplan-top check-floorplan-bad check-placed-slice check-placed-bad \
        early early-slice early-top equiv-slice equiv-top equiv-top-bad ci-flow times clean-flow

# Run-time platform without the withdrawn memories
setup:
	@$(STAGE) setup $(STAMPS) "scripts/setup_platform.sh $(FLOW_HOME)/platforms/asap7" "$(PLATFORM_DIR)/fakeram.cfg" \
	    sh scripts/setup_platform.sh $(PLATFORM_DIR)

# Synthesis
synth-slice: setup
	@$(STAGE) synth-slice $(STAMPS) "tools/synth.tcl constraints/kru_slice.sdc $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB)" \
	    "$(SLICE_DIR)/synth/netlist.v" \
	    env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_TOP=kru_slice SYNTH_OUT=$(SLICE_DIR)/synth \
	    SYNTH_SDC=constraints/kru_slice.sdc SYNTH_RTL="$(RTL_FILES)" $(SYNTH_RUN)

synth-slice-lanes1: setup
	@$(STAGE) synth-slice-lanes1 $(STAMPS) "tools/synth.tcl constraints/kru_slice.sdc $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB)" \
	    "$(LANES1_DIR)/synth/netlist.v" \
	    env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_TOP=kru_slice SYNTH_OUT=$(LANES1_DIR)/synth \
	    SYNTH_SDC=constraints/kru_slice.sdc SYNTH_RTL="$(RTL_FILES)" SYNTH_PARAMETERS=LANES=1 $(SYNTH_RUN)
	@$(PYTHON) scripts/count_cells.py $(LANES1_DIR)/synth/netlist.v --label "kru_slice LANES=1" \
	    $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB))

synth-top: setup
	@$(STAGE) synth-top $(STAMPS) "tools/synth.tcl constraints/kru_top.sdc $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB)" \
	    "$(TOP_DIR)/synth/netlist.v" \
	    env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_TOP=kru_top SYNTH_OUT=$(TOP_DIR)/synth \
	    SYNTH_SDC=constraints/kru_top.sdc SYNTH_RTL="$(RTL_FILES)" SYNTH_BLACKBOX=kru_slice $(SYNTH_RUN)

# Cell counts and threshold mix
count-cells: synth-slice synth-top
	@$(PYTHON) scripts/count_cells.py $(SLICE_DIR)/synth/netlist.v --label kru_slice --max-slvt-pct $(SLVT_MAX_PCT) \
	    $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB))
	@$(PYTHON) scripts/count_cells.py $(TOP_DIR)/synth/netlist.v --label kru_top --max-slvt-pct $(SLVT_MAX_PCT) \
	    $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB))

# Withdrawn macros in every netlist
check-macros: synth-slice synth-top
	@$(PYTHON) scripts/check_macros.py $(wildcard $(SLICE_DIR)/synth/netlist.v $(TOP_DIR)/synth/netlist.v \
	    $(SLICE_DIR)/*.v $(TOP_DIR)/*.v $(LANES1_DIR)/synth/netlist.v)

# The check must fail on a netlist that holds a withdrawn macro
check-macros-bad:
	@if $(PYTHON) scripts/check_macros.py tests/cases/withdrawn_macro.v; then \
	    echo "check-macros-bad: FAIL the check passed a withdrawn macro"; exit 1; \
	else echo "check-macros-bad: PASS the check failed as expected"; fi

# Slice layout
floorplan-slice: synth-slice
	@$(STAGE) floorplan-slice $(STAMPS) "$(SLICE_DIR)/synth/netlist.v constraints/kru_slice.sdc flow/load.tcl \
	    flow/slice_floorplan.tcl flow/slice_grid.tcl flow/scan_swap.tcl flow/pins/kru_slice.tsv" \
	    "$(SLICE_DIR)/2_floorplan.odb $(SLICE_DIR)/2_floorplan.def" \
	    env $(SLICE_ENV) NETLIST=$(CURDIR)/$(SLICE_DIR)/synth/netlist.v PIN_TABLE=$(CURDIR)/flow/pins/kru_slice.tsv \
	    CORE_WIDTH=$(SLICE_CORE_WIDTH) \
	    CORE_HEIGHT=$(SLICE_CORE_HEIGHT) CORE_MARGIN=1.08 MACRO_STACK_GAP=$(MACRO_STACK_GAP) $(PNR_RUN) flow/slice_floorplan.tcl

global-place-slice: floorplan-slice
	@$(STAGE) global-place-slice $(STAMPS) "$(SLICE_DIR)/2_floorplan.odb constraints/kru_slice.sdc flow/load.tcl \
	    flow/global_place.tcl flow/scan_stitch.tcl" "$(SLICE_DIR)/3_1_global_place.odb $(SLICE_DIR)/3_1_global_place.def" \
	    env $(SLICE_ENV) INPUT_DB=$(CURDIR)/$(SLICE_DIR)/2_floorplan.odb $(PNR_RUN) flow/global_place.tcl

place-slice: global-place-slice
	@$(STAGE) place-slice $(STAMPS) "$(SLICE_DIR)/3_1_global_place.odb constraints/kru_slice.sdc flow/load.tcl \
	    flow/detail_place.tcl" "$(SLICE_DIR)/3_2_detail_place.odb $(SLICE_DIR)/3_2_detail_place.def" \
	    env $(SLICE_ENV) INPUT_DB=$(CURDIR)/$(SLICE_DIR)/3_1_global_place.odb $(PNR_RUN) flow/detail_place.tcl
	@mkdir -p $(SLICE_DIR)/place && cp $(SLICE_DIR)/3_2_detail_place.def $(SLICE_DIR)/place/placed.def
	@grep -E "^(wns|tns|worst slack|Design area)" $(STAMPS)/place-slice.log

# Clock tree, repair at both corners, routing and fill
# Layout stages from the tree on time the layout mode, which leaves the test controls free for hold repair, at the
# slow corner for setup and the fast one for hold.
REPAIR_ENV = LIB_CORNERS="SS FF" SIGNOFF_MODE=layout HOLD_MARGIN=$(HOLD_MARGIN) $(PNR_HOOKS)
CTS_ENV = $(REPAIR_ENV) CTS_BUFFERS="$(CTS_BUFFERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_MACRO_BUFFER=$(CTS_MACRO_BUFFER) \
          CTS_MAX_SKEW=$(CTS_MAX_SKEW)

# Spare cell groups for later metal-only changes, fixed before the clock tree
# The slice tiles its core with groups, and the top lines its logic band with them.
SPARE_OUTPUTS = $(addprefix 3_3_spares.,odb def v tsv)

spares-slice: place-slice
	@$(STAGE) spares-slice $(STAMPS) "$(SLICE_DIR)/3_2_detail_place.odb constraints/kru_slice.sdc flow/load.tcl \
	    flow/spare_cells.tcl" "$(addprefix $(SLICE_DIR)/,$(SPARE_OUTPUTS))" \
	    env $(SLICE_ENV) INPUT_DB=$(CURDIR)/$(SLICE_DIR)/3_2_detail_place.odb SPARE_GRID=tiles $(PNR_RUN) flow/spare_cells.tcl
	@grep -E "^figure:" $(STAMPS)/spares-slice.log

cts-slice: spares-slice
	@$(STAGE) cts-slice $(STAMPS) "$(SLICE_DIR)/3_3_spares.odb $(SLICE_DIR)/3_3_spares.tsv constraints/kru_slice.sdc flow/load.tcl \
	    flow/clock_tree.tcl flow/report.tcl flow/spare_audit.tcl $(PNR_HOOK_FILES)" "$(SLICE_DIR)/4_cts.odb $(SLICE_DIR)/4_cts.def" \
	    env $(SLICE_ENV) $(CTS_ENV) $(SLICE_CTS_HOOKS) CTS_BUFFERS="$(SLICE_CTS_BUFFERS)" \
	    INPUT_DB=$(CURDIR)/$(SLICE_DIR)/3_3_spares.odb CTS_MACROS_ON_LEAVES=fakeram7_128x64 \
	    $(PNR_RUN) flow/clock_tree.tcl
	@grep -E "^figure:" $(STAMPS)/cts-slice.log

route-slice: cts-slice
	@$(STAGE) route-slice $(STAMPS) "$(SLICE_DIR)/4_cts.odb $(SLICE_DIR)/3_3_spares.tsv constraints/kru_slice.sdc flow/load.tcl \
	    flow/route.tcl flow/report.tcl flow/spare_audit.tcl $(PNR_HOOK_FILES)" "$(SLICE_DIR)/final/final.odb $(SLICE_DIR)/final/final.def $(SLICE_DIR)/final/final.v $(SLICE_DIR)/final/final.spef" \
	    env $(SLICE_ENV) $(REPAIR_ENV) INPUT_DB=$(CURDIR)/$(SLICE_DIR)/4_cts.odb CLOCK_TREE_BUILT=1 FILL_CELLS="$(FILL_CELLS)" \
	    $(PNR_RUN) flow/route.tcl
	@grep -E "^figure:" $(STAMPS)/route-slice.log

# GDS from the routed DEF with the cells' layouts
# The macro's kit has no layout for it, so its cell stays empty and sign-off treats it as a black box.
MERGE_GDS = $(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
            --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
            --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
            --allow-empty 'fakeram7_128x64'

gds-slice: route-slice
	@$(STAGE) gds-slice $(STAMPS) "$(SLICE_DIR)/final/final.def flow/merge_gds.py" "$(SLICE_DIR)/final/final.gds" \
	    $(MERGE_GDS) --pins-to-metal --def $(SLICE_DIR)/final/final.def --out $(SLICE_DIR)/final/final.gds
	@tail -n 1 $(STAMPS)/gds-slice.log

# Slice views for the top, from the routed slice, one corner a session
# Each corner's view is written in a session of its own, because a session with several corners gives every view
# the slow corner's clock to output. The writer's view then takes the derates as margins (scripts/views.mk).
VIEW_CORNERS := slow:SS fast:FF typical:TT
abstract-slice: route-slice
	@mkdir -p $(SLICE_DIR)/views
	@for pair in $(VIEW_CORNERS); do \
	    view=kru_slice_$${pair%%:*}.lib; \
	    $(STAGE) abstract-slice-$${pair%%:*} $(STAMPS) "$(SLICE_DIR)/final/final.odb $(SLICE_DIR)/final/final.spef \
	        constraints/kru_slice.sdc flow/load.tcl flow/abstract.tcl" "$(VIEWS_WRITER_DIR)/kru_slice/$$view $(SLICE_DIR)/views/kru_slice.lef" \
	        env $(SLICE_ENV) INPUT_DB=$(CURDIR)/$(SLICE_DIR)/final/final.odb SPEF_FILE=$(CURDIR)/$(SLICE_DIR)/final/final.spef \
	        KRU_NO_DRIVER=1 CLOCK_TREE_BUILT=1 LIB_CORNER=$${pair#*:} VIEW_NAME=$${pair%%:*} VIEWS_DIR=$(CURDIR)/$(SLICE_DIR)/views \
	        WRITER_DIR=$(CURDIR)/$(VIEWS_WRITER_DIR)/kru_slice $(PNR_RUN) flow/abstract.tcl || exit 1; \
	    $(STAGE) derate-slice-$${pair%%:*} $(STAMPS) "$(VIEWS_WRITER_DIR)/kru_slice/$$view flow/derate_view.py" \
	        "$(SLICE_DIR)/views/$$view" $(DERATE_VIEW) $(SLICE_VIEW_MARGINS) $(VIEWS_WRITER_DIR)/kru_slice/$$view \
	        $(SLICE_DIR)/views/$$view || exit 1; \
	done

# Top layout
floorplan-top: synth-top abstract-slice
	@$(STAGE) floorplan-top $(STAMPS) "$(TOP_DIR)/synth/netlist.v $(SLICE_DIR)/views/kru_slice.lef $(SLICE_DIR)/views/kru_slice_slow.lib \
	    constraints/kru_top.sdc flow/load.tcl flow/top_floorplan.tcl flow/top_grid.tcl flow/scan_swap.tcl flow/pins/kru_top.tsv" \
	    "$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.def" \
	    env $(TOP_ENV) NETLIST=$(CURDIR)/$(TOP_DIR)/synth/netlist.v PIN_TABLE=$(CURDIR)/flow/pins/kru_top.tsv \
	    CHANNEL_WIDTH=$(TOP_CHANNEL) \
	    BAND_HEIGHT=$(TOP_BAND_HEIGHT) CORE_MARGIN=2.16 $(PNR_RUN) flow/top_floorplan.tcl

place-top: floorplan-top
	@$(STAGE) global-place-top $(STAMPS) "$(TOP_DIR)/2_floorplan.odb $(SLICE_DIR)/views constraints/kru_top.sdc flow/load.tcl \
	    flow/global_place.tcl flow/scan_stitch.tcl" "$(TOP_DIR)/3_1_global_place.odb" \
	    env $(TOP_ENV) INPUT_DB=$(CURDIR)/$(TOP_DIR)/2_floorplan.odb $(PNR_RUN) flow/global_place.tcl
	@$(STAGE) place-top $(STAMPS) "$(TOP_DIR)/3_1_global_place.odb $(SLICE_DIR)/views constraints/kru_top.sdc flow/load.tcl \
	    flow/detail_place.tcl" \
	    "$(TOP_DIR)/3_2_detail_place.odb $(TOP_DIR)/3_2_detail_place.def" \
	    env $(TOP_ENV) INPUT_DB=$(CURDIR)/$(TOP_DIR)/3_1_global_place.odb $(PNR_RUN) flow/detail_place.tcl
	@mkdir -p $(TOP_DIR)/place && cp $(TOP_DIR)/3_2_detail_place.def $(TOP_DIR)/place/placed.def
	@grep -E "^(wns|tns|worst slack|Design area)" $(STAMPS)/place-top.log

# A second session adds the channel spares to the top's groups, so that the slice's spare stage stays as it was.
spares-top: place-top
	@$(STAGE) spares-top $(STAMPS) "$(TOP_DIR)/3_2_detail_place.odb $(SLICE_DIR)/views constraints/kru_top.sdc flow/load.tcl \
	    flow/spare_cells.tcl flow/channel_spares.tcl" "$(addprefix $(TOP_DIR)/,$(SPARE_OUTPUTS))" \
	    env $(TOP_ENV) SPARE_GRID=band REVISION_BITS=4 sh -c \
	    'env INPUT_DB=$(CURDIR)/$(TOP_DIR)/3_2_detail_place.odb $(PNR_RUN) flow/spare_cells.tcl && \
	     env INPUT_DB=$(CURDIR)/$(TOP_DIR)/3_3_spares.odb $(PNR_RUN) flow/channel_spares.tcl'
	@grep -E "^figure:" $(STAMPS)/spares-top.log

cts-top: spares-top
	@$(STAGE) cts-top $(STAMPS) "$(TOP_DIR)/3_3_spares.odb $(TOP_DIR)/3_3_spares.tsv $(SLICE_DIR)/views constraints/kru_top.sdc \
	    flow/load.tcl flow/clock_tree.tcl flow/block_clocks.tcl flow/report.tcl flow/spare_audit.tcl $(PNR_HOOK_FILES)" \
	    "$(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.def" \
	    env $(TOP_ENV) $(CTS_ENV) HOLD_MARGIN=$(TOP_HOLD_MARGIN) INPUT_DB=$(CURDIR)/$(TOP_DIR)/3_3_spares.odb $(BLOCK_CLOCK_ENV) $(PNR_RUN) flow/clock_tree.tcl
	@grep -E "^figure:" $(STAMPS)/cts-top.log

# After routing, OpenROAD's extractor gives the parasitics of the top and of the slice, and the slices' clock pins
# are trimmed on them: one session lists each pin's own buffers, a flat session of the top with its slices chooses
# their thresholds, and a last one gives them those and saves the design.
TRIM_ENV = SLICE_NETLIST=$(CURDIR)/$(SLICE_DIR)/final/final.v SLICE_SPEF=$(CURDIR)/$(TOP_DIR)/final/kru_slice.spef
route-top: cts-top
	@$(STAGE) route-top $(STAMPS) "$(TOP_DIR)/4_cts.odb $(TOP_DIR)/3_3_spares.tsv $(SLICE_DIR)/views constraints/kru_top.sdc \
	    $(SLICE_DIR)/final/final.def $(SLICE_DIR)/final/final.v flow/load.tcl flow/route.tcl flow/extract.tcl \
	    flow/block_clocks.tcl flow/trim_block_clocks.tcl flow/trim_flat.tcl flow/report.tcl flow/spare_audit.tcl \
	    $(PNR_HOOK_FILES)" \
	    "$(TOP_DIR)/final/final.odb $(TOP_DIR)/final/final.def $(TOP_DIR)/final/final.v $(TOP_DIR)/final/final.spef" \
	    env $(TOP_ENV) $(REPAIR_ENV) HOLD_MARGIN=$(TOP_HOLD_MARGIN) CLOCK_TREE_BUILT=1 FILL_CELLS="$(FILL_CELLS)" $(BLOCK_CLOCK_ENV) $(TRIM_ENV) sh -c \
	    'env INPUT_DB=$(CURDIR)/$(TOP_DIR)/4_cts.odb $(PNR_RUN) flow/route.tcl && \
	     env EXTRACT_DEF=$(CURDIR)/$(TOP_DIR)/final/final.def EXTRACT_SPEF=$(CURDIR)/$(TOP_DIR)/final/final.spef \
	         $(OPENROAD) -exit -no_init flow/extract.tcl && \
	     env BLOCK_LEFS= EXTRACT_DEF=$(CURDIR)/$(SLICE_DIR)/final/final.def EXTRACT_SPEF=$(CURDIR)/$(TOP_DIR)/final/kru_slice.spef \
	         $(OPENROAD) -exit -no_init flow/extract.tcl && \
	     env INPUT_DB=$(CURDIR)/$(TOP_DIR)/final/final.odb TRIM_STEP=list $(PNR_RUN) flow/trim_block_clocks.tcl && \
	     $(PNR_RUN) flow/trim_flat.tcl && \
	     env INPUT_DB=$(CURDIR)/$(TOP_DIR)/final/final.odb TRIM_STEP=apply $(PNR_RUN) flow/trim_block_clocks.tcl'
	@grep -E "^figure:" $(STAMPS)/route-top.log

gds-top: route-top gds-slice
	@$(STAGE) gds-top $(STAMPS) "$(TOP_DIR)/final/final.def $(SLICE_DIR)/final/final.gds $(SLICE_DIR)/views/kru_slice.lef \
	    flow/merge_gds.py" "$(TOP_DIR)/final/final.gds" \
	    $(MERGE_GDS) --lef $(SLICE_DIR)/views/kru_slice.lef --gds $(SLICE_DIR)/final/final.gds \
	    --def $(TOP_DIR)/final/final.def --out $(TOP_DIR)/final/final.gds
	@tail -n 1 $(STAMPS)/gds-top.log

# Layout pictures of both levels from their GDS, and a copy of each with the spare groups and revision pairs in red
PICTURE = $(PYTHON_EXE) flow/pictures.py --hide 19 --width 800
pictures: gds-slice gds-top
	@mkdir -p doc/images
	@$(PICTURE) --layout $(SLICE_DIR)/final/final.gds --out doc/images/kru_slice.png
	@$(PICTURE) --layout $(TOP_DIR)/final/final.gds --out doc/images/kru_top.png
	@$(PICTURE) --layout $(SLICE_DIR)/final/final.gds --mark-def $(SLICE_DIR)/final/final.def --mark-prefix spare_ \
	    --out doc/images/kru_slice_spares.png
	@$(PICTURE) --layout $(TOP_DIR)/final/final.gds --mark-def $(TOP_DIR)/final/final.def --mark-prefix spare_ \
	    --mark-prefix u_axil_regs.u_metal_revision_ --out doc/images/kru_top_spares.png

# Floorplan and scan targets on the layouts
# Each run keeps its full log and prints the check's own lines. Each level's outline is its core's width and height
# and the margin of its floorplan stage. The top's follows from the slice, the channels and the band, and stays
# that of the 800 MHz grade.
SLICE_OUTLINE = $(SLICE_CORE_WIDTH) $(SLICE_CORE_HEIGHT) 1.08
TOP_OUTLINE = 527.040 259.200 2.16
CHECK_FLOORPLAN = env PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LIMITS=$(CURDIR)/signoff/$(SLICE_SIGNOFF_NAME).limits.toml \
                  TOP_LIMITS=$(CURDIR)/signoff/$(TOP_SIGNOFF_NAME).limits.toml SLICE_OUTLINE="$(SLICE_OUTLINE)" \
                  TOP_OUTLINE="$(TOP_OUTLINE)" MACRO_HALO=$(MACRO_HALO) PLACE_DENSITY=$(PLACE_DENSITY) \
                  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
define check_floorplan
	@mkdir -p $(STAMPS)
	@env CHECK_STAGE=$(2) CHECK_DEF=$(3) MAX_ROUTING_LAYER=$(4) $(5) $(CHECK_FLOORPLAN) > $(STAMPS)/$(1).log 2>&1; \
	    status=$$?; grep "check-floorplan" $(STAMPS)/$(1).log || tail -n 20 $(STAMPS)/$(1).log; exit $$status
endef

check-floorplan-slice-start: floorplan-slice
	$(call check_floorplan,check-floorplan-slice-start,floorplan,$(SLICE_DIR)/2_floorplan.def,M6)

check-floorplan-slice: check-floorplan-slice-start place-slice
	$(call check_floorplan,check-floorplan-slice,detail,$(SLICE_DIR)/3_2_detail_place.def,M6)

check-floorplan-top: place-top
	$(call check_floorplan,check-floorplan-top,detail,$(TOP_DIR)/3_2_detail_place.def,M7,BLOCK_LEFS=$(CURDIR)/$(SLICE_DIR)/views/kru_slice.lef \
	    SLICE_DEF=$(SLICE_DIR)/final/final.def SCAN_EXCLUDE='*first_stage* *second_stage*')

check-floorplan: check-floorplan-slice check-floorplan-top

# The check must fail on floorplans with faults
# The second slice case is one site wider than the outline and too full for it. The third lies on the outline,
# and one of two cell sizes starts it at 58.0%, under the placement density but over the window, or at 48.0%,
# under it. The top case counts its slices' memories in the first slice case, which holds one, and its rows cover
# only the band's first row, so its core is not the outline's either. Its ld_data[128] stands in the channel just
# west of column 2.
check-floorplan-bad: setup
	@mkdir -p $(STAMPS)
	@if env CHECK_STAGE=detail CHECK_DEF=tests/cases/bad_slice_floorplan.def MAX_ROUTING_LAYER=M6 $(CHECK_FLOORPLAN) \
	        > $(STAMPS)/check-floorplan-bad.log 2>&1; then \
	    grep check-floorplan $(STAMPS)/check-floorplan-bad.log; \
	    echo "check-floorplan-bad: FAIL the check passed a faulty floorplan"; exit 1; \
	else grep check-floorplan $(STAMPS)/check-floorplan-bad.log; fi
	@grep -q "FAIL 1 fakeram7_128x64 macros, 8 wanted" $(STAMPS)/check-floorplan-bad.log || \
	    { echo "check-floorplan-bad: FAIL the check missed the slice's missing macros"; exit 1; }
	@echo "check-floorplan-bad: PASS the check failed as expected and found the missing macros"
	@log=$(STAMPS)/check-floorplan-bad-outline.log; \
	if env CHECK_STAGE=floorplan CHECK_DEF=tests/cases/bad_slice_outline.def MAX_ROUTING_LAYER=M6 \
	        BLOCK_LEFS=$(CURDIR)/tests/cases/bad_slice_logic.lef $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    grep check-floorplan $$log; echo "check-floorplan-bad: FAIL the check passed a slice off its outline"; exit 1; \
	fi; \
	grep check-floorplan $$log; \
	grep -q "FAIL die is 123.984 x 111.780 um at (0.000, 0.000), not the outline's 123.930 x 111.780 um" $$log && \
	grep -q "FAIL core is 121.824 x 109.620 um at (1.080, 1.080), not the outline's 121.770 x 109.620 um" $$log || \
	    { echo "check-floorplan-bad: FAIL the check missed the slice's die and core off the outline"; exit 1; }; \
	grep -q "FAIL starting utilization 0.702 is outside 0.50 to 0.54$$" $$log || \
	    { echo "check-floorplan-bad: FAIL the check missed the starting utilization over its window"; exit 1; }; \
	if grep "check-floorplan: FAIL" $$log | grep -v "FAIL \(die\|core\) is \|FAIL starting utilization\|FAIL 3 findings"; then \
	    echo "check-floorplan-bad: FAIL the check failed the wide slice for another reason"; exit 1; fi; \
	echo "check-floorplan-bad: PASS the check found the slice's die and core off the outline and its starting utilization"
	@for side in high:0.580 low:0.480; do \
	    case=$${side%:*}; utilization=$${side#*:}; log=$(STAMPS)/check-floorplan-bad-start-$$case.log; \
	    if env CHECK_STAGE=floorplan CHECK_DEF=tests/cases/bad_slice_start.def MAX_ROUTING_LAYER=M6 \
	            BLOCK_LEFS=$(CURDIR)/tests/cases/bad_slice_start_$$case.lef $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	        grep check-floorplan $$log; \
	        echo "check-floorplan-bad: FAIL the check passed a starting utilization of $$utilization"; exit 1; \
	    fi; \
	    grep check-floorplan $$log; \
	    grep -q "FAIL starting utilization $$utilization is outside 0.50 to 0.54$$" $$log || \
	        { echo "check-floorplan-bad: FAIL the check missed the starting utilization of $$utilization"; exit 1; }; \
	    if grep "check-floorplan: FAIL" $$log | grep -v "FAIL starting utilization\|FAIL 1 findings"; then \
	        echo "check-floorplan-bad: FAIL the check failed the slice at $$utilization for another reason"; exit 1; fi; \
	done; \
	echo "check-floorplan-bad: PASS the check found the slices on the outline starting at 58.0% and 48.0%, outside 50% to 54%"
	@log=$(STAMPS)/check-floorplan-bad-top.log; \
	if env CHECK_STAGE=detail CHECK_DEF=tests/cases/bad_top_floorplan.def MAX_ROUTING_LAYER=M7 \
	        BLOCK_LEFS=$(CURDIR)/tests/cases/bad_top_slice.lef SLICE_DEF=tests/cases/bad_slice_floorplan.def \
	        $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    grep check-floorplan $$log; echo "check-floorplan-bad: FAIL the check passed a faulty top floorplan"; exit 1; \
	fi; \
	grep check-floorplan $$log; \
	grep -q "FAIL core is 529.200 x 0.270 um at (2.160, 2.160), not the outline's 527.040 x 259.200 um" $$log || \
	    { echo "check-floorplan-bad: FAIL the check missed the top's core off the outline"; exit 1; }; \
	for pin in ld_valid st_ready; do \
	    grep -q "FAIL pin $$pin at x .* is outside the middle channel" $$log || \
	        { echo "check-floorplan-bad: FAIL the check missed $$pin outside the middle channel"; exit 1; }; \
	done; \
	if grep "FAIL pin \(ld_ready\|st_valid\) " $$log; then \
	    echo "check-floorplan-bad: FAIL the check faulted a handshake pin in the middle channel"; exit 1; fi; \
	grep -q "FAIL u_axil_regs.flag_held (DFFHQNx1_ASAP7_75t_L) lies above the band" $$log || \
	    { echo "check-floorplan-bad: FAIL the check missed the flip-flop in the row gap"; exit 1; }; \
	if grep -q "FAIL channel_repeater" $$log; then \
	    echo "check-floorplan-bad: FAIL the check faulted a buffer in the row gap"; exit 1; fi; \
	grep -q "FAIL 7 kru_slice blocks, 8 wanted" $$log && grep -q "FAIL no kru_slice block u_slice7$$" $$log || \
	    { echo "check-floorplan-bad: FAIL the check missed the missing slice"; exit 1; }; \
	grep -q "FAIL 7 fakeram7_128x64 macros in all, 64 wanted$$" $$log || \
	    { echo "check-floorplan-bad: FAIL the check missed the memory total of seven slices of one memory"; exit 1; }; \
	for pin in "ld_data\[64\] at x .* is outside column 1," "ld_data\[128\] at x .* is outside column 2," \
	        "st_data\[511\] at x .* is outside column 3,"; do \
	    grep -q "FAIL pin $$pin" $$log || { echo "check-floorplan-bad: FAIL the check missed a stream bit outside its column"; exit 1; }; \
	done; \
	if grep "FAIL pin \(ld_data\[0\]\|st_data\[300\]\) " $$log; then \
	    echo "check-floorplan-bad: FAIL the check faulted a stream bit under its own column"; exit 1; fi; \
	grep -q "FAIL 1019 of 1024 stream bit pins are missing or not placed" $$log || \
	    { echo "check-floorplan-bad: FAIL the check missed the missing stream bits"; exit 1; }; \
	grep -q "FAIL band utilization 0\.731 is over 0\.65" $$log || \
	    { echo "check-floorplan-bad: FAIL the check missed the over-full band"; exit 1; }; \
	echo "check-floorplan-bad: PASS the check found the top's core off the outline, the handshakes, the flip-flop in the \
	row gap, the missing slice, the memory total, the stream bits missing, under the wrong columns or in a channel, and \
	the full band"

# Constraints, macros and supplies after global placement, in both modes
# A constraint that names nothing shows as a warning of the timer while the SDC is read.
check-placed-slice: global-place-slice
	@for mode in func shift; do \
	    log=$(STAMPS)/check-placed-slice-$$mode.log; \
	    echo "check-placed: mode $$mode"; \
	    env $(SLICE_ENV) INPUT_DB=$(CURDIR)/$(SLICE_DIR)/3_1_global_place.odb CHECK_STAGE=global SIGNOFF_MODE=$$mode \
	        $(PNR_RUN) scripts/check_placed.tcl > $$log 2>&1; status=$$?; \
	    grep "check-placed" $$log; \
	    if grep -E "WARNING STA-.*(not found|does nothing|matches nothing|no match)" $$log; then \
	        echo "check-placed: FAIL a constraint names nothing or does nothing"; exit 1; fi; \
	    [ $$status -eq 0 ] || exit $$status; \
	done

# The check must fail on constraints that leave outputs open and name a port that does not exist
check-placed-bad: global-place-slice
	@if env $(SLICE_ENV) SDC_FILE=$(CURDIR)/tests/cases/bad_slice.sdc INPUT_DB=$(CURDIR)/$(SLICE_DIR)/3_1_global_place.odb \
	        CHECK_STAGE=global $(PNR_RUN) scripts/check_placed.tcl > $(STAMPS)/check-placed-bad.log 2>&1 && \
	        ! grep -qE "WARNING STA-.*(not found|does nothing|matches nothing|no match)" $(STAMPS)/check-placed-bad.log; then \
	    echo "check-placed-bad: FAIL the check passed faulty constraints"; exit 1; \
	else grep -E "check-placed|WARNING STA-" $(STAMPS)/check-placed-bad.log | head -n 8; \
	    echo "check-placed-bad: PASS the check failed as expected"; fi

# Early sign-off of constraints and taps
early-slice: global-place-slice
	signoff run signoff/$(SLICE_SIGNOFF_NAME).toml --early $(SLICE_DIR)/3_1_global_place.def

early-top: synth-top
	signoff run signoff/$(TOP_SIGNOFF_NAME).toml --early $(TOP_DIR)/synth/netlist.v

early: early-slice early-top

# Equivalence of the slice's placed netlist with the RTL
equiv-slice: global-place-slice
	@mkdir -p $(SLICE_DIR)/equiv
	@$(STAGE) equiv-ref-slice $(STAMPS) "$(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB)" "$(SLICE_DIR)/equiv/reference.v" \
	    $(EQUIV_REF_RUN) --top kru_slice $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB)) --remove-port scan_out \
	    -o $(SLICE_DIR)/equiv/reference.v $(RTL_FILES)
	@$(STAGE) equiv-netlist-slice $(STAMPS) "$(SLICE_DIR)/3_1_global_place.v scripts/prepare_netlist.py" \
	    "$(SLICE_DIR)/equiv/netlist.v" \
	    $(PYTHON) scripts/prepare_netlist.py $(SLICE_DIR)/3_1_global_place.v $(SLICE_DIR)/equiv/netlist.v --remove-port scan_out
	@$(STAGE) equiv-slice $(STAMPS) "$(SLICE_DIR)/equiv/reference.v $(SLICE_DIR)/equiv/netlist.v tools/equiv.sh" \
	    "$(SLICE_DIR)/equiv/job/report.json" \
	    $(EQUIV_RUN) $(SLICE_DIR)/equiv/job kru_slice $(SLICE_DIR)/equiv/netlist.v $(SLICE_DIR)/equiv/reference.v \
	    $(SLICE_DIR)/synth/stages $(THREADS) $(SLOW_LIBS) $(MACRO_LIB)
	@tail -n 5 $(STAMPS)/equiv-slice.log

# Equivalence of the top's synthesized netlist with the RTL, slices as black boxes
# The revision bits of ID come from kept tie cells, so this proves that the netlist reads the tie that the RTL names.
equiv-top: synth-top
	@mkdir -p $(TOP_DIR)/equiv
	@$(STAGE) equiv-ref-top $(STAMPS) "$(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB)" "$(TOP_DIR)/equiv/reference.v" \
	    $(EQUIV_REF_RUN) --top kru_top --blackbox kru_slice $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB)) \
	    -o $(TOP_DIR)/equiv/reference.v $(RTL_FILES)
	@$(STAGE) equiv-top $(STAMPS) "$(TOP_DIR)/equiv/reference.v $(TOP_DIR)/synth/netlist.v tools/equiv.sh" \
	    "$(TOP_DIR)/equiv/job/report.json" \
	    $(EQUIV_TOP_RUN) $(TOP_DIR)/equiv/job kru_top $(TOP_DIR)/synth/netlist.v $(TOP_DIR)/equiv/reference.v \
	    $(TOP_DIR)/synth/stages $(THREADS) $(SLOW_LIBS) $(MACRO_LIB)
	@tail -n 5 $(STAMPS)/equiv-top.log

# The proof must fail on a copy of the netlist whose revision bit 0 reads the other tie of its pair
equiv-top-bad: equiv-top
	@mkdir -p $(TOP_DIR)/equiv_bad
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    wrong, count = re.subn(r"\.(\w+)\(\\u_axil_regs\.u_metal_revision_0\.low \)", r".\1(\\u_axil_regs.u_metal_revision_0.high )", text); \
	    wrong = wrong.replace(".L(\\u_axil_regs.u_metal_revision_0.high )", ".L(\\u_axil_regs.u_metal_revision_0.low )"); \
	    open(sys.argv[2], "w").write(wrong); print(f"equiv-top-bad: moved {count - 1} readers of revision bit 0 to its tie-high")' \
	    $(TOP_DIR)/synth/netlist.v $(TOP_DIR)/equiv_bad/netlist.v
	@if $(EQUIV_TOP_RUN) $(TOP_DIR)/equiv_bad/job kru_top $(TOP_DIR)/equiv_bad/netlist.v $(TOP_DIR)/equiv/reference.v \
	        $(TOP_DIR)/synth/stages $(THREADS) $(SLOW_LIBS) $(MACRO_LIB) > $(TOP_DIR)/equiv_bad/run.log 2>&1; then \
	    tail -n 2 $(TOP_DIR)/equiv_bad/run.log; echo "equiv-top-bad: FAIL the proof passed a netlist with a wrong revision bit"; exit 1; fi
	@tail -n 1 $(TOP_DIR)/equiv_bad/run.log
	@echo "equiv-top-bad: PASS the proof failed as expected"

# Continuous integration: the slice through global placement and its checks
ci-flow: check-macros-bad check-floorplan-bad check-floorplan-slice-start check-placed-bad check-placed-slice check-macros
	$(call check_floorplan,check-floorplan-slice-global,global,$(SLICE_DIR)/3_1_global_place.def,M6)
	@$(PYTHON) scripts/count_cells.py $(SLICE_DIR)/synth/netlist.v --label kru_slice --max-slvt-pct $(SLVT_MAX_PCT) \
	    $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB))
	@echo "ci-flow: PASS"

# Reference model and its generated cases
check-model:
	@echo "check-model: model self-test"
	@$(PYTHON) model/test_model.py
	@echo "check-model: committed cases against a fresh generation"
	@$(PYTHON) model/gen_cases.py --check

# Testbench, mutant and design checks of both levels by the sign-off command
# The two levels run side by side, each on its own share of the cores, and each keeps its own log.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_THREADS ?= 7
check-function:
	@mkdir -p $(BUILD_DIR)/logs
	@echo "check-function: $(SLICE_SIGNOFF_NAME) and $(TOP_SIGNOFF_NAME), checks $(FUNCTION_CHECKS)"
	@signoff run signoff/$(SLICE_SIGNOFF_NAME).toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_THREADS) \
	    --out $(BUILD_DIR)/signoff/function_$(SLICE_SIGNOFF_NAME) > $(BUILD_DIR)/logs/function_slice.log 2>&1 & slice=$$!; \
	signoff run signoff/$(TOP_SIGNOFF_NAME).toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_THREADS) \
	    --out $(BUILD_DIR)/signoff/function_$(TOP_SIGNOFF_NAME) > $(BUILD_DIR)/logs/function_top.log 2>&1; top=$$?; \
	wait $$slice; slice=$$?; \
	cat $(BUILD_DIR)/logs/function_slice.log $(BUILD_DIR)/logs/function_top.log; \
	if [ $$slice -ne 0 ] || [ $$top -ne 0 ]; then echo "check-function: FAIL"; exit 1; fi; \
	echo "check-function: PASS"

# Sign-off of both levels from a clean build, slice first, then every project check on the final layouts
# Each run keeps the default output folder, build/signoff/NAME, and its log, exit status and run time in the stamps
# folder, from which the checks' summary takes the level's line. A failing level does not stop the others, and the
# summary fails at the end. The sub-make stands on a line of its own, because make runs such a line even under -n,
# and the sign-off runs must not start then.
# SIGNOFF_RECORD=--record writes the run's figures into runs/signoff.csv, to be committed after a change that moves
# them.
SIGNOFF_RECORD ?=
signoff: gds-slice abstract-slice gds-top synth-top
	@mkdir -p $(STAMPS); \
	for level in $(SLICE_SIGNOFF_NAME) $(TOP_SIGNOFF_NAME); do \
	    log=$(STAMPS)/signoff_$$level.log; rm -f $$log $$log.exit $$log.time; start=$$(date +%s); \
	    { signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_RECORD); echo $$? > $$log.exit; } 2>&1 | tee $$log; \
	    echo $$(( $$(date +%s) - start )) > $$log.time; \
	done
	@$(MAKE) --no-print-directory signoff-checks SIGNOFF_LEVELS="$(SLICE_SIGNOFF_NAME) $(TOP_SIGNOFF_NAME)"

# Every project check on the final layouts, after the flow
check-layouts: gds-slice gds-top synth-top
	@$(MAKE) --no-print-directory signoff-checks

# Continuous integration
ci: check-model check-function check-id-file-bad check-cases check-cases-bad check-reset-gates check-reset-gates-bad ci-flow \
    equiv-slice equiv-top equiv-top-bad early
	@echo "ci: PASS"

# Run time of each stage
times:
	@cat $(STAMPS)/*.time 2>/dev/null || echo "times: no stage has run"

clean-flow:
	rm -rf $(BUILD_DIR)/kru_slice $(BUILD_DIR)/kru_slice_lanes1 $(BUILD_DIR)/kru_top $(STAMPS)

# Bump feed points of the top's static drop analysis, from the routed mesh
bump-sources: gds-top
	@$(PYTHON) scripts/bump_sources.py $(TOP_DIR)/final/final.def signoff/kru_top_power.toml

# Scan shift and four-state reset checks
include tools/sim.mk
include scripts/checks.mk

# Reset port gates
include scripts/reset_gates.mk

# Flat timing, insertion delay and hand-off views
include scripts/flat.mk
include scripts/grade.mk
include scripts/views.mk

# Every project check on the final layouts
include scripts/signoff.mk
include scripts/spares.mk
include scripts/eco.mk
include scripts/bench.mk
include scripts/cases.mk
include scripts/release.mk
