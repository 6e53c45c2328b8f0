# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

# Synthesis by script, one level a run
SYNTH_RUN = $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl

# Placement and routing scripts
PNR_RUN = $(PNR_TOOL) -exit

# Equivalence reference from the RTL, scan outputs removed
EQUIV_REF_RUN = $(SYNTH_TOOL) ref --threads $(THREADS)

# Equivalence check in the real build folder
EQUIV_RUN = sh $(CURDIR)/tools/equiv.sh

# Versions for the tool notes
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(EQUIV_TOOL) --version
	@$(SIM_TOOL) --version
.PHONY: tool-versions
