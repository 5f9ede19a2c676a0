# tool paths and calls for the top Makefile and the layout flow
SYNTH_EXE ?= /usr/local/bin/gatesyn
export OPENROAD_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= /usr/local/bin/openroad
EXTRACT_EXE ?= /usr/local/bin/openroad
PYTHON ?= python3

THREADS ?= 4

# Synthesis and the layout run at one thread count whatever THREADS is,
# since their results can depend on it.
BUILD_THREADS ?= 6
export NUM_CORES = $(BUILD_THREADS)
export SYNTH_THREADS = $(BUILD_THREADS)

export SYNTH_VT ?= LVT RVT SLVT
# the macros and defines of the part's design description
export SYNTH_MACROS = $(DESIGN_MACROS)
export SYNTH_DEFINES = $(DESIGN_DEFINES)
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*
export SYNTH_PARAMETERS ?=

# synthesis: run in the output folder, with its log beside it
synth_command = cd $(1) && $(SYNTH_EXE) --run-record run.json $(CURDIR)/tools/synth.tcl > synth.log 2>&1

# one session of the router on a script
pnr_command = $(OPENROAD_EXE) -threads $(THREADS) -exit $(1)

picture_command = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -threads $(THREADS) -no_splash -exit $(1)

# four-state simulation of a file list: $(call sim_4state_command,LIST,TOP,SEED)
SIM_4STATE_EXE ?= /usr/local/bin/poppy
sim_4state_command = $(SIM_4STATE_EXE) sim -f $(1) -nospecify --top $(2) --seed $(3) --threads $(THREADS)

# equivalence of a netlist with the RTL: $(call equiv_command,WORK,NETLIST),
# with the design's settings in the EQUIV_ variables
EQUIV_EXE ?= /usr/local/bin/eqcheck
equiv_command = env SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) $(CURDIR)/tools/equiv.sh \
  --work $(1) --netlist $(2) --stages $(EQUIV_STAGES) --top $(EQUIV_TOP) --threads $(THREADS) \
  --wall $(EQUIV_WALL_SECONDS) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
  $(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) $(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) \
  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
  $(foreach parameter,$(SYNTH_PARAMETERS),--parameter $(parameter)) \
  $(foreach define,$(SYNTH_DEFINES),--define $(define)) \
  $(foreach source,$(abspath $(SOURCES)),--source $(source))

# equivalence of two versions of the RTL, both read without optimisation:
# $(call rtl_equiv_command,WORK,GOLDEN SOURCES,CANDIDATE SOURCES), with the
# block's settings in the EQUIV_ variables
rtl_equiv_command = env SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) $(CURDIR)/tools/rtl_equiv.sh \
  --work $(1) --top $(EQUIV_TOP) --threads $(THREADS) --wall $(EQUIV_WALL_SECONDS) \
  $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) $(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) \
  $(foreach source,$(2),--golden $(source)) $(foreach source,$(3),--candidate $(source))

# Options of the router's own that the layout settings name by purpose: the
# clock tree's skew bound (CTS_MAX_SKEW, in ps) and the stage reports' timer
# settings.
export CTS_TOOL_ARGS = -max_skew $$(CTS_MAX_SKEW)
export TIMER_SETTINGS_TCL = $(CURDIR)/tools/timing.tcl

# The router's hold repair pads the ends that meet its margin narrowly
# unless it is told to mend only those that miss it.
export HOLD_REPAIR_ARGS = -hold_missed_only

# the simulator's Verilator-compatible compile, for the scan shift simulation
SCAN_SIM_EXE ?= /usr/local/bin/poppy verilate
