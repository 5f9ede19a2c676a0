.PHONY: views views-build views-check views-check-bad

# hand-off views of the layout after the ECO, from its database alone
VIEWS ?= $(BUILD_PATH)/views
VIEW_RESULTS ?= $(ECO_RESULTS)
VIEW_WORK ?= $(VIEWS)-work
VIEW_CORNERS = slow fast
VIEW_MODES = func bist tap shift capture
VIEW_VARIANT ?= views
VIEW_RUN = $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run VIEW_DIR=$(abspath $(VIEWS)) VIEW_ODB=$(VIEW_RESULTS)/6_final.odb

# constraints without the port drivers, which would count into every arc
# of a timing model: $(call view_constraints,FROM,TO)
view_constraints = rm -rf $(2) && mkdir -p $(2) && \
  for file in $(1)/*; do sed '/^ *set_driving_cell/d' $$file > $(2)/$${file\#\#*/}; done

views: eco
	$(MAKE) --no-print-directory views-build

# Each corner's parasitics and timing model in a session that loads that
# corner alone, then the constraints of each mode at that corner with the
# port budgets resolved, so that the receiving team needs no sign-off helper.
views-build:
	rm -rf $(VIEWS) $(VIEW_WORK) && mkdir -p $(VIEWS) $(VIEW_WORK)
	$(call view_constraints,constraints,$(VIEW_WORK)/constraints)
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CONSTRAINTS=$(abspath $(VIEW_WORK))/constraints || exit 1; \
	  for mode in $(VIEW_MODES); do \
	    $(VIEW_RUN) CORNERS=$$corner VIEW_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
	      RUN_LOG_NAME_STEM=7_views_sdc_$${mode}_$$corner VIEW_SDC_SOURCE=$(CURDIR)/constraints || exit 1; \
	  done; \
	done
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=7_views_abstract
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_scan.tcl RUN_LOG_NAME_STEM=7_views_scan \
	  VIEW_CONSTRAINTS=$(abspath $(VIEW_WORK))/constraints
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/dru.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/dru.v

# Every view is read back in a fresh session and held to the layout, and
# the timing models to flat timing of the netlist, one corner a session. The
# hand-off constraints are read without the sign-off helper and must give
# what the project's constraints give with it. A session that fails leaves
# its figures unfinished, which the comparison reports, so the remaining
# sessions still run.
VIEW_CHECK ?= $(VIEW_WORK)/check
VIEW_TOLERANCE_PS = 2.0
VIEW_RESETS = rst_n clk presetn pclk trst_n tck
VIEW_READBACK = $(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_readback.tcl READBACK_RESETS="$(VIEW_RESETS)"

# functional constraints of the hand-off for the flat session, without the
# port drivers and with each budget counted from the clock edge at the port;
# a reference pin's name is braced only where it needs to be
edge_constraints = test -f $(1) && sed -e '/^ *set_driving_cell/d' -e 's/ -reference_pin \[get_pins \({[^}]*}\|[^] ]*\)\]//' $(1) > $(2)

views-check:
	rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)
	-$(VIEW_READBACK) RUN_LOG_NAME_STEM=8_readback_lef READBACK=lef READBACK_OUT=$(abspath $(VIEW_CHECK))/lef.tsv
	-for corner in $(VIEW_CORNERS); do \
	  $(call edge_constraints,$(VIEWS)/dru_func_$$corner.sdc,$(VIEW_CHECK)/func_$$corner.sdc); \
	  $(VIEW_READBACK) CORNERS=$$corner RUN_LOG_NAME_STEM=8_readback_flat_$$corner READBACK=flat \
	    READBACK_SDC=$(abspath $(VIEW_CHECK))/func_$$corner.sdc \
	    READBACK_OUT=$(abspath $(VIEW_CHECK))/flat_$$corner.tsv READBACK_PORTS_SDC=$(abspath $(VIEW_CHECK))/ports_$$corner.sdc; \
	  $(VIEW_READBACK) CORNERS=$$corner RUN_LOG_NAME_STEM=8_readback_model_$$corner READBACK=model \
	    READBACK_OUT=$(abspath $(VIEW_CHECK))/model_$$corner.tsv READBACK_PORTS_SDC=$(abspath $(VIEW_CHECK))/ports_$$corner.sdc; \
	  for mode in $(VIEW_MODES); do \
	    $(VIEW_READBACK) CORNERS=$$corner RUN_LOG_NAME_STEM=8_readback_$${mode}_$$corner READBACK=sdc READBACK_MODE=$$mode \
	      READBACK_SDC=$(abspath $(VIEWS))/dru_$${mode}_$$corner.sdc READBACK_OUT=$(abspath $(VIEW_CHECK))/sdc_$${mode}_$$corner.tsv; \
	    $(VIEW_READBACK) CORNERS=$$corner RUN_LOG_NAME_STEM=8_readback_reference_$${mode}_$$corner READBACK=reference \
	      READBACK_MODE=$$mode READBACK_SDC=$(CURDIR)/constraints/$$mode.sdc \
	      READBACK_OUT=$(abspath $(VIEW_CHECK))/reference_$${mode}_$$corner.tsv; \
	  done; \
	done
	$(PYTHON) scripts/compare_views.py --views $(VIEWS) --readback $(VIEW_CHECK) --def $(VIEW_RESULTS)/6_final.def \
	  --chains $(BUILD_PATH)/scan/chains.txt --constraints constraints --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --tolerance-ps $(VIEW_TOLERANCE_PS) --report $(VIEW_CHECK)/report.txt

# each broken copy of the views must fail the check where it was broken
views-check-bad:
	$(PYTHON) tests/views_bad.py --views $(VIEWS) --work $(VIEW_WORK)/bad -- \
	  $(MAKE) --no-print-directory views-check VIEWS={views} VIEW_CHECK={check} VIEW_VARIANT=views_bad
