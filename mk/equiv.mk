# keep the including Makefile's default goal
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV = build/equiv$(PART_TAG)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
THREADS ?= 4

# the placed layout, with scan flops swapped and chains stitched
EQUIV_DEF ?= $(BUILD_PATH)/dru_place.def
EQUIV_STAGES ?= $(BUILD_PATH)/synth/stages

# every clock of the block; scan held off, and its outputs are no function
EQUIV_TOP = dru
EQUIV_CLOCKS = clk pclk tck
EQUIV_CONSTANTS = scan_en=0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_WALL_SECONDS = 600

# the libraries of synthesis, at the slow corner
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,\
  $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
  $(foreach macro,$(DESIGN_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
EQUIV_LEF = $(EQUIV_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(EQUIV_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(DESIGN_MACROS),$(EQUIV_LEF_DIR)/$(macro).lef)

.PHONY: equiv equiv-netlist equiv-bad

# netlist of the placed layout, without taps and scan outputs
equiv-netlist: place
	mkdir -p $(EQUIV)/place
	LEF_FILES="$(EQUIV_LEF)" DEF_FILE=$(EQUIV_DEF) VERILOG_FILE=$(EQUIV)/place/dru.v \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/def_to_verilog.tcl > $(EQUIV)/place/write.log 2>&1
	$(PYTHON) scripts/netlist_copy.py --input $(EQUIV)/place/dru.v --output $(EQUIV)/place/dru_check.v \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --drop-unconnected 'TAPCELL_ASAP7_75t_\w+'
	@echo "equiv: $$(grep -c '^ *SDFH' $(EQUIV)/place/dru_check.v) scan flops, $$(grep -c '^ *DLLx1' $(EQUIV)/place/dru_check.v) lockup latches"

equiv: equiv-netlist
	$(call equiv_command,$(EQUIV)/place/check,$(EQUIV)/place/dru_check.v)

# gates of the placed netlist with two inputs exchanged must each fail
equiv-bad: equiv-netlist
	$(PYTHON) tests/equiv_bad.py --netlist $(EQUIV)/place/dru_check.v --work $(EQUIV)/bad -- \
	  $(call equiv_command,{work},{netlist})

# The released configuration's RTL against release 1.5's, both read without
# optimisation and proved register by register. The release's sources are
# taken from git into the build folder. Each side is flattened on its own,
# so no module needs another name. The proof passes at commit f5dfb20. The
# BIST start, its result, the status copy and the TAP's update edge have
# since been changed on purpose, so it no longer holds and is not part of
# make ci.
RTL_EQUIV = build/rtl-equiv
RTL_EQUIV_RELEASE = bac87fc
RTL_EQUIV_RELEASE_SOURCES = $(shell git show $(RTL_EQUIV_RELEASE):design.json | \
  $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
RTL_EQUIV_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_EQUIV_MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

.PHONY: rtl-equiv-release rtl-equiv rtl-equiv-bad

# the released configuration's macros, whatever the part
rtl-equiv rtl-equiv-bad: DESIGN_MACROS = $(RTL_EQUIV_MACROS)

rtl-equiv-release:
	rm -rf $(RTL_EQUIV)/release && mkdir -p $(RTL_EQUIV)/release
	test -n "$(RTL_EQUIV_RELEASE_SOURCES)"
	for source in $(RTL_EQUIV_RELEASE_SOURCES); do \
	  mkdir -p $(RTL_EQUIV)/release/$$(dirname $$source) && \
	  git show $(RTL_EQUIV_RELEASE):$$source > $(RTL_EQUIV)/release/$$source || exit 1; \
	done

rtl-equiv: rtl-equiv-release
	$(call rtl_equiv_command,$(RTL_EQUIV)/check,$(addprefix $(RTL_EQUIV)/release/,$(RTL_EQUIV_RELEASE_SOURCES)),$(RTL_EQUIV_SOURCES))

# a copy of the sources with one bit of a constant changed must fail
rtl-equiv-bad: rtl-equiv-release
	$(PYTHON) tests/rtl_equiv_bad.py --work $(RTL_EQUIV)/bad $(foreach source,$(RTL_EQUIV_SOURCES),--source $(source)) -- \
	  $(call rtl_equiv_command,{work},$(addprefix $(RTL_EQUIV)/release/,$(RTL_EQUIV_RELEASE_SOURCES)),$(addprefix {tree}/,$(RTL_EQUIV_SOURCES)))

.DEFAULT_GOAL := $(equiv_default_goal)
