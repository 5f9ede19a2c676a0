SIGNOFF_OUT ?= build/signoff/dru$(PART_TAG)
SIGNOFF_JOBS ?= 8
FINAL_DEF = $(BUILD_PATH)/dru_eco.def
FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
TARGET_LEF = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_TARGETS = $(PYTHON) scripts/check_targets.py $(foreach lef,$(TARGET_LEF),--lef $(lef))

.PHONY: bumps layout-frozen layout-frozen-bad signoff signoff-part signoff-checks signoff-layout signoff-run signoff-bist-load bist-window-bad signoff-own targets targets-bad check-commits check-commits-bad

# Every result from the sources for the three parts, then the sign-off
# command and the project's own checks on each. The three layouts are built
# side by side. The sign-off runs that renew the record go one after the
# other, and each part's BIST load and own checks run beside the next part's
# sign-off run. Each step runs even when an earlier verdict is not a pass,
# and the target fails at the end if any of them failed.
SIGNOFF_LOGS = build/signoff-logs
signoff: macro-views
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory signoff-layout PART=square > $(SIGNOFF_LOGS)/square_layout.log 2>&1 & square=$$!; \
	$(MAKE) --no-print-directory signoff-layout PART=lb256 > $(SIGNOFF_LOGS)/lb256_layout.log 2>&1 & lb256=$$!; \
	$(MAKE) --no-print-directory signoff-layout PART=wide || status=1; \
	wait $$square || status=1; \
	wait $$lb256 || status=1; \
	cat $(SIGNOFF_LOGS)/square_layout.log $(SIGNOFF_LOGS)/lb256_layout.log; \
	$(MAKE) --no-print-directory signoff-run PART=wide || status=1; \
	$(MAKE) --no-print-directory signoff-checks PART=wide > $(SIGNOFF_LOGS)/wide_checks.log 2>&1 & wide=$$!; \
	$(MAKE) --no-print-directory signoff-run PART=square || status=1; \
	$(MAKE) --no-print-directory signoff-checks PART=square > $(SIGNOFF_LOGS)/square_checks.log 2>&1 & square=$$!; \
	$(MAKE) --no-print-directory signoff-run PART=lb256 || status=1; \
	$(MAKE) --no-print-directory signoff-checks PART=lb256 || status=1; \
	wait $$wide || status=1; \
	wait $$square || status=1; \
	cat $(SIGNOFF_LOGS)/wide_checks.log $(SIGNOFF_LOGS)/square_checks.log; \
	$(MAKE) --no-print-directory check-commits || status=1; \
	exit $$status

# one part alone, PART=wide, square or lb256
signoff-part: signoff-layout
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# the all-macro BIST load beside the own checks, once the part's run is done
signoff-checks:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory signoff-bist-load > $(SIGNOFF_LOGS)/$(PART)_bist_load.log 2>&1 & load=$$!; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	wait $$load || status=1; \
	cat $(SIGNOFF_LOGS)/$(PART)_bist_load.log; \
	exit $$status

# The routed layout, the parasitics of a sign-off timing run on it for the
# ECO, then the ECO and the hand-off views. A slack verdict of that run lets
# the ECO go on, anything else stops it.
signoff-layout: macro-views
	$(MAKE) --no-print-directory final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=final -D variant=base --only parasitics,slack \
	  --out $(ECO_TIMING_RUN) -j $(SIGNOFF_JOBS); status=$$?; \
	  $(ECO_READY) && test $$status -le 1
	$(MAKE) --no-print-directory eco views

# The whole sign-off, with the dense-scene workload as the power load. It
# records its figures in runs/signoff.csv, unless SIGNOFF_RELEASE=--release
# applies the release bars, which compare them with that record instead.
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD = $(if $(SIGNOFF_RELEASE),,--record)
signoff-run: macro-views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

# Power and static drop with the all-macro BIST run as the load, held to the
# drop goal. The bench, the placement and the timing run too, since the
# goals check judges every goal of the configuration and they give the
# locked ones (the setup and hold goals among them).
# The window check holds the configuration's window inside the march.
signoff-bist-load: macro-views
	$(SIGNOFF) run $(BIST_CONFIG) --only bench,placement,parasitics,slack,power,ir,goals --out $(SIGNOFF_OUT)-bist -j $(SIGNOFF_JOBS)
	$(PYTHON) scripts/bist_window.py --run $(SIGNOFF_OUT)-bist --config $(BIST_CONFIG)

bist-window-bad:
	$(PYTHON) tests/bist_window_bad.py --run $(SIGNOFF_OUT)-bist --config $(BIST_CONFIG)

# targets that the sign-off command does not measure, on the final layout
signoff-own: targets layout-frozen
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --config $(FLOW_CONFIG) --stage final
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(FINAL_DEF)
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory views-check
	$(MAKE) --no-print-directory bist-faults BIST_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory power-classes POWER_RUN=$(SIGNOFF_OUT)
	$(MAKE) --no-print-directory scan-enable
	$(MAKE) --no-print-directory clock-tree

# the part's supply bumps, from the power grid of its floorplan
bumps: floorplan
	$(PYTHON) scripts/power_bumps.py $(BUILD_PATH)/dru_floorplan.def -o signoff/$(PART_NAME).bumps.toml

targets:
	$(CHECK_TARGETS) --def $(FINAL_DEF)

# Each hand-off DEF is held to that of its part's recorded run. A change
# that a part takes is signed off and renews its hash here.
FROZEN_DEF_SHA256_wide = 56aa6d86aef409195d5b2a4c5f501c5cc89f405fbe65a9aaa93f4729d3a05d79
FROZEN_DEF_SHA256_square = a55b03d831de84bb832b3bcf6871bd4f3795b0409a0cb217e4947f17e60e75a5
FROZEN_DEF_SHA256_lb256 = 2fcacb2c0ea0042c50676413b4c6641cccfd1ed72a41440f3d6915e8a5acd10e
FROZEN_DEF_SHA256 = $(FROZEN_DEF_SHA256_$(PART))
frozen_def_check = test -n "$(FROZEN_DEF_SHA256)" && digest=$$(sha256sum < $(1) | cut -d' ' -f1) && \
  echo "$(1): sha256 $$digest, frozen $(FROZEN_DEF_SHA256)" && test "$$digest" = "$(FROZEN_DEF_SHA256)"
layout-frozen:
	$(if $(FROZEN_DEF_SHA256),$(call frozen_def_check,$(FINAL_DEF)),@echo "layout-frozen: PART=$(PART) has no frozen layout")

# a copy with one coordinate moved must fail
layout-frozen-bad:
	mkdir -p $(CHECKS)
	sed '0,/PLACED ( \([0-9]*\)/s//PLACED ( 1\1/' $(FINAL_DEF) > $(CHECKS)/frozen_bad.def
	if ($(call frozen_def_check,$(CHECKS)/frozen_bad.def)); then echo "layout-frozen: a moved cell not caught"; exit 1; fi

# Every commit since release 1.2 that touches tools/ touches nothing else.
# Commit 73b0755, of release 1.2, mixed them.
COMMITS_SINCE ?= f0c9a4b
check-commits:
	$(PYTHON) scripts/check_commits.py --since $(COMMITS_SINCE)

check-commits-bad:
	$(PYTHON) tests/check_commits_bad.py

targets-bad:
	$(PYTHON) tests/check_targets_bad.py --def $(FINAL_DEF) --work $(CHECKS)/targets_bad -- $(CHECK_TARGETS)

# The layout deck runs on a sample of the die's windows. Further draws, each
# in a folder of its own, widen the judged area; the count is of them all.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
DRC_RUNS ?= build/signoff-drc$(PART_TAG)
DRC_CONFIG ?= $(SIGNOFF_CONFIG)
DRC_DEF ?= $(FINAL_DEF)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: signoff-drc-seeds drc-windows drc-windows-bad
signoff-drc-seeds: macro-views
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run $(DRC_CONFIG) --only drc --seed $$seed --out $(DRC_RUNS)/seed$$seed -j $(SIGNOFF_JOBS); \
	  echo $$seed > $(DRC_RUNS)/seed$$seed/seed.txt; \
	done
	$(MAKE) --no-print-directory drc-windows

drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(SIGNOFF_OUT) $(foreach seed,$(DRC_SEEDS),$(DRC_RUNS)/seed$(seed)) \
	  --def $(DRC_DEF) $(foreach macro,$(DESIGN_MACROS),--lef $(KIT_LEF_DIR)/$(macro).lef) \
	  > $(DRC_RUNS)/windows.txt; status=$$?; cat $(DRC_RUNS)/windows.txt; exit $$status

drc-windows-bad:
	$(KLAYOUT_PYTHON) tests/drc_windows_bad.py
