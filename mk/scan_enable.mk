.PHONY: scan-enable scan-enable-bad

# scan_en to every scan enable and clock-gate test enable in the capture
# mode, at the slow and the fast corner, on the final layout with the
# parasitics of a sign-off run on it, one corner a session
SCAN_ENABLE_RUN ?= $(SIGNOFF_OUT)
SCAN_ENABLE_LABEL ?= $(SCAN_ENABLE_RUN)
SCAN_ENABLE_DEF ?= $(FINAL_DEF)
SCAN_ENABLE_SDC ?= constraints/capture.sdc
SCAN_ENABLE_MACRO_LIBERTY ?= $(foreach macro,$(DESIGN_MACROS),build/views/$(macro).lib)
SCAN_ENABLE_WORK ?= $(CHECKS)/scan_enable
corner_liberty = $(foreach vt,RVT LVT SLVT,\
  $(KIT_LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SCAN_ENABLE = $(PYTHON) scripts/scan_enable.py --lef $(KIT_LEF) \
  --slow-liberty $(call corner_liberty,SS) --fast-liberty $(call corner_liberty,FF) \
  --macro-liberty $(SCAN_ENABLE_MACRO_LIBERTY) --timer "$(call pnr_command,)" --script flow/scan_enable.tcl

scan-enable:
	$(SCAN_ENABLE) --run $(SCAN_ENABLE_RUN) --label "$(SCAN_ENABLE_LABEL)" --def $(SCAN_ENABLE_DEF) \
	  --sdc $(SCAN_ENABLE_SDC) --work $(SCAN_ENABLE_WORK) --out $(SCAN_ENABLE_WORK)/report.txt

# each bad copy of the run, layout or constraints must fail the check
scan-enable-bad:
	$(PYTHON) tests/scan_enable_bad.py --run $(SCAN_ENABLE_RUN) --def $(SCAN_ENABLE_DEF) --sdc $(SCAN_ENABLE_SDC) \
	  --work $(SCAN_ENABLE_WORK)_bad -- $(SCAN_ENABLE)
