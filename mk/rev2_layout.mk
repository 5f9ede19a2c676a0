.PHONY: rev2-synth rev2-eco rev2-signoff rev2-signoff-run rev2-signoff-bist-load rev2-signoff-own rev2-targets

# Revision 2: the patched RTL synthesised, which the equivalence proof holds
# the changed layout to, and the metal-only change of the base's hand-off
# layout on its spare cells.
REV2 ?= build/rev2
REV2_SRC = $(REV2)/src
REV2_SYNTH = $(REV2)/synth
REV2_RESULTS = $(BUILD_PATH)/results/asap7/dru/rev2
REV2_DEF = $(BUILD_PATH)/dru_rev2.def
REV2_NETLIST = $(REV2_RESULTS)/6_final.v
REV2_RECORD = $(BUILD_PATH)/reports/rev2_eco.txt
REV2_SOURCES = $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REV2_SRC)/design.json"))["files"]))'

rev2_synth_key := $(call content_key,$(SOURCES) $(SDC) eco/rev2.patch tools/synth.tcl tools/tools.mk,$(SOURCES) $(SYNTH_VT))
rev2_key := $(call content_key,flow/rev2_eco.tcl flow/config.mk,$(eco_key))

rev2-synth: $(STAMPS)/rev2_synth.$(rev2_synth_key)
$(STAMPS)/rev2_synth.$(rev2_synth_key): | $(REV2_SRC_STAMP)
	rm -f $(STAMPS)/rev2_synth.* && rm -rf $(REV2_SYNTH) && mkdir -p $(REV2_SYNTH) $(STAMPS)
	export SYNTH_OUT_DIR=$(abspath $(REV2_SYNTH)) SYNTH_TOP=dru SYNTH_SDC=$(abspath $(SDC)) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_SOURCES="$$(for file in $$($(REV2_SOURCES)); do realpath $$file; done)"; \
	  $(call synth_command,$(abspath $(REV2_SYNTH)))
	touch $@

# the change on the base's hand-off database, then its reports, as the
# base's own ECO stage has them
rev2-eco: $(STAMPS)/rev2.$(rev2_key)
$(STAMPS)/rev2.$(rev2_key): | $(STAMPS)/eco.$(eco_key)
	rm -f $(STAMPS)/rev2.*
	rm -rf $(REV2_RESULTS) && mkdir -p $(REV2_RESULTS) $(BUILD_PATH)/reports
	$(ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(CURDIR)/flow/rev2_eco.tcl RUN_LOG_NAME_STEM=6_rev2 \
	  REV2_BASE_ODB=$(ECO_RESULTS)/6_final.odb REV2_RECORD=$(abspath $(REV2_RECORD))
	$(ORFS) FLOW_VARIANT=rev2 do-6_final.sdc do-6_report do-gds
	cp $(REV2_RESULTS)/6_final.def $(REV2_DEF)
	$(ORFS) FLOW_VARIANT=rev2 run OPENROAD_EXE="$(EXTRACT_EXE)" RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
	  RUN_LOG_NAME_STEM=6_extract STAGE_DEF=$(REV2_DEF) STAGE_SPEF=$(REV2_RESULTS)/6_timing.spef
	$(ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_timing \
	  STAGE_PARASITICS=spef STAGE_ODB=$(REV2_RESULTS)/6_final.odb STAGE_SDC=$(REV2_RESULTS)/6_final.sdc \
	  STAGE_SPEF=$(REV2_RESULTS)/6_timing.spef TIMING_REPORT=$(BUILD_PATH)/reports/rev2_timing.rpt
	$(ORFS) run OPENROAD_EXE="$(PICTURE_EXE)" QT_QPA_PLATFORM=offscreen \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=6_rev2_picture \
	  STAGE_DEF=$(REV2_DEF) PICTURE=$(BUILD_PATH)/reports/rev2.png
	touch $@

# slack of the changed paths on the base and on revision 2, each with the
# parasitics of its own sign-off run
.PHONY: rev2-changed-paths
REV2_SIGNOFF_OUT ?= build/signoff/dru-rev2
rev2-changed-paths:
	$(ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(CURDIR)/flow/changed_paths.tcl RUN_LOG_NAME_STEM=6_changed_base \
	  CHANGED_ODB=$(ECO_RESULTS)/6_final.odb CHANGED_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics \
	  CHANGED_REPORT=$(BUILD_PATH)/reports/changed_paths_base.txt CHANGED_RECORD=$(REV2_RECORD)
	$(ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(CURDIR)/flow/changed_paths.tcl RUN_LOG_NAME_STEM=6_changed_rev2 \
	  CHANGED_ODB=$(REV2_RESULTS)/6_final.odb CHANGED_SPEF_DIR=$(abspath $(REV2_SIGNOFF_OUT))/parasitics \
	  CHANGED_REPORT=$(BUILD_PATH)/reports/changed_paths_rev2.txt CHANGED_RECORD=$(REV2_RECORD)
	cat $(BUILD_PATH)/reports/changed_paths_base.txt $(BUILD_PATH)/reports/changed_paths_rev2.txt

# the hand-off views of revision 2, from its own database
REV2_VIEWS = $(BUILD_PATH)/views-rev2
REV2_CHECKS = build/checks/rev2
REV2_CHECKS_MASKS = $(REV2_CHECKS)/mask_changes.txt
rev2-layout: rev2-synth rev2-eco
	$(MAKE) --no-print-directory views-build VIEWS=$(REV2_VIEWS) VIEW_RESULTS=$(REV2_RESULTS) VIEW_VARIANT=views_rev2

# The sign-off of revision 2 as of the base: the whole run, the BIST load,
# and the project's own checks on its layout, with the patched copy's
# harnesses where the revision changes what they read.
rev2-signoff: rev2-layout
	status=0; \
	$(MAKE) --no-print-directory rev2-signoff-run || status=1; \
	$(MAKE) --no-print-directory rev2-signoff-bist-load || status=1; \
	$(MAKE) --no-print-directory rev2-signoff-own || status=1; \
	exit $$status

rev2-signoff-run: macro-views rev2-src
	$(SIGNOFF) run signoff/dru_rev2.toml --out $(REV2_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

rev2-signoff-bist-load: macro-views rev2-src
	$(SIGNOFF) run signoff/dru_rev2.toml -D power_run="+test=bist_pass +cases=$(REV2_SRC)/tests/cases" \
	  -D power_from=bist_start_ns -D power_to=bist_end_ns --only power,ir --out $(REV2_SIGNOFF_OUT)-bist -j $(SIGNOFF_JOBS)

rev2-signoff-own: rev2-src
	$(PYTHON) scripts/check_floorplan.py --def $(REV2_DEF) --config flow/config.mk --stage final --used-spares $(REV2_RECORD)
	mkdir -p $(REV2_CHECKS)
	$(PYTHON) scripts/mask_changes.py --base $(FINAL_DEF) --changed $(REV2_DEF) \
	  --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef --hold M8 M9 V8 > $(REV2_CHECKS_MASKS); \
	  status=$$?; cat $(REV2_CHECKS_MASKS); exit $$status
	$(CHECK_TARGETS) --def $(REV2_DEF)
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(REV2_DEF) CHECKS=$(REV2_CHECKS) NETLIST=$(REV2_CHECKS)/scan_netlist/dru.v
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(REV2_NETLIST) CHECKS=$(REV2_CHECKS) \
	  XCHECK_SOURCES="--design $(REV2_SRC)/design.json --harness $(REV2_SRC)/tests/xcheck_tb.sv"
	$(MAKE) --no-print-directory views-check VIEWS=$(REV2_VIEWS) VIEW_RESULTS=$(REV2_RESULTS) VIEW_VARIANT=views_rev2
	$(MAKE) --no-print-directory bist-faults-netlist BIST_NETLIST=$(REV2_NETLIST) BIST_WORK=$(REV2_CHECKS)/bist \
	  BIST_SOURCES="--design $(REV2_SRC)/design.json --bench $(REV2_SRC)/tb/dru_tb.sv --harness $(REV2_SRC)/tests/bist_harness.sv \
	  --plusarg +cases=$(REV2_SRC)/tests/cases"
	$(MAKE) --no-print-directory power-classes POWER_RUN=$(REV2_SIGNOFF_OUT) POWER_DEF=$(REV2_DEF) CHECKS=$(REV2_CHECKS)
	$(MAKE) --no-print-directory scan-enable SCAN_ENABLE_RUN=$(REV2_SIGNOFF_OUT) SCAN_ENABLE_DEF=$(REV2_DEF) \
	  CHECKS=$(REV2_CHECKS)

# The cones that revision 2 changes: the base's synthesized netlist against
# the patched RTL, whose failing compare points are the registers whose next
# state the change reaches.
.PHONY: rev2-cones
rev2-cones: rev2-src synth
	rm -rf $(REV2)/cones
	mkdir -p $(REV2)
	-$(MAKE) --no-print-directory equiv-rev2-cones \
	  SOURCES="$$(for file in $$($(REV2_SOURCES)); do realpath --relative-to=. $$file; done)" > $(REV2)/cones.log 2>&1
	$(PYTHON) scripts/changed_cones.py $(REV2)/cones.log > $(REV2)/cones.txt; \
	  status=$$?; cat $(REV2)/cones.txt; exit $$status

.PHONY: equiv-rev2-cones
equiv-rev2-cones:
	mkdir -p $(REV2)/cones
	$(PYTHON) scripts/netlist_copy.py --input $(BUILD_PATH)/synth/dru.v --output $(REV2)/cones/base.v \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port))
	$(call equiv_command,$(REV2)/cones/check,$(REV2)/cones/base.v)

# each broken copy of the change's record must fail the floorplan check
.PHONY: rev2-floorplan-bad
rev2-floorplan-bad:
	$(PYTHON) tests/used_spares_bad.py --record $(REV2_RECORD) --work $(REV2_CHECKS)/used_spares_bad -- \
	  $(PYTHON) scripts/check_floorplan.py --def $(REV2_DEF) --config flow/config.mk --stage final


# each broken copy of the changed layout must fail the mask comparison
.PHONY: rev2-masks-bad
rev2-masks-bad:
	$(PYTHON) tests/mask_changes_bad.py --changed $(REV2_DEF) --work $(REV2_CHECKS)/masks_bad -- \
	  $(PYTHON) scripts/mask_changes.py --base $(FINAL_DEF) --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef --hold M8 M9 V8

# the spare clusters on revision 2's layout, those it uses in red, and the
# copy of the picture under doc/, small enough to commit
.PHONY: rev2-picture
REV2_PICTURE = $(BUILD_PATH)/reports/rev2_spares.png
rev2-picture: rev2-eco
	mkdir -p $(dir $(REV2_PICTURE))
	$(KLAYOUT_PYTHON) scripts/spares_picture.py --def $(REV2_DEF) --record $(REV2_RECORD) --out $(REV2_PICTURE)

doc/spares.png: rev2-picture
	convert $(REV2_PICTURE) -resize 900x -colors 48 +dither PNG8:$@
