# Spare cells and metal revision

# The check reads the routed DEFs and never rebuilds them. The DEF variables can point at another build folder,
# whose files are only read, since the logs stay in this build's stamps folder.
SPARES_SLICE_DEF ?= $(SLICE_DIR)/final/final.def
SPARES_TOP_DEF ?= $(TOP_FINAL_DIR)/final.def
SPARES_SLICE_LEF ?= $(CURDIR)/$(SLICE_DIR)/views/kru_slice.lef
SPARES_BAD_DIR = $(BUILD_DIR)/spares_bad

# Change files that list each level's used spares, empty for a level without a change
SPARES_SLICE_CHANGE ?=
SPARES_TOP_CHANGE ?=

# Register RTL whose METAL_REVISION the top's tie pairs must give
SPARES_RTL ?= rtl/kru_axil_regs.v

# Groups that the spare stage places: 4 x 3 tiles over the slice, 14 along the top's band
SPARE_GROUPS_SLICE = 12
SPARE_GROUPS_TOP = 14

# Channel sites that the top's spare stage adds: six on each of the three channels and fourteen on the row gap
CHANNEL_SITES_SLICE = 0
CHANNEL_SITES_TOP = 32
CHECK_SPARES = env PLATFORM_DIR=$(PLATFORM_DIR) SPARES_RTL=$(SPARES_RTL) \
               $(OPENROAD) -exit -no_init scripts/check_spares.tcl

.PHONY: check-spares check-spares-bad

# Run the check on one level into its log: level, DEF, log, block LEFs, group count, change file, channel sites
# A level passes only on exit 0 together with its own passing line.
define spares_level
log=$(3); env CHECK_LEVEL=$(1) CHECK_DEF=$(2) BLOCK_LEFS="$(4)" SPARE_GROUPS=$(5) SPARES_CHANGE="$(6)" CHANNEL_SITES=$(7) \
    $(CHECK_SPARES) \
    > $$log 2>&1; status=$$?; \
grep "^check-spares" $$log || tail -n 20 $$log; \
[ $$status -eq 0 ] && grep -q "^check-spares: PASS $(1)$$" $$log
endef

# Spares of both levels and the top's metal revision
check-spares:
	@mkdir -p $(STAMPS)
	@failed=""; \
	{ $(call spares_level,kru_slice,$(SPARES_SLICE_DEF),$(STAMPS)/check-spares-slice.log,,$(SPARE_GROUPS_SLICE),$(SPARES_SLICE_CHANGE),$(CHANNEL_SITES_SLICE)); } || \
	    failed="$$failed kru_slice"; \
	{ $(call spares_level,kru_top,$(SPARES_TOP_DEF),$(STAMPS)/check-spares-top.log,$(SPARES_SLICE_LEF),$(SPARE_GROUPS_TOP),$(SPARES_TOP_CHANGE),$(CHANNEL_SITES_TOP)); } || \
	    failed="$$failed kru_top"; \
	if [ -n "$$failed" ]; then echo "check-spares: FAIL at$$failed"; exit 1; fi; \
	echo "check-spares: PASS kru_slice and kru_top"

# The check must fail on copies with a spare group removed, a logic input on a spare tie net, the flip-flops' tie of
# a slice group freed, a revision bit with both ties connected, the readers of another bit on the wrong pair, a
# revision tie that is not fixed, a change file that names the wrong group for a used spare, and a channel site removed
# beside a channel repeater
# The copies are written from the routed DEFs and the change file on each run. Each level loses a group at a corner
# of the slice or at one end of the top's band, so that the distance rule breaks as well. The top loses the channel
# site that leaves a channel repeater farthest from a spare buffer, and the last site stays, so that the gap in the
# numbers, the count and the reach all break. Where the top has no change file, the faulty copy wires one group's
# inverter and puts a channel buffer in front of a repeater's load, and writes a change file that lists the buffer
# and names another group's inverter for the wired one.
SPARES_BAD_REASONS = FAIL ($$level, [0-9]+ findings?|group $$group is missing|$$level holds $$((wanted - 1)) spare groups, \
                     $$wanted wanted|u_axil_regs.u_metal_revision_3.u_high is PLACED, not FIXED|[0-9]+ logic cells lie farther|both ties of \
                     u_axil_regs.u_metal_revision_$$bit are|the spares are [0-9.]+% of the logic cells|tie net \
                     $$tie_net of spare_g[0-9]+_tie_0 also reaches $$victim,|neither tie of u_axil_regs.u_metal_revision_1 is \
                     connected|the connected tie of u_axil_regs.u_metal_revision_2 reaches read_data bits 1, 2,|spare_g[0-9]+_tie_0 is \
                     wired but not listed in the change file: load $$victim$$|spare_g$${free_group}_tie_2 has no net or no load, \
                     but 2 spares|input [A-Z]+ of spare_g$${free_group}_dff_[01] is floating|$$dropped is wired but not listed in \
                     the change file|(input|output) [A-Z0-9]+ of (spare flip-flop )?$$dropped is |$$stand_in is listed in the change \
                     file \(line [0-9, ]+\) but unused|$$level holds $$((sites - 1)) channel spare sites, $$sites wanted|channel site \
                     $$site is missing|(channel|row gap) [0-9]+ holds [0-9]+ channel \
                     sites|the centre line of (channel|row gap) [0-9]+ lies up to|[0-9]+ buffers and \
                     ties in [a-z0-9 ]+ lie farther than 30.0 um from a spare buffer)
SPARES_BAD = env PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init scripts/spares_bad.tcl

check-spares-bad:
	@rm -rf $(SPARES_BAD_DIR); mkdir -p $(SPARES_BAD_DIR)
	@for level in kru_slice kru_top; do \
	    if [ $$level = kru_slice ]; then def=$(SPARES_SLICE_DEF); lefs=""; change="$(SPARES_SLICE_CHANGE)"; \
	    else def=$(SPARES_TOP_DEF); lefs="$(SPARES_SLICE_LEF)"; change="$(SPARES_TOP_CHANGE)"; fi; \
	    log=$(SPARES_BAD_DIR)/write_$$level.log; \
	    env CHECK_DEF=$$def BLOCK_LEFS="$$lefs" SPARES_CHANGE="$$change" BAD_DEF=$(SPARES_BAD_DIR)/$$level.def \
	        BAD_CHANGE=$(SPARES_BAD_DIR)/change_$$level.tsv $(SPARES_BAD) > $$log 2>&1; status=$$?; \
	    grep "^spares-bad" $$log || tail -n 20 $$log; \
	    if [ $$status -ne 0 ] || [ ! -s $(SPARES_BAD_DIR)/$$level.def ]; then \
	        echo "check-spares-bad: FAIL no faulty copy of $$level"; exit 1; fi; \
	    if [ $$level = kru_top ] && [ ! -s $(SPARES_BAD_DIR)/change_$$level.tsv ]; then \
	        echo "check-spares-bad: FAIL no faulty change file of $$level"; exit 1; fi; \
	done
	@for level in kru_slice kru_top; do \
	    if [ $$level = kru_slice ]; then lefs=""; wanted=$(SPARE_GROUPS_SLICE); change="$(SPARES_SLICE_CHANGE)"; \
	        sites=$(CHANNEL_SITES_SLICE); \
	    else lefs="$(SPARES_SLICE_LEF)"; wanted=$(SPARE_GROUPS_TOP); change=$(SPARES_BAD_DIR)/change_$$level.tsv; \
	        sites=$(CHANNEL_SITES_TOP); fi; \
	    log=$(SPARES_BAD_DIR)/check_$$level.log; write_log=$(SPARES_BAD_DIR)/write_$$level.log; bit=none; \
	    env CHECK_LEVEL=$$level CHECK_DEF=$(SPARES_BAD_DIR)/$$level.def BLOCK_LEFS="$$lefs" SPARE_GROUPS=$$wanted \
	        SPARES_CHANGE="$$change" CHANNEL_SITES=$$sites $(CHECK_SPARES) > $$log 2>&1; status=$$?; \
	    grep "^check-spares" $$log || tail -n 20 $$log; \
	    if [ $$status -eq 0 ] || ! grep -Eq "^check-spares: FAIL $$level, [0-9]+ findings?$$" $$log; then \
	        echo "check-spares-bad: FAIL the check did not fail $$level cleanly"; exit 1; fi; \
	    group=$$(sed -n 's/^spares-bad: removed group \([0-9][0-9]\) .*/\1/p' $$write_log); \
	    if [ -z "$$group" ]; then echo "check-spares-bad: FAIL no removed group of $$level"; exit 1; fi; \
	    grep -q "^check-spares: FAIL group $$group is missing" $$log || \
	        { echo "check-spares-bad: FAIL the check missed group $$group of $$level"; exit 1; }; \
	    grep -q "^check-spares: FAIL $$level holds $$((wanted - 1)) spare groups, $$wanted wanted$$" $$log || \
	        { echo "check-spares-bad: FAIL the check missed the group count of $$level"; exit 1; }; \
	    grep -q "^check-spares: FAIL [0-9]* logic cells lie farther than 30.0 um from a spare" $$log || \
	        { echo "check-spares-bad: FAIL the check found no cell too far from a spare in $$level"; exit 1; }; \
	    tie_net=none; victim=none; free_group=none; dropped=none; stand_in=none; site=none; region=none; \
	    if [ $$level = kru_slice ]; then \
	        tie_net=$$(sed -n 's/^spares-bad: tied .* to spare net \(spare_g[0-9]*_low_0\)$$/\1/p' $$write_log); \
	        victim=$$(sed -n 's/^spares-bad: tied \(.*\) to spare net .*/\1/p' $$write_log); \
	        grep -Fq "FAIL tie net $$tie_net of spare_g" $$log && grep -Fq "also reaches $$victim," $$log || \
	            { echo "check-spares-bad: FAIL the check missed the logic input on tie net $$tie_net"; exit 1; }; \
	        free_group=$$(sed -n 's/^spares-bad: freed spare_g\([0-9][0-9]\)_tie_2 .*/\1/p' $$write_log); \
	        grep -q "^check-spares: FAIL spare_g$${free_group}_tie_2 has no net or no load, but 2 spares that it held are not used" $$log || \
	            { echo "check-spares-bad: FAIL the check missed the freed tie of group $$free_group"; exit 1; }; \
	    fi; \
	    if [ $$level = kru_top ]; then \
	        bit=$$(sed -n 's/^spares-bad: connected both ties of u_axil_regs.u_metal_revision_\([0-9]\) .*/\1/p' $$write_log); \
	        grep -q "^check-spares: FAIL both ties of u_axil_regs.u_metal_revision_$$bit are connected" $$log || \
	            { echo "check-spares-bad: FAIL the check missed the revision bit with both ties connected"; exit 1; }; \
	        grep -q "^check-spares: FAIL the connected tie of u_axil_regs.u_metal_revision_2 reaches read_data bits 1, 2," $$log || \
	            { echo "check-spares-bad: FAIL the check missed the readers of bit 1 on the tie of bit 2"; exit 1; }; \
	        grep -q "^check-spares: FAIL u_axil_regs.u_metal_revision_3.u_high is PLACED, not FIXED$$" $$log || \
	            { echo "check-spares-bad: FAIL the check missed the revision tie that is not fixed"; exit 1; }; \
	        stand_in=$$(sed -n 's/^spares-bad: named \(spare_[a-z0-9_]*\) for spare_.*/\1/p' $$write_log); \
	        dropped=$$(sed -n 's/^spares-bad: named spare_[a-z0-9_]* for \(spare_[a-z0-9_]*\) in .*/\1/p' $$write_log); \
	        grep -q "^check-spares: FAIL $$dropped is wired but not listed in the change file" $$log || \
	            { echo "check-spares-bad: FAIL the check missed $$dropped, used and left out of the change file"; exit 1; }; \
	        grep -q "^check-spares: FAIL $$stand_in is listed in the change file (line [0-9, ]*) but unused" $$log || \
	            { echo "check-spares-bad: FAIL the check missed $$stand_in, listed and unused"; exit 1; }; \
	        site=$$(sed -n 's/^spares-bad: removed channel site \([0-9][0-9]\) .*/\1/p' $$write_log); \
	        region=$$(sed -n 's/^spares-bad: left repeater .* in \([a-z]* *[a-z]* [0-9]*\) at .*/\1/p' $$write_log); \
	        if [ -z "$$site" ] || [ -z "$$region" ]; then echo "check-spares-bad: FAIL no removed channel site"; exit 1; fi; \
	        grep -q "^check-spares: FAIL channel site $$site is missing" $$log || \
	            { echo "check-spares-bad: FAIL the check missed channel site $$site"; exit 1; }; \
	        grep -q "^check-spares: FAIL $$level holds $$((sites - 1)) channel spare sites, $$sites wanted$$" $$log || \
	            { echo "check-spares-bad: FAIL the check missed the channel site count"; exit 1; }; \
	        grep -q "^check-spares: FAIL [0-9]* buffers and ties in $$region lie farther than 30.0 um from a spare buffer" $$log || \
	            { echo "check-spares-bad: FAIL the check missed the repeater out of reach in $$region"; exit 1; }; \
	        if [ -s "$(SPARES_TOP_CHANGE)" ]; then :; else \
	            grep -q "^check-spares: $$level spares used .*channel site [0-9][0-9]: 1" $$log || \
	                { echo "check-spares-bad: FAIL the check did not take the listed channel spare as used"; exit 1; }; fi; \
	    fi; \
	    if grep "^check-spares: FAIL" $$log | grep -Ev "$(SPARES_BAD_REASONS)"; then \
	        echo "check-spares-bad: FAIL the check failed $$level for a reason other than the faults"; exit 1; fi; \
	done
	@echo "check-spares-bad: PASS the check found the removed groups, their count, the distances, the loaded tie net, the freed \
	tie, the three revision faults, the used spare that the change file names in the wrong group, the removed channel site, its \
	count and the channel repeater out of reach"
