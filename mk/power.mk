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
