# Spare cells and metal revision

# The check reads the routed DEFs and never rebuilds them. The DEF variables can point at another build folder,
# whose files are only read, since the logs stay in this build's stamps folder.
SPARES_SLICE_DEF ?= $(SLICE_DIR)/final/final.def
SPARES_TOP_DEF ?= $(TOP_DIR)/final/final.def
SPARES_SLICE_LEF ?= $(CURDIR)/$(SLICE_DIR)/views/kru_slice.lef
SPARES_BAD_DIR = $(BUILD_DIR)/spares_bad

# Groups that the spare stage places: 4 x 3 tiles over the slice, 14 along the top's band
SPARE_GROUPS_SLICE = 12
SPARE_GROUPS_TOP = 14
CHECK_SPARES = env PLATFORM_DIR=$(PLATFORM_DIR) SPARES_RTL=$(CURDIR)/rtl/kru_axil_regs.v \
               $(OPENROAD) -exit -no_init scripts/check_spares.tcl

.PHONY: check-spares check-spares-bad

# Run the check on one level into its log: level, DEF, log, block LEFs
# A level passes only on exit 0 together with its own passing line.
define spares_level
log=$(3); env CHECK_LEVEL=$(1) CHECK_DEF=$(2) BLOCK_LEFS="$(4)" SPARE_GROUPS=$(5) $(CHECK_SPARES) > $$log 2>&1; status=$$?; \
grep "^check-spares" $$log || tail -n 20 $$log; \
[ $$status -eq 0 ] && grep -q "^check-spares: PASS $(1)$$" $$log
endef

# Spares of both levels and the top's metal revision
check-spares:
	@mkdir -p $(STAMPS)
	@failed=""; \
	{ $(call spares_level,kru_slice,$(SPARES_SLICE_DEF),$(STAMPS)/check-spares-slice.log,,$(SPARE_GROUPS_SLICE)); } || failed="$$failed kru_slice"; \
	{ $(call spares_level,kru_top,$(SPARES_TOP_DEF),$(STAMPS)/check-spares-top.log,$(SPARES_SLICE_LEF),$(SPARE_GROUPS_TOP)); } || \
	    failed="$$failed kru_top"; \
	if [ -n "$$failed" ]; then echo "check-spares: FAIL at$$failed"; exit 1; fi; \
	echo "check-spares: PASS kru_slice and kru_top"

# The check must fail on copies with a spare group removed, a logic input on a spare tie net, a revision bit with
# both ties connected, the readers of another bit on the wrong pair and a revision tie that is not fixed
# The copies are written from the routed DEFs on each run. Each level loses a group at a corner of the slice or at
# one end of the top's band, so that the distance rule breaks as well.
SPARES_BAD_REASONS = FAIL ($$level, [0-9]+ findings?|group $$group is missing|$$level holds $$((wanted - 1)) spare groups, \
                     $$wanted wanted|u_axil_regs.u_metal_revision_3.u_high is PLACED, not FIXED|[0-9]+ logic cells lie farther|both ties of \
                     u_axil_regs.u_metal_revision_$$bit are|the spares are [0-9.]+% of the logic cells|tie net \
                     $$tie_net of spare_g[0-9]+_tie_0 also reaches $$victim,|neither tie of u_axil_regs.u_metal_revision_1 is \
                     connected|the connected tie of u_axil_regs.u_metal_revision_2 reaches read_data bits 1, 2,)
SPARES_BAD = env PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init scripts/spares_bad.tcl

check-spares-bad:
	@rm -rf $(SPARES_BAD_DIR); mkdir -p $(SPARES_BAD_DIR)
	@for level in kru_slice kru_top; do \
	    if [ $$level = kru_slice ]; then def=$(SPARES_SLICE_DEF); lefs=""; else def=$(SPARES_TOP_DEF); lefs="$(SPARES_SLICE_LEF)"; fi; \
	    log=$(SPARES_BAD_DIR)/write_$$level.log; \
	    env CHECK_DEF=$$def BLOCK_LEFS="$$lefs" BAD_DEF=$(SPARES_BAD_DIR)/$$level.def $(SPARES_BAD) > $$log 2>&1; status=$$?; \
	    grep "^spares-bad" $$log || tail -n 20 $$log; \
	    if [ $$status -ne 0 ] || [ ! -s $(SPARES_BAD_DIR)/$$level.def ]; then \
	        echo "check-spares-bad: FAIL no faulty copy of $$level"; exit 1; fi; \
	done
	@for level in kru_slice kru_top; do \
	    if [ $$level = kru_slice ]; then lefs=""; wanted=$(SPARE_GROUPS_SLICE); \
	    else lefs="$(SPARES_SLICE_LEF)"; wanted=$(SPARE_GROUPS_TOP); fi; \
	    log=$(SPARES_BAD_DIR)/check_$$level.log; bit=none; \
	    env CHECK_LEVEL=$$level CHECK_DEF=$(SPARES_BAD_DIR)/$$level.def BLOCK_LEFS="$$lefs" SPARE_GROUPS=$$wanted \
	        $(CHECK_SPARES) > $$log 2>&1; status=$$?; \
	    grep "^check-spares" $$log || tail -n 20 $$log; \
	    if [ $$status -eq 0 ] || ! grep -Eq "^check-spares: FAIL $$level, [0-9]+ findings?$$" $$log; then \
	        echo "check-spares-bad: FAIL the check did not fail $$level cleanly"; exit 1; fi; \
	    group=$$(sed -n 's/^spares-bad: removed group \([0-9][0-9]\) .*/\1/p' $(SPARES_BAD_DIR)/write_$$level.log); \
	    if [ -z "$$group" ]; then echo "check-spares-bad: FAIL no removed group of $$level"; exit 1; fi; \
	    grep -q "^check-spares: FAIL group $$group is missing" $$log || \
	        { echo "check-spares-bad: FAIL the check missed group $$group of $$level"; exit 1; }; \
	    grep -q "^check-spares: FAIL $$level holds $$((wanted - 1)) spare groups, $$wanted wanted$$" $$log || \
	        { echo "check-spares-bad: FAIL the check missed the group count of $$level"; exit 1; }; \
	    grep -q "^check-spares: FAIL [0-9]* logic cells lie farther than 30.0 um from a spare" $$log || \
	        { echo "check-spares-bad: FAIL the check found no cell too far from a spare in $$level"; exit 1; }; \
	    tie_net=none; victim=none; \
	    if [ $$level = kru_slice ]; then \
	        tie_net=$$(sed -n 's/^spares-bad: tied .* to spare net \(spare_g[0-9]*_low_0\)$$/\1/p' $(SPARES_BAD_DIR)/write_$$level.log); \
	        victim=$$(sed -n 's/^spares-bad: tied \(.*\) to spare net .*/\1/p' $(SPARES_BAD_DIR)/write_$$level.log); \
	        grep -Fq "FAIL tie net $$tie_net of spare_g" $$log && grep -Fq "also reaches $$victim," $$log || \
	            { echo "check-spares-bad: FAIL the check missed the logic input on tie net $$tie_net"; exit 1; }; \
	    fi; \
	    if [ $$level = kru_top ]; then \
	        bit=$$(sed -n 's/^spares-bad: connected both ties of u_axil_regs.u_metal_revision_\([0-9]\) .*/\1/p' \
	            $(SPARES_BAD_DIR)/write_$$level.log); \
	        grep -q "^check-spares: FAIL both ties of u_axil_regs.u_metal_revision_$$bit are connected" $$log || \
	            { echo "check-spares-bad: FAIL the check missed the revision bit with both ties connected"; exit 1; }; \
	        grep -q "^check-spares: FAIL the connected tie of u_axil_regs.u_metal_revision_2 reaches read_data bits 1, 2," $$log || \
	            { echo "check-spares-bad: FAIL the check missed the readers of bit 1 on the tie of bit 2"; exit 1; }; \
	        grep -q "^check-spares: FAIL u_axil_regs.u_metal_revision_3.u_high is PLACED, not FIXED$$" $$log || \
	            { echo "check-spares-bad: FAIL the check missed the revision tie that is not fixed"; exit 1; }; \
	    fi; \
	    if grep "^check-spares: FAIL" $$log | grep -Ev "$(SPARES_BAD_REASONS)"; then \
	        echo "check-spares-bad: FAIL the check failed $$level for a reason other than the faults"; exit 1; fi; \
	done
	@echo "check-spares-bad: PASS the check found the removed groups, their count, the distances, the loaded tie net and the three revision faults"
