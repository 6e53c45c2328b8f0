# Spare cells and metal revision

# The check reads the routed DEFs and never rebuilds them. The DEF variables can point at another build folder,
# whose files are only read, since the logs stay in this build's stamps folder.
SPARES_SLICE_DEF ?= $(SLICE_DIR)/final/final.def
SPARES_TOP_DEF ?= $(TOP_DIR)/final/final.def
SPARES_SLICE_LEF ?= $(CURDIR)/$(SLICE_DIR)/views/kru_slice.lef
CHECK_SPARES = env PLATFORM_DIR=$(PLATFORM_DIR) SPARES_RTL=$(CURDIR)/rtl/kru_axil_regs.v \
               $(OPENROAD) -exit -no_init scripts/check_spares.tcl

.PHONY: check-spares

# Run the check on one level into its log: level, DEF, log, block LEFs
# A level passes only on exit 0 together with its own passing line.
define spares_level
log=$(3); env CHECK_LEVEL=$(1) CHECK_DEF=$(2) BLOCK_LEFS="$(4)" $(CHECK_SPARES) > $$log 2>&1; status=$$?; \
grep "^check-spares" $$log || tail -n 20 $$log; \
[ $$status -eq 0 ] && grep -q "^check-spares: PASS $(1)$$" $$log
endef

# Spares of both levels and the top's metal revision
check-spares:
	@mkdir -p $(STAMPS)
	@failed=""; \
	{ $(call spares_level,kru_slice,$(SPARES_SLICE_DEF),$(STAMPS)/check-spares-slice.log,); } || failed="$$failed kru_slice"; \
	{ $(call spares_level,kru_top,$(SPARES_TOP_DEF),$(STAMPS)/check-spares-top.log,$(SPARES_SLICE_LEF)); } || \
	    failed="$$failed kru_top"; \
	if [ -n "$$failed" ]; then echo "check-spares: FAIL at$$failed"; exit 1; fi; \
	echo "check-spares: PASS kru_slice and kru_top"
