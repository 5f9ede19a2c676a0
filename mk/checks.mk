# keep the including Makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS = build/checks$(PART_TAG)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
VERILATOR ?= $(SCAN_SIM_EXE)
YOSYS_EXE ?= yosys
THREADS ?= 4

KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBERTY = $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(KIT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
# the part's macros: locked models under tb/models, the 256x256's beside the bench
MACRO_MODELS = $(foreach macro,$(DESIGN_MACROS),$(firstword $(wildcard tb/models/$(macro).v tb/$(macro).v) tb/models/$(macro).v))

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad parasitics-bad checks-bad

# scan shift through every chain, by default on a netlist written from the
# final layout, or from the placed one before routing
OPENROAD ?= openroad
KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
KIT_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(DESIGN_MACROS),$(KIT_LEF_DIR)/$(macro).lef)
SCAN_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def) $(BUILD_PATH)/dru_place.def)
NETLIST ?= $(CHECKS)/scan_netlist/dru.v
CHAINS ?= $(BUILD_PATH)/scan/chains.txt
SCAN_OFF_CHAIN = 'u_reset_sync_*.clear_*' 'u_tap.*' 'spare_*'
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(KIT_LIBERTY) --macro-model $(MACRO_MODELS) \
  --allow-off-chain $(SCAN_OFF_CHAIN) --verilator "$(VERILATOR)" --yosys "$(YOSYS_EXE)" --threads $(THREADS)

$(CHECKS)/scan_netlist/dru.v: $(SCAN_DEF)
	mkdir -p $(@D)
	LEF_FILES="$(KIT_LEF)" DEF_FILE=$< VERILOG_FILE=$@ \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/def_to_verilog.tcl > $(@D)/write.log 2>&1

scan-shift: $(NETLIST) $(CHAINS)
	$(SCAN_SHIFT) --netlist $(NETLIST) --chains $(CHAINS) --work $(CHECKS)/scan_shift

scan-shift-bad: $(NETLIST) $(CHAINS)
	$(PYTHON) tests/scan_shift_bad.py --netlist $(NETLIST) --chains $(CHAINS) --work $(CHECKS)/scan_shift_bad -- $(SCAN_SHIFT)

# no unknown control output after reset, RTL and optionally a netlist
XCHECK = $(PYTHON) scripts/xcheck.py --kit-models $(KIT_MODELS) --macro-model $(MACRO_MODELS) \
  --design $(DESIGN_JSON) $(foreach define,$(DESIGN_DEFINES),--define $(define))

xcheck:
	$(XCHECK) --files-list $(CHECKS)/xcheck/rtl/files.f \
	  --command "$(call sim_4state_command,$(CHECKS)/xcheck/rtl/files.f,xcheck_tb,1)"
	$(if $(XCHECK_NETLIST),$(XCHECK) --netlist $(XCHECK_NETLIST) --files-list $(CHECKS)/xcheck/netlist/files.f \
	  --command "$(call sim_4state_command,$(CHECKS)/xcheck/netlist/files.f,xcheck_tb,1)")

xcheck-bad:
	$(PYTHON) tests/xcheck_bad.py --work $(CHECKS)/xcheck_bad -- $(XCHECK) --files-list $(CHECKS)/xcheck_bad/files.f \
	  --command "$(call sim_4state_command,$(CHECKS)/xcheck_bad/files.f,xcheck_tb,1)"

# the ECO's parasitics must be those of the layout that it edits
parasitics-bad:
	$(PYTHON) tests/parasitics_ready_bad.py

checks-bad: scan-shift-bad xcheck-bad parasitics-bad

.DEFAULT_GOAL := $(checks_default_goal)
