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

# Hold slack of every end of the hold buffers on the layout that each repair
# saw, so that a buffer shows whether it answers a violation, the repair's
# margin or neither. The ECO saw the routed layout with the parasitics of
# its slack run. The earlier repairs are seen on their own stage's layout
# with their buffers taken out again, and with the estimates of their stage,
# so the global route stage's layout is routed again.
HOLD_BEFORE_OUT ?= $(BUILD_PATH)/reports/hold_before
HOLD_BEFORE_SPEF_DIR ?= $(ECO_SPEF_DIR)
HOLD_BEFORE_LAYOUT_cts ?= $(RESULTS)/4_cts.odb
HOLD_BEFORE_LAYOUT_route ?= $(RESULTS)/5_1_grt.odb
HOLD_BEFORE_LAYOUT_eco ?= $(RESULTS)/6_final.odb
HOLD_BEFORE_PARASITICS_cts = placement
HOLD_BEFORE_PARASITICS_route = global_routing
HOLD_BEFORE_PARASITICS_eco = spef
HOLD_BEFORE_LISTINGS = $(foreach stage,cts route eco,--$(stage) $(HOLD_BUFFERS_OUT)/$(stage).tsv)
HOLD_BEFORE = $(PYTHON) scripts/hold_before.py

.PHONY: hold-before hold-before-bad

hold-before:
	rm -rf $(HOLD_BEFORE_OUT) && mkdir -p $(HOLD_BEFORE_OUT)
	$(HOLD_BEFORE) ends $(HOLD_BEFORE_LISTINGS) --folder $(HOLD_BEFORE_OUT)
	test -d $(HOLD_BEFORE_SPEF_DIR) || { echo "hold-before: no parasitics folder $(HOLD_BEFORE_SPEF_DIR)"; exit 1; }
	$(foreach stage,cts route eco,\
	  ($(ORFS) WORK_HOME=$(abspath $(HOLD_BEFORE_OUT))/work run \
	    RUN_SCRIPT=$(CURDIR)/flow/hold_before.tcl RUN_LOG_NAME_STEM=hold_before_$(stage) \
	    HOLD_BEFORE_ODB=$(abspath $(HOLD_BEFORE_LAYOUT_$(stage))) HOLD_BEFORE_PARASITICS=$(HOLD_BEFORE_PARASITICS_$(stage)) \
	    HOLD_BEFORE_SPEF_DIR=$(abspath $(HOLD_BEFORE_SPEF_DIR)) HOLD_BEFORE_ENDS=$(abspath $(HOLD_BEFORE_OUT))/$(stage).ends \
	    HOLD_BEFORE_REMOVE=$(if $(filter-out eco,$(stage)),$(abspath $(HOLD_BEFORE_OUT))/$(stage).remove) \
	    HOLD_BEFORE_FILE=$(abspath $(HOLD_BEFORE_OUT))/$(stage).tsv > $(HOLD_BEFORE_OUT)/$(stage).log 2>&1 \
	    || (tail -5 $(HOLD_BEFORE_OUT)/$(stage).log; false)) &&) true
	$(HOLD_BEFORE) report $(HOLD_BEFORE_LISTINGS) --folder $(HOLD_BEFORE_OUT) --out $(HOLD_BEFORE_OUT)/report.txt

# each broken copy of the listings and timing files must fail the report
hold-before-bad:
	$(PYTHON) tests/hold_before_bad.py $(HOLD_BEFORE_LISTINGS) --folder $(HOLD_BEFORE_OUT) \
	  --work $(CHECKS)/hold_before_bad -- $(HOLD_BEFORE)

# Worst setup path through each hold buffer of the hand-off layout at the
# slow corner, with a sign-off run's parasitics: a buffer on a D pin that a
# long path shares costs that path its delay.
HOLD_SETUP_RUN ?= $(SIGNOFF_OUT)
HOLD_SETUP_ODB ?= $(ECO_RESULTS)/6_final.odb
HOLD_SETUP_LIMIT_PS ?= 100

.PHONY: hold-setup
hold-setup:
	mkdir -p $(HOLD_BEFORE_OUT)
	($(ORFS) WORK_HOME=$(abspath $(HOLD_BEFORE_OUT))/work run \
	  RUN_SCRIPT=$(CURDIR)/flow/hold_setup.tcl RUN_LOG_NAME_STEM=hold_setup \
	  HOLD_SETUP_ODB=$(abspath $(HOLD_SETUP_ODB)) HOLD_SETUP_SPEF_SLOW=$(abspath $(HOLD_SETUP_RUN))/parasitics/SS.spef \
	  HOLD_SETUP_FILE=$(abspath $(HOLD_BEFORE_OUT))/setup.tsv > $(HOLD_BEFORE_OUT)/setup.log 2>&1 \
	  || (tail -5 $(HOLD_BEFORE_OUT)/setup.log; false))
	$(HOLD_BEFORE) setup $(HOLD_BEFORE_LISTINGS) --folder $(HOLD_BEFORE_OUT) --limit $(HOLD_SETUP_LIMIT_PS) \
	  --out $(HOLD_BEFORE_OUT)/setup.txt
