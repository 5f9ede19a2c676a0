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
