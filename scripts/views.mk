# Hand-off views

.PHONY: views

# Hand-off views of both levels
# The top's timing views are written as the slice's are, one corner a session from constraints without port
# drivers. The slice's views are taken as the slice stage wrote them.
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_SCRIPT ?= flow/abstract.tcl
TOP_VIEW_ENV = $(TOP_ENV) NUM_CORES=$(FLAT_THREADS) INPUT_DB=$(CURDIR)/$(TOP_DIR)/final/final.odb \
               SPEF_FILE=$(CURDIR)/$(TOP_DIR)/final/final.spef KRU_NO_DRIVER=1 CLOCK_TREE_BUILT=1 \
               VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)/kru_top

views: gds-slice abstract-slice gds-top
	@mkdir -p $(VIEWS_DIR)/kru_slice $(VIEWS_DIR)/kru_top
	@for pair in $(VIEW_CORNERS); do \
	    $(STAGE) views-top-$${pair%%:*} $(STAMPS) "$(TOP_DIR)/final/final.odb $(TOP_DIR)/final/final.spef \
	        $(SLICE_DIR)/views constraints/kru_top.sdc flow/load.tcl $(VIEW_SCRIPT)" \
	        "$(VIEWS_DIR)/kru_top/kru_top_$${pair%%:*}.lib $(VIEWS_DIR)/kru_top/kru_top.lef" \
	        env $(TOP_VIEW_ENV) LIB_CORNER=$${pair#*:} VIEW_NAME=$${pair%%:*} $(PNR_RUN) $(VIEW_SCRIPT) || exit 1; \
	done
	@for name in kru_slice kru_top; do \
	    from=$(BUILD_DIR)/$$name/final; to=$(VIEWS_DIR)/$$name; \
	    cp $$from/final.gds $$to/$$name.gds && cp $$from/final.v $$to/$$name.v && \
	    cp $$from/final.spef $$to/$$name.spef && cp $$from/final.sdc $$to/$$name.sdc || exit 1; \
	done
	@cp $(SLICE_DIR)/views/kru_slice.lef $(SLICE_DIR)/views/kru_slice_slow.lib $(SLICE_DIR)/views/kru_slice_fast.lib \
	    $(SLICE_DIR)/views/kru_slice_typical.lib $(VIEWS_DIR)/kru_slice/
	@cp $(SLICE_DIR)/final/final.v $(VIEWS_DIR)/kru_top/kru_slice.v
	@cp $(SLICE_DIR)/final/final.spef $(VIEWS_DIR)/kru_top/kru_slice.spef
# Check that every view is there and that each Liberty view names its own cell and corner
	@status=0; \
	for name in kru_slice kru_top; do \
	    for file in $$name.gds $$name.lef $$name.v $$name.spef $$name.sdc $${name}_slow.lib $${name}_fast.lib $${name}_typical.lib; do \
	        path=$(VIEWS_DIR)/$$name/$$file; \
	        if [ -s $$path ]; then echo "views: $$path $$(wc -c < $$path) bytes"; \
	        else echo "views: FAIL $$path is missing or empty"; status=1; fi; \
	    done; \
	    for pair in slow:0.63 fast:0.77 typical:0.70; do \
	        lib=$(VIEWS_DIR)/$$name/$${name}_$${pair%%:*}.lib; \
	        grep -q "^library ($${name}_$${pair%%:*})" $$lib && grep -q "cell (\"$$name\")" $$lib && \
	            grep -q "nom_voltage : $${pair#*:};" $$lib || { echo "views: FAIL $$lib is not the $${pair%%:*} view of $$name"; status=1; }; \
	    done; \
	    grep -q "^MACRO $$name$$" $(VIEWS_DIR)/$$name/$$name.lef || { echo "views: FAIL $$name.lef has no macro $$name"; status=1; }; \
	done; \
	for file in kru_slice.v kru_slice.spef; do \
	    [ -s $(VIEWS_DIR)/kru_top/$$file ] || { echo "views: FAIL kru_top/$$file is missing"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "views: FAIL"; exit 1; fi; \
	echo "views: PASS"
