POWER_RUN ?= $(SIGNOFF_OUT)
POWER_DEF ?= $(FINAL_DEF)
POWER_CLASSES = $(PYTHON) scripts/power_classes.py $(foreach lef,$(KIT_LEF),--lef $(lef))

.PHONY: power-classes power-classes-bad

# the sign-off power by cell class, flops by module and hold buffers by endpoint
power-classes:
	mkdir -p $(CHECKS)
	$(POWER_CLASSES) $(POWER_RUN) --def $(POWER_DEF) --json $(CHECKS)/power_classes.json \
	  > $(CHECKS)/power_classes.txt; status=$$?; cat $(CHECKS)/power_classes.txt; exit $$status

power-classes-bad:
	$(PYTHON) tests/power_classes_bad.py --run $(POWER_RUN) --def $(POWER_DEF) --work $(CHECKS)/power_classes_bad \
	  -- $(POWER_CLASSES)

# the window's own power, its gate and gated branch, and the block by class,
# from a sign-off run and its layout
WINDOW_POWER_RUN ?= $(SIGNOFF_OUT)
WINDOW_POWER_DEF ?= $(WINDOW_POWER_RUN)/layout/final.def
WINDOW_POWER_LABEL ?= $(WINDOW_POWER_RUN)
WINDOW_POWER_OUT ?= $(CHECKS)/window_power_$(notdir $(WINDOW_POWER_RUN))
WINDOW_POWER = $(PYTHON) scripts/window_power.py $(foreach lef,$(KIT_LEF),--lef $(lef))

.PHONY: window-power window-power-bad

window-power:
	mkdir -p $(dir $(WINDOW_POWER_OUT))
	$(WINDOW_POWER) $(WINDOW_POWER_RUN) --def $(WINDOW_POWER_DEF) --label "$(WINDOW_POWER_LABEL)" \
	  --json $(WINDOW_POWER_OUT).json > $(WINDOW_POWER_OUT).txt; status=$$?; cat $(WINDOW_POWER_OUT).txt; exit $$status

window-power-bad:
	$(PYTHON) tests/window_power_bad.py --run $(WINDOW_POWER_RUN) --def $(WINDOW_POWER_DEF) \
	  --work $(CHECKS)/window_power_bad -- $(WINDOW_POWER)
