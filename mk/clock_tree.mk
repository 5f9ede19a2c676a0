.PHONY: clock-tree clock-tree-bad

# Levels, insertion and skew of the core clock's tree on the hand-off layout,
# with the sign-off engine's parasitics, one corner a session, and its
# buffers split into the gated branches and the ungated part. The sessions
# keep their logs under the output folder, so that BUILD may name a build
# that is only read, as long as CLOCK_TREE_OUT lies elsewhere.
CLOCK_TREE_OUT ?= $(BUILD_PATH)/reports/clock_tree
CLOCK_TREE_LAYOUT ?= $(ECO_RESULTS)
CLOCK_TREE_CORNERS = slow fast
CLOCK_TREE_FILES = $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_OUT)/$(corner).tsv)
CLOCK_TREE_GATE_PREFIX ?= u_front.u_window.
CLOCK_TREE = $(PYTHON) scripts/clock_tree.py

clock-tree:
	rm -rf $(CLOCK_TREE_OUT) && mkdir -p $(CLOCK_TREE_OUT)
	$(foreach corner,$(CLOCK_TREE_CORNERS),\
	  $(ORFS) WORK_HOME=$(abspath $(CLOCK_TREE_OUT))/work run \
	    RUN_SCRIPT=$(CURDIR)/flow/clock_tree_report.tcl RUN_LOG_NAME_STEM=6_clock_tree_$(corner) \
	    CLOCK_TREE_CORNER=$(corner) CLOCK_TREE_PORT=clk CLOCK_TREE_FILE=$(abspath $(CLOCK_TREE_OUT))/$(corner).tsv \
	    STAGE_PARASITICS=spef STAGE_ODB=$(CLOCK_TREE_LAYOUT)/6_final.odb STAGE_SDC=$(abspath $(SDC)) \
	    STAGE_SPEF=$(CLOCK_TREE_LAYOUT)/6_timing.spef &&) true
	$(CLOCK_TREE) $(CLOCK_TREE_FILES) $(foreach prefix,$(CLOCK_TREE_GATE_PREFIX),--gate-prefix $(prefix)) \
	  --gates $(CLOCK_TREE_OUT)/gates.tsv --out $(CLOCK_TREE_OUT)/report.txt

# each broken copy of the tree files must fail the report
clock-tree-bad:
	$(PYTHON) tests/clock_tree_bad.py $(foreach file,$(CLOCK_TREE_FILES),--tree $(file)) \
	  --work $(CHECKS)/clock_tree_bad -- $(CLOCK_TREE) $(foreach prefix,$(CLOCK_TREE_GATE_PREFIX),--gate-prefix $(prefix))
