.PHONY: worst-paths worst-paths-bad

# worst setup and hold path of every mode at the slow and fast corner, from
# the timing reports of a sign-off run
WORST_PATHS_RUN ?= $(SIGNOFF_OUT)
WORST_PATHS_LABEL ?= $(WORST_PATHS_RUN)
WORST_PATHS_OUT ?= $(CHECKS)/worst_paths.txt
WORST_PATHS = $(PYTHON) scripts/worst_paths.py

worst-paths:
	$(WORST_PATHS) --run $(WORST_PATHS_RUN) --label "$(WORST_PATHS_LABEL)" --out $(WORST_PATHS_OUT)

# each broken copy of the run's reports must stop the generator
worst-paths-bad:
	$(PYTHON) tests/worst_paths_bad.py --run $(WORST_PATHS_RUN) --work $(CHECKS)/worst_paths_bad -- $(WORST_PATHS)

# Every path into one pin: the worst setup path at the slow corner and the
# shortest path from each start point at the fast corner, with both clocks
# expanded, on a routed database with a sign-off run's parasitics. The delay
# of each cell in TRACE_CELLS is given at both corners.
TRACE_RUN ?= $(SIGNOFF_OUT)
TRACE_ODB ?= $(ECO_RESULTS)/6_final.odb
TRACE_SDC ?= constraints/func.sdc
TRACE_CELLS ?=
TRACE_REPORT ?= $(CHECKS)/endpoint_trace.rpt
.PHONY: endpoint-trace
endpoint-trace:
	test -n "$(TRACE_PIN)" || { echo "endpoint-trace: TRACE_PIN is not set"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/endpoint_trace.tcl RUN_LOG_NAME_STEM=trace \
	  STAGE_ODB=$(abspath $(TRACE_ODB)) STAGE_SDC=$(abspath $(TRACE_SDC)) \
	  TRACE_SPEF_SLOW=$(abspath $(TRACE_RUN))/parasitics/SS.spef TRACE_SPEF_FAST=$(abspath $(TRACE_RUN))/parasitics/FF.spef \
	  TRACE_PIN='$(TRACE_PIN)' TRACE_CELLS='$(TRACE_CELLS)' TRACE_REPORT=$(abspath $(TRACE_REPORT)) \
	  > $(basename $(TRACE_REPORT)).log 2>&1 || { tail -5 $(basename $(TRACE_REPORT)).log; exit 1; }
	grep -c 'slack' $(TRACE_REPORT)
