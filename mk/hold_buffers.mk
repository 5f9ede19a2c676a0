.PHONY: hold-buffers hold-buffers-bad

# Hold buffers of the hand-off layout by endpoint group and by the stage
# that inserted them: the clock tree stage's layout, the routed layout before
# the ECO and the ECO's. BUILD may name a build that is only read, as long
# as HOLD_BUFFERS_OUT lies elsewhere. The launch and capture clocks come
# from the clock tree report's fast corner, which must have run on the same
# layout. Where the earlier layouts are gone, HOLD_BUFFERS_STAGE_COUNTS
# gives the three stages' counts from their logs instead.
HOLD_BUFFERS_OUT ?= $(BUILD_PATH)/reports/hold_buffers
HOLD_BUFFERS_TREE ?= $(CLOCK_TREE_OUT)/fast.tsv
HOLD_BUFFERS_STAGE_COUNTS ?=
HOLD_BUFFERS_STAGES = $(if $(HOLD_BUFFERS_STAGE_COUNTS),eco,cts route eco)
HOLD_BUFFERS_LAYOUT_cts ?= $(RESULTS)/4_cts.odb
HOLD_BUFFERS_LAYOUT_route ?= $(RESULTS)/6_final.odb
HOLD_BUFFERS_LAYOUT_eco ?= $(ECO_RESULTS)/6_final.odb
HOLD_BUFFERS_FILES = $(foreach stage,$(HOLD_BUFFERS_STAGES),--$(stage) $(HOLD_BUFFERS_OUT)/$(stage).tsv) \
  $(if $(HOLD_BUFFERS_STAGE_COUNTS),--stage-counts $(HOLD_BUFFERS_STAGE_COUNTS))
HOLD_BUFFERS = $(PYTHON) scripts/hold_buffers.py

hold-buffers:
	rm -rf $(HOLD_BUFFERS_OUT) && mkdir -p $(HOLD_BUFFERS_OUT)
	$(foreach stage,$(HOLD_BUFFERS_STAGES),\
	  (HOLD_BUFFERS_ODB=$(HOLD_BUFFERS_LAYOUT_$(stage)) HOLD_BUFFERS_FILE=$(HOLD_BUFFERS_OUT)/$(stage).tsv \
	    $(call pnr_command,flow/hold_buffers.tcl) > $(HOLD_BUFFERS_OUT)/$(stage).log 2>&1 \
	    || (tail -5 $(HOLD_BUFFERS_OUT)/$(stage).log; false)) &&) true
	$(HOLD_BUFFERS) $(HOLD_BUFFERS_FILES) --tree $(HOLD_BUFFERS_TREE) \
	  --table $(HOLD_BUFFERS_OUT)/buffers.tsv --out $(HOLD_BUFFERS_OUT)/report.txt

# Each broken copy of the listings must fail the report. It needs all three
# listings, and checks on them that the stage counts give the same stages.
hold-buffers-bad:
	$(PYTHON) tests/hold_buffers_bad.py $(foreach stage,cts route eco,--$(stage) $(HOLD_BUFFERS_OUT)/$(stage).tsv) \
	  --tree $(HOLD_BUFFERS_TREE) \
	  --work $(CHECKS)/hold_buffers_bad -- $(HOLD_BUFFERS)
