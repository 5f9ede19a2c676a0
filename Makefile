# The part: the 1.3 part (2:1 outline) by default, PART=square for the
# square derivative, PART=lb256 for the line-buffer derivative. Each part's
# outputs lie in folders of its own name.
PART ?= wide
PARTS = wide square lb256
PART_TAG = $(if $(filter wide,$(PART)),,-$(PART))
PART_NAME = dru$(subst -,_,$(PART_TAG))
FLOW_CONFIG = $(if $(filter wide,$(PART)),flow/config.mk,flow/$(PART).mk)
ifeq ($(wildcard $(FLOW_CONFIG)),)
$(error no flow settings $(FLOW_CONFIG) for PART=$(PART))
endif
SIGNOFF_CONFIG = signoff/$(PART_NAME).toml
# the square part is the 2:1 part's RTL in another outline
DESIGN_JSON = $(if $(filter lb256,$(PART)),design_lb256.json,design.json)
BIST_CONFIG = signoff/$(PART_NAME)_bist.toml
BUILD ?= build/flow$(PART_TAG)
BUILD_PATH = $(abspath $(BUILD))
RESULTS = $(BUILD_PATH)/results/asap7/dru/base
STAMPS = $(BUILD_PATH)/stamps

include tools/tools.mk
include mk/checks.mk
include mk/equiv.mk
include mk/ci.mk
include mk/signoff.mk
include mk/views.mk
include mk/bist.mk
include mk/power.mk
include mk/paths.mk
include mk/scan_enable.mk
include mk/clock_tree.mk
include mk/hold_buffers.mk
include mk/lockstep.mk
include mk/wire_delay.mk
include mk/formal.mk
include mk/congestion.mk

SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# the description's defines, as NAME=VALUE, and its macros
DESIGN_DEFINES := $(shell python3 -c 'import json; defines = json.load(open("$(DESIGN_JSON)")).get("defines") or []; \
  print(" ".join(f"{name}={value}" for name, value in defines.items()) if isinstance(defines, dict) else " ".join(defines))')
DESIGN_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
SDC ?= constraints/func.sdc
CLOCK_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk"))')
export SYNTH_PARAMETERS ?=

FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(BUILD_PATH) FLOW_BUILD=$(BUILD_PATH) \
  SDC_FILE=$(abspath $(SDC)) SYNTH_NETLIST_FILES=$(BUILD_PATH)/synth/dru.v

# A stage runs again when the content of its inputs, or of an earlier
# stage's inputs, changes: each stamp is named by a hash of them.
content_key = $(shell (echo '$(2)'; cat $(1)) 2>/dev/null | sha256sum | cut -c1-16)

synth_key := $(call content_key,$(SOURCES) $(SDC) $(wildcard constraints/*) tools/synth.tcl tools/tools.mk,$(SOURCES) $(SYNTH_PARAMETERS) $(SYNTH_VT) $(DESIGN_DEFINES) $(DESIGN_MACROS))
floorplan_key := $(call content_key,$(sort $(FLOW_CONFIG) flow/config.mk) flow/outline.tcl flow/floorplan.tcl flow/scan_common.tcl flow/scan_swap.tcl flow/pdn.tcl flow/write_def.tcl,$(synth_key))
place_key := $(call content_key,flow/scan_stitch.tcl flow/spares.tcl flow/spares_hold.tcl flow/report_timing.tcl flow/picture.tcl,$(floorplan_key))
cts_key := $(call content_key,$(sort $(FLOW_CONFIG) flow/config.mk) flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/modes.tcl,$(place_key))
route_key := $(call content_key,$(sort $(FLOW_CONFIG) flow/config.mk) flow/stage_report.tcl flow/global_route_modes.tcl,$(cts_key))
final_key := $(call content_key,$(sort $(FLOW_CONFIG) flow/config.mk) flow/layer_rc.tcl flow/picture.tcl flow/extract.tcl,$(route_key))

.PHONY: synth floorplan place cts grt route final eco gds check check-mutants signoff clean
synth: $(STAMPS)/synth.$(synth_key)
floorplan: $(STAMPS)/floorplan.$(floorplan_key)
place: $(STAMPS)/place.$(place_key)
cts: $(STAMPS)/cts.$(cts_key)
grt: $(STAMPS)/grt.$(route_key)
route: $(STAMPS)/route.$(route_key)
final: $(STAMPS)/final.$(final_key)

# synthesis
$(STAMPS)/synth.$(synth_key): export SYNTH_OUT_DIR = $(BUILD_PATH)/synth
$(STAMPS)/synth.$(synth_key): export SYNTH_TOP = dru
$(STAMPS)/synth.$(synth_key): export SYNTH_SDC = $(abspath $(SDC))
$(STAMPS)/synth.$(synth_key): export SYNTH_SOURCES = $(abspath $(SOURCES))
$(STAMPS)/synth.$(synth_key): export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
$(STAMPS)/synth.$(synth_key):
	rm -f $(STAMPS)/synth.* $(STAMPS)/floorplan.* $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.*
	rm -rf $(BUILD_PATH)/synth && mkdir -p $(BUILD_PATH)/synth $(STAMPS) $(RESULTS)
	$(call synth_command,$(BUILD_PATH)/synth)
	cp $(BUILD_PATH)/synth/dru.v $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

# floorplan, macros, scan swap, taps and power grid
$(STAMPS)/floorplan.$(floorplan_key): | $(STAMPS)/synth.$(synth_key)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.*
	$(ORFS) do-floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
	  STAGE_ODB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$(BUILD_PATH)/dru_floorplan.def
	touch $@

# placement, scan stitching after global placement
$(STAMPS)/place.$(place_key): | $(STAMPS)/floorplan.$(floorplan_key)
	rm -f $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.*
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_write_def \
	  STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DEF=$(BUILD_PATH)/dru_place.def
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  STAGE_ODB=$(RESULTS)/3_place.odb STAGE_SDC=$(RESULTS)/3_place.sdc \
	  TIMING_REPORT=$(BUILD_PATH)/reports/place_timing.rpt
	$(ORFS) run OPENROAD_EXE="$(PICTURE_EXE)" QT_QPA_PLATFORM=offscreen \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	  STAGE_DEF=$(BUILD_PATH)/dru_place.def PICTURE=$(BUILD_PATH)/reports/place.png
	touch $@

# later stages of the same flow
$(STAMPS)/cts.$(cts_key): | $(STAMPS)/place.$(place_key)
	rm -f $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.*
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=4_write_def \
	  STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$(BUILD_PATH)/dru_cts.def
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_timing STAGE_PARASITICS=placement \
	  STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_SDC=$(RESULTS)/4_cts.sdc \
	  TIMING_REPORT=$(BUILD_PATH)/reports/cts_timing.rpt
	touch $@

# global route judged on its own report, then detailed route and fill
$(STAMPS)/grt.$(route_key): | $(STAMPS)/cts.$(cts_key)
	rm -f $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/final.* $(STAMPS)/eco.*
	$(ORFS) do-5_1_grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_1_timing STAGE_PARASITICS=global_routing \
	  STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_SDC=$(RESULTS)/5_1_grt.sdc \
	  TIMING_REPORT=$(BUILD_PATH)/reports/grt_timing.rpt
	touch $@

$(STAMPS)/route.$(route_key): | $(STAMPS)/grt.$(route_key)
	rm -f $(STAMPS)/route.* $(STAMPS)/final.* $(STAMPS)/eco.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, DEF, netlist, parasitics and the merged GDS. The stage
# report reads parasitics that the sign-off extraction engine makes of the
# DEF, because the router's own extraction gives the wires more capacitance.
$(STAMPS)/final.$(final_key): | $(STAMPS)/route.$(route_key)
	rm -f $(STAMPS)/final.* $(STAMPS)/eco.*
	$(ORFS) do-final
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.def $(BUILD_PATH)/dru_final.def
	$(ORFS) run OPENROAD_EXE="$(EXTRACT_EXE)" RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=6_extract \
	  STAGE_DEF=$(BUILD_PATH)/dru_final.def STAGE_SPEF=$(RESULTS)/6_timing.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_timing STAGE_PARASITICS=spef \
	  STAGE_ODB=$(RESULTS)/6_final.odb STAGE_SDC=$(RESULTS)/6_final.sdc STAGE_SPEF=$(RESULTS)/6_timing.spef \
	  TIMING_REPORT=$(BUILD_PATH)/reports/final_timing.rpt
	$(ORFS) run OPENROAD_EXE="$(PICTURE_EXE)" QT_QPA_PLATFORM=offscreen \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture \
	  STAGE_DEF=$(BUILD_PATH)/dru_final.def PICTURE=$(BUILD_PATH)/reports/final.png
	touch $@

# ECO on the routed database, as a variant of its own: repair every mode
# with the parasitics of a sign-off timing run on this very layout, route the
# touched nets, refill
ECO_RESULTS = $(BUILD_PATH)/results/asap7/dru/eco
ECO_TIMING_RUN ?= build/signoff-slack$(PART_TAG)
ECO_SPEF_DIR = $(ECO_TIMING_RUN)/parasitics
ECO_READY = $(PYTHON) scripts/parasitics_ready.py --run $(ECO_TIMING_RUN) --layout $(BUILD_PATH)/dru_final.def
# The ECO mends the ends under 18 ps of hold, 3 ps over the target for what
# its own routing changes, and keeps 50 ps of setup in hand. Paths from the
# ports get 3 ps more, for their budgets' reference register.
ECO_MARGINS = ECO_SETUP_MARGIN=50 ECO_HOLD_MARGIN=18 ECO_PORT_HOLD_MARGIN=21
eco_key := $(call content_key,flow/eco.tcl flow/modes.tcl $(wildcard constraints/*) $(wildcard $(ECO_TIMING_RUN)/report.json),$(final_key) $(ECO_MARGINS))

eco: $(STAMPS)/eco.$(eco_key)
$(STAMPS)/eco.$(eco_key): | $(STAMPS)/final.$(final_key)
	rm -f $(STAMPS)/eco.*
	$(ECO_READY)
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_ODB=$(RESULTS)/6_final.odb ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
	  $(ECO_MARGINS)
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(BUILD_PATH)/dru_eco.def
	$(ORFS) FLOW_VARIANT=eco run OPENROAD_EXE="$(EXTRACT_EXE)" RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
	  RUN_LOG_NAME_STEM=6_extract STAGE_DEF=$(BUILD_PATH)/dru_eco.def STAGE_SPEF=$(ECO_RESULTS)/6_timing.spef
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_timing \
	  STAGE_PARASITICS=spef STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_SDC=$(ECO_RESULTS)/6_final.sdc \
	  STAGE_SPEF=$(ECO_RESULTS)/6_timing.spef TIMING_REPORT=$(BUILD_PATH)/reports/eco_timing.rpt
	$(ORFS) run OPENROAD_EXE="$(PICTURE_EXE)" QT_QPA_PLATFORM=offscreen \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=6_eco_picture \
	  STAGE_DEF=$(BUILD_PATH)/dru_eco.def PICTURE=$(BUILD_PATH)/reports/eco.png
	touch $@

# every setup end under 200 ps at the slow corner, after placement or global
# routing, grouped by register bank
ENDPOINT_SLACK_LIMIT_PS ?= 200
.PHONY: place-endpoints route-endpoints eco-endpoints
place-endpoints: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/endpoint_slack.tcl RUN_LOG_NAME_STEM=3_endpoints STAGE_PARASITICS=placement \
	  STAGE_ODB=$(RESULTS)/3_place.odb STAGE_SDC=$(RESULTS)/3_place.sdc ENDPOINT_SLACK_LIMIT_PS=$(ENDPOINT_SLACK_LIMIT_PS) \
	  ENDPOINT_REPORT=$(BUILD_PATH)/reports/place_endpoints.rpt
	$(PYTHON) scripts/slack_groups.py $(BUILD_PATH)/reports/place_endpoints.rpt

route-endpoints: grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/endpoint_slack.tcl RUN_LOG_NAME_STEM=5_endpoints STAGE_PARASITICS=global_routing \
	  STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_SDC=$(RESULTS)/5_1_grt.sdc ENDPOINT_SLACK_LIMIT_PS=$(ENDPOINT_SLACK_LIMIT_PS) \
	  ENDPOINT_REPORT=$(BUILD_PATH)/reports/grt_endpoints.rpt
	$(PYTHON) scripts/slack_groups.py $(BUILD_PATH)/reports/grt_endpoints.rpt

# worst setup slack into the index stage of the check and the count of the
# window's gate enables, after placement and after global routing
.PHONY: place-index-slack route-index-slack
place-index-slack: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/index_slack.tcl RUN_LOG_NAME_STEM=3_index_slack STAGE_PARASITICS=placement \
	  STAGE_ODB=$(RESULTS)/3_place.odb STAGE_SDC=$(RESULTS)/3_place.sdc \
	  INDEX_REPORT=$(BUILD_PATH)/reports/place_index_slack.rpt > $(BUILD_PATH)/index_slack.log 2>&1 \
	  || { tail -5 $(BUILD_PATH)/index_slack.log; exit 1; }
	grep '^index slack:' $(BUILD_PATH)/reports/place_index_slack.rpt

route-index-slack: grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/index_slack.tcl RUN_LOG_NAME_STEM=5_index_slack STAGE_PARASITICS=global_routing \
	  STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_SDC=$(RESULTS)/5_1_grt.sdc \
	  INDEX_REPORT=$(BUILD_PATH)/reports/grt_index_slack.rpt > $(BUILD_PATH)/index_slack.log 2>&1 \
	  || { tail -5 $(BUILD_PATH)/index_slack.log; exit 1; }
	grep '^index slack:' $(BUILD_PATH)/reports/grt_index_slack.rpt

# the same on the hand-off layout, with the parasitics of the sign-off engine
eco-endpoints: eco
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/endpoint_slack.tcl RUN_LOG_NAME_STEM=6_endpoints \
	  STAGE_PARASITICS=spef STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_SDC=$(ECO_RESULTS)/6_final.sdc \
	  STAGE_SPEF=$(ECO_RESULTS)/6_timing.spef ENDPOINT_SLACK_LIMIT_PS=$(ENDPOINT_SLACK_LIMIT_PS) \
	  ENDPOINT_REPORT=$(BUILD_PATH)/reports/eco_endpoints.rpt
	$(PYTHON) scripts/slack_groups.py $(BUILD_PATH)/reports/eco_endpoints.rpt

# the hand-off layout
gds: eco

# the README's pictures of the part's hand-off layout and of the spare
# clusters over its floorplan, small enough to commit
SPARES_PICTURE = $(BUILD_PATH)/reports/spares.png
.PHONY: pictures
pictures: eco
	convert $(BUILD_PATH)/reports/eco.png -resize 820x -colors 48 +dither PNG8:doc/layout$(PART_TAG).png
	$(KLAYOUT_PYTHON) scripts/spares_picture.py --def $(FINAL_DEF) --out $(SPARES_PICTURE)
	convert $(SPARES_PICTURE) -resize 900x -colors 48 +dither PNG8:doc/spares$(PART_TAG).png

# The placed design's die against the part's slot, and its utilization
# against OUTLINE_UTIL_MAX, after the floorplan's report of the outline that
# the synthesized netlist derives. The bad inputs grow the die by two rows
# or by one site, or add cell area 0.5 um2 over the room that the check
# reports. The room less 0.5 um2 must still pass.
OUTLINE_LOGS = $(BUILD_PATH)/logs/asap7/dru/base
outline_check = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline_check.tcl RUN_LOG_NAME_STEM=3_outline \
  STAGE_ODB=$(RESULTS)/3_place.odb $(1) > $(2) 2>&1
OUTLINE_BAD_DIES = "0 0.54" "0.054 0"
.PHONY: outline outline-bad
outline: place
	grep -h '^outline:' $(OUTLINE_LOGS)/2_1_floorplan.log
	$(call outline_check,,$(BUILD_PATH)/outline.log); status=$$?; grep '^outline:' $(BUILD_PATH)/outline.log; exit $$status

outline-bad: place
	for growth in $(OUTLINE_BAD_DIES); do \
	  if $(call outline_check,"OUTLINE_EXTRA_DIE_UM=$$growth",$(BUILD_PATH)/outline_bad.log); then \
	    echo "outline: die grown by $$growth um not caught"; exit 1; \
	  fi; \
	  grep "^outline: die .*not the slot's" $(BUILD_PATH)/outline_bad.log || exit 1; \
	done
	$(call outline_check,,$(BUILD_PATH)/outline_bad.log)
	room=$$(sed -n 's/^outline: utilization .*(room \([0-9.]*\) um2)$$/\1/p' $(BUILD_PATH)/outline_bad.log); \
	test -n "$$room" || { echo "outline: no room in the check's report"; exit 1; }; \
	over=$$(awk "BEGIN { print $$room + 0.5 }"); \
	under=$$(awk "BEGIN { print $$room - 0.5 }"); \
	if $(call outline_check,OUTLINE_EXTRA_CELL_AREA=$$over,$(BUILD_PATH)/outline_bad.log); then \
	  echo "outline: $$over um2 of cells not caught"; exit 1; \
	fi; \
	grep '^outline: utilization .*over the limit' $(BUILD_PATH)/outline_bad.log || exit 1; \
	$(call outline_check,OUTLINE_EXTRA_CELL_AREA=$$under,$(BUILD_PATH)/outline_bad.log) || \
	  { echo "outline: $$under um2 of cells failed under the limit"; exit 1; }; \
	grep '^outline: utilization' $(BUILD_PATH)/outline_bad.log

# floorplan and scan targets on the placed design
check: place
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_PATH)/dru_place.def --config $(FLOW_CONFIG)

# each broken copy of the placed design must fail the check with a finding
# that the design itself does not have
check-mutants: place
	$(PYTHON) tests/make_bad_floorplan.py --def $(BUILD_PATH)/dru_place.def --out $(BUILD_PATH)/mutants \
	  --config $(FLOW_CONFIG)
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_PATH)/dru_place.def --config $(FLOW_CONFIG) \
	  | grep '^FAIL' | sort > $(BUILD_PATH)/mutants/design.fail || true
	for mutant in $(BUILD_PATH)/mutants/*.def; do \
	  $(PYTHON) scripts/check_floorplan.py --def $$mutant --config $(FLOW_CONFIG) > $$mutant.log; \
	  grep '^FAIL' $$mutant.log | sort | comm -13 $(BUILD_PATH)/mutants/design.fail - > $$mutant.new; \
	  if [ ! -s $$mutant.new ]; then echo "$$mutant: not caught"; exit 1; fi; \
	  echo "$$mutant: caught"; cat $$mutant.new; \
	done

clean:
	rm -rf $(BUILD_PATH)
