CI_OUT ?= build/ci$(PART_TAG)
SIGNOFF ?= signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-parts ci-flow ci-claims place-checks early macro-views

# sign-off views of every part's macros without their power groups
VIEW_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x256
MACRO_VIEWS = $(foreach macro,$(VIEW_MACROS),build/views/$(macro).lib)
macro-views: $(MACRO_VIEWS)
$(MACRO_VIEWS) &: scripts/strip_macro_power.py
	$(PYTHON) scripts/strip_macro_power.py --out build/views $(VIEW_MACROS)

ci: ci-function ci-parts ci-claims

# the three parts' flows side by side, each log shown when all are done
CI_LOGS = build/ci-logs
ci-parts: macro-views
	mkdir -p $(CI_LOGS)
	status=0; \
	$(MAKE) --no-print-directory ci-flow PART=square > $(CI_LOGS)/square.log 2>&1 & square=$$!; \
	$(MAKE) --no-print-directory ci-flow PART=lb256 > $(CI_LOGS)/lb256.log 2>&1 & lb256=$$!; \
	$(MAKE) --no-print-directory ci-flow PART=wide > $(CI_LOGS)/wide.log 2>&1 || status=1; \
	wait $$square || status=1; \
	wait $$lb256 || status=1; \
	cat $(CI_LOGS)/wide.log $(CI_LOGS)/square.log $(CI_LOGS)/lb256.log; \
	exit $$status

# the side-by-side simulations, the bench's head-copy, window and
# line-buffer word counts and the wire delay table, each with the broken
# inputs that it must fail
ci-claims: lockstep lockstep-bad head-cover head-cover-bad window-cover window-cover-bad word-cover word-cover-bad \
  wire-delay wire-delay-bad

# the bench, and the checks that need only the sources, on the released
# parts' design description, and the derivative's bench on its own (its
# coverage and mutants run in make signoff)
CI_FUNCTION_CHECKS_LB256 ?= design,bench
ci-function: macro-views
	mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/dru.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function -j $(THREADS) | tee $(CI_OUT)/function.log
	tail -1 $(CI_OUT)/function.log | grep -q 'SIGNOFF PARTIAL'
	$(SIGNOFF) run signoff/dru_lb256.toml --only $(CI_FUNCTION_CHECKS_LB256) --out $(CI_OUT)/function-lb256 -j $(THREADS) | tee $(CI_OUT)/function-lb256.log
	tail -1 $(CI_OUT)/function-lb256.log | grep -q 'SIGNOFF PARTIAL'

# the flow through placement, with its die and utilization held to the
# part's slot and limit, then held to its constraints, floorplan and scan
# targets, proved equal to the RTL, and judged early by the sign-off command
ci-flow: place outline outline-bad place-checks check check-mutants parasitics-bad equiv early

place-checks: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_checks \
	  STAGE_ODB=$(RESULTS)/3_place.odb CHECKED_SDC=$(abspath $(SDC))

early: place macro-views
	mkdir -p $(CI_OUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_PATH)/dru_place.def --out $(CI_OUT)/early -j $(THREADS) | tee $(CI_OUT)/early.log
	tail -1 $(CI_OUT)/early.log | grep -q 'SIGNOFF PARTIAL'
