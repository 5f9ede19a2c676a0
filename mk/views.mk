.PHONY: views

# hand-off views of the layout after the ECO, each corner's timing model in
# a session of its own
VIEWS = $(BUILD_PATH)/views
VIEW_RESULTS = $(ECO_RESULTS)
views: eco
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  $(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_SDC=$(VIEW_RESULTS)/6_final.sdc \
	    VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef VIEW_DIR=$(VIEWS) || exit 1; \
	done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_RESULTS)/6_final.v $(VIEW_RESULTS)/6_final.spef $(VIEW_RESULTS)/6_final.sdc $(VIEWS)/
	cp -r constraints $(VIEWS)/constraints
	cp $(BUILD_PATH)/scan/chains.txt $(VIEWS)/scan_chains.txt
