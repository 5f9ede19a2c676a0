# keep the including Makefile's default goal
bist_default_goal := $(.DEFAULT_GOAL)

BIST_WORK ?= $(CHECKS)/bist
BIST_NETLIST ?= $(ECO_RESULTS)/6_final.v
BIST_THREADS ?= 3

# One stuck-at per macro, at its own address with bit 7 and other address
# bits set, on the lowest or the highest data bit, stuck at 0 or 1. The last
# one has bit 7 clear, so that a reported bit 7 stuck at 1 is caught too.
BIST_FAULTS ?= \
  u_sram_lb0_even:255:0:0 \
  u_sram_lb0_odd:129:127:1 \
  u_sram_lb1_even:194:0:1 \
  u_sram_lb1_odd:164:127:0 \
  u_sram_rt0_even:152:0:0 \
  u_sram_rt0_odd:144:63:1 \
  u_sram_rt1_even:224:63:0 \
  u_sram_rt1_odd:181:0:1 \
  u_sram_rt2_even:219:63:1 \
  u_sram_rt2_odd:254:0:0 \
  u_sram_lb0_even:106:64:1

# The line-buffer derivative's eight macros, each at its own address. The
# 256-bit words take their highest bit, a bit of the upper half, which a
# compare of 128 bits would miss, and a bit of the four pixels' width that
# the datapath always writes as 0.
BIST_FAULTS_LB256 = \
  u_sram_lb0:255:0:0 \
  u_sram_lb1:129:255:1 \
  u_sram_rt0_even:152:0:0 \
  u_sram_rt0_odd:144:63:1 \
  u_sram_rt1_even:224:63:0 \
  u_sram_rt1_odd:181:0:1 \
  u_sram_rt2_even:219:63:1 \
  u_sram_rt2_odd:254:0:0 \
  u_sram_lb1:106:128:1 \
  u_sram_lb0:194:250:1
BIST_WRAPPERS_LB256 = u_sram_lb0,-,u_sram_lb1,-,u_sram_rt0_even,u_sram_rt0_odd,u_sram_rt1_even,u_sram_rt1_odd,u_sram_rt2_even,u_sram_rt2_odd
BIST_MACRO_MODELS = $(if $(filter lb256,$(PART)),tb/fakeram7_256x256.v tb/models/fakeram_256x64.v,$(MACRO_MODELS))
ifeq ($(PART),lb256)
BIST_FAULTS = $(BIST_FAULTS_LB256)
BIST_PART = --design $(DESIGN_JSON) --wrappers $(BIST_WRAPPERS_LB256)
endif

# every run at the core clock's period, which the bench would otherwise take
# from its own default
BIST_FAULTS_CHECK = $(PYTHON) scripts/bist_faults.py --kit-models $(KIT_MODELS) --macro-model $(BIST_MACRO_MODELS) \
  --plusarg +period_ns=$(CLOCK_PERIOD_NS) $(BIST_PART)

.PHONY: bist-faults bist-faults-rtl bist-faults-netlist bist-faults-bad

bist-faults bist-faults-rtl bist-faults-netlist bist-faults-bad: THREADS = $(BIST_THREADS)

# the RTL, then the netlist, one after the other to keep to the thread count
bist-faults: bist-faults-rtl .WAIT bist-faults-netlist

bist-faults-rtl:
	$(BIST_FAULTS_CHECK) --files-list $(BIST_WORK)/rtl/files.f --pass-run --fault $(BIST_FAULTS) \
	  --command "$(call sim_4state_command,$(BIST_WORK)/rtl/files.f,bist_harness,1)"

bist-faults-netlist:
	$(BIST_FAULTS_CHECK) --files-list $(BIST_WORK)/netlist/files.f --netlist $(BIST_NETLIST) --pass-run --fault $(BIST_FAULTS) \
	  --command "$(call sim_4state_command,$(BIST_WORK)/netlist/files.f,bist_harness,1)"

# each broken copy must fail the check on a wrong report
bist-faults-bad:
	$(PYTHON) tests/bist_faults_bad.py --work $(BIST_WORK)/bad --netlist $(BIST_NETLIST) --part $(if $(filter lb256,$(PART)),lb256,wide) \
	  --command "$(call sim_4state_command,$(BIST_WORK)/bad/files.f,bist_harness,1)" \
	  -- $(BIST_FAULTS_CHECK) --files-list $(BIST_WORK)/bad/files.f

.DEFAULT_GOAL := $(bist_default_goal)
