.PHONY: route-congestion

# Gcell usage after global routing, drawn over the floorplan with any edge
# that the router left over capacity, and the usage beside the pin edges of
# the line-buffer macros.
CONGESTION_OUT = $(BUILD_PATH)/reports/grt_congestion
CONGESTION_EDGE_MASTER ?= $(if $(filter lb256,$(PART)),fakeram7_256x256,fakeram_256x128)
route-congestion: grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion_grid.tcl RUN_LOG_NAME_STEM=5_congestion \
	  STAGE_ODB=$(RESULTS)/5_1_grt.odb CONGESTION_GRID=$(CONGESTION_OUT).txt
	report=$(BUILD_PATH)/reports/asap7/dru/base/congestion.rpt; \
	$(PYTHON) scripts/congestion_map.py --def $(BUILD_PATH)/dru_cts.def \
	  $(foreach macro,$(VIEW_MACROS),--lef $(KIT_LEF_DIR)/$(macro).lef) \
	  --grid $(CONGESTION_OUT).txt $$(test -f $$report && echo --report $$report) \
	  --edge-master $(CONGESTION_EDGE_MASTER) --scale 3.5 --title "$(notdir $(BUILD_PATH)) global route" \
	  --out $(CONGESTION_OUT).svg | tee $(CONGESTION_OUT).log
	grep '^# layer' $(CONGESTION_OUT).txt
