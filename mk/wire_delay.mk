# keep the including Makefile's default goal
wire_delay_default_goal := $(.DEFAULT_GOAL)

WIRE_DELAY = build/wire_delay
WIRE_DELAY_TOLERANCE ?= 0.5
WIRE_DELAY_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
WIRE_DELAY_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
WIRE_DELAY_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
WIRE_DELAY_CHECK = $(PYTHON) scripts/wire_delay.py --tolerance $(WIRE_DELAY_TOLERANCE)

.PHONY: wire-delay wire-delay-bad

wire-delay wire-delay-bad: THREADS = 1

# the specification's Wire delay table, timed again by the router
wire-delay:
	mkdir -p $(WIRE_DELAY)/run
	WIRE_DELAY_WORK=$(WIRE_DELAY)/run WIRE_DELAY_RC=$(WIRE_DELAY_RC) WIRE_DELAY_LIBERTY=$(WIRE_DELAY_LIBERTY) WIRE_DELAY_LEF="$(WIRE_DELAY_LEF)" \
	  $(call pnr_command,flow/wire_delay.tcl) > $(WIRE_DELAY)/run/wire_delay.log 2>&1 \
	  || { tail -20 $(WIRE_DELAY)/run/wire_delay.log; exit 1; }
	$(WIRE_DELAY_CHECK) --spec doc/specification.rst --log $(WIRE_DELAY)/run/wire_delay.log

# broken copies of the table and of the layer settings must each fail
wire-delay-bad: wire-delay
	$(PYTHON) tests/wire_delay_bad.py --work $(WIRE_DELAY)/bad --spec doc/specification.rst \
	  --log $(WIRE_DELAY)/run/wire_delay.log --rc $(WIRE_DELAY_RC) \
	  --router "env WIRE_DELAY_WORK={work} WIRE_DELAY_RC={rc} WIRE_DELAY_LIBERTY=$(WIRE_DELAY_LIBERTY) WIRE_DELAY_LEF='$(WIRE_DELAY_LEF)' $(call pnr_command,flow/wire_delay.tcl)" \
	  -- $(WIRE_DELAY_CHECK)

.DEFAULT_GOAL := $(wire_delay_default_goal)
