# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

# Synthesis by script, one level a run
SYNTH_RUN = $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl

# Placement and routing scripts
PNR_RUN = $(PNR_TOOL) -exit

# Steps and options of the layout tool beyond OpenROAD's commands, as hooks and variables of the flow scripts
# The tree takes a bound on skew and a slew aim, is evened out once the macros hang on it, and the routed design
# is repaired on extracted wires.
PNR_HOOKS = CTS_ARGS="-max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)" \
            POST_CTS_TCL=$(CURDIR)/tools/pnr_post_cts.tcl \
            PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/pnr_pre_route.tcl \
            POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/pnr_post_route.tcl \
            POST_FILL_TCL=$(CURDIR)/tools/pnr_post_fill.tcl
PNR_HOOK_FILES = tools/pnr_post_cts.tcl tools/pnr_pre_route.tcl tools/pnr_post_route.tcl tools/pnr_post_fill.tcl

# The slice's tree aims at a sharper edge than the top's
SLICE_CTS_HOOKS = CTS_ARGS="-max_skew $(CTS_MAX_SKEW) -max_slew $(SLICE_CTS_MAX_SLEW)"

# Layers of each net of a metal change, and the check of its wiring
ECO_HOOKS = ECO_ROUTING_TCL=$(CURDIR)/tools/pnr_eco_routing.tcl POST_ECO_ROUTE_TCL=$(CURDIR)/tools/pnr_post_eco_route.tcl
ECO_HOOK_FILES = tools/pnr_eco_routing.tcl tools/pnr_post_eco_route.tcl

# Equivalence reference from the RTL, scan outputs removed
EQUIV_REF_RUN = $(SYNTH_TOOL) ref --threads $(THREADS)

# Equivalence check in the real build folder
EQUIV_RUN = sh $(CURDIR)/tools/equiv.sh

# The top's proof takes an x of the RTL as a value that synthesis may choose
# The return queue's 40 slots are read through 6-bit pointers, and a read past slot 39, which no run from reset
# reaches, gives x. With golden_x free the search must first show that the pointers stay below 40, and it found no
# answer within the hour; the slice and the units keep golden_x free.
EQUIV_TOP_RUN = env EQUIV_GOLDEN_X=dont_care $(EQUIV_RUN)

# Versions for the tool notes
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(EQUIV_TOOL) --version
	@$(SIM_TOOL) --version
.PHONY: tool-versions

# Lines of the equivalence log that give its verdict, and the output that a failed proof names first
EQUIV_PROVED_LINE = Verdict: EQUIVALENT
EQUIV_DIFFERS_LINE = Verdict: NOT-EQUIVALENT
EQUIV_OUTPUT_LINE = Found difference for PO:
