# keep the including Makefile's default goal
lockstep_default_goal := $(.DEFAULT_GOAL)

LOCKSTEP = build/lockstep
LOCKSTEP_CYCLES ?= 400000
LOCKSTEP_SEED ?= 1
LOCKSTEP_THREADS ?= 2
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# the output stage and the run tables as they stood before the grade's changes
LOCKSTEP_OUTPUT_COMMIT = 9074b54
LOCKSTEP_TABLES_COMMIT = ebeec0d

LOCKSTEP_KIT = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)
LOCKSTEP_OUTPUT_FILES = tests/lockstep/lockstep_output_tb.sv tests/lockstep/dru_output_reference.sv \
  rtl/dru_output.sv rtl/dru_clock_gate.sv
LOCKSTEP_TABLES_FILES = tests/lockstep/lockstep_tables_tb.sv tests/lockstep/dru_run_tables_reference.sv \
  rtl/dru_run_tables.sv rtl/dru_macro_arbiter.sv rtl/dru_clock_gate.sv
LOCKSTEP_RUN = $(call sim_4state_command,{list},{top},$(LOCKSTEP_SEED)) +cycles=$(LOCKSTEP_CYCLES)

.PHONY: lockstep lockstep-output lockstep-tables lockstep-bad lockstep-lists lockstep-references head-cover head-cover-bad head-cover-list

lockstep lockstep-output lockstep-tables lockstep-bad head-cover head-cover-bad: THREADS = $(LOCKSTEP_THREADS)

lockstep-references:
	(echo '// rtl/dru_output.sv at the parent of commit $(LOCKSTEP_OUTPUT_COMMIT), module renamed; written by make lockstep-references'; \
	  git show $(LOCKSTEP_OUTPUT_COMMIT)^:rtl/dru_output.sv | sed 's/^module dru_output #/module dru_output_reference #/') \
	  > tests/lockstep/dru_output_reference.sv
	(echo '// rtl/dru_run_tables.sv at the parent of commit $(LOCKSTEP_TABLES_COMMIT), module renamed; written by make lockstep-references'; \
	  git show $(LOCKSTEP_TABLES_COMMIT)^:rtl/dru_run_tables.sv | sed 's/^module dru_run_tables #/module dru_run_tables_reference #/') \
	  > tests/lockstep/dru_run_tables_reference.sv
	grep -q '^module dru_output_reference #' tests/lockstep/dru_output_reference.sv
	grep -q '^module dru_run_tables_reference #' tests/lockstep/dru_run_tables_reference.sv

# file lists, with the kit's cell models as a library
lockstep-lists:
	test -n "$(LOCKSTEP_KIT)" || { echo "lockstep: no cell models in $(KIT_MODELS)"; exit 1; }
	mkdir -p $(LOCKSTEP)
	(for file in $(LOCKSTEP_OUTPUT_FILES); do echo $$file; done; for file in $(LOCKSTEP_KIT); do echo "-v $$file"; done) \
	  > $(LOCKSTEP)/output.f
	(for file in $(LOCKSTEP_TABLES_FILES); do echo $$file; done; for file in $(LOCKSTEP_KIT); do echo "-v $$file"; done) \
	  > $(LOCKSTEP)/tables.f

# the stage and the tables before and after the grade's changes, side by
# side from one random stimulus
lockstep: lockstep-output lockstep-tables

lockstep-output lockstep-tables: lockstep-%: lockstep-lists
	$(subst {top},lockstep_$*_tb,$(subst {list},$(LOCKSTEP)/$*.f,$(LOCKSTEP_RUN))) > $(LOCKSTEP)/$*.log 2>&1 \
	  || { tail -20 $(LOCKSTEP)/$*.log; exit 1; }
	grep -E '^(lockstep|cover) ' $(LOCKSTEP)/$*.log
	grep -q '^LOCKSTEP PASS $*' $(LOCKSTEP)/$*.log

# each broken copy of the current RTL must differ from the earlier one
lockstep-bad: lockstep-lists
	$(PYTHON) tests/lockstep_bad.py --work $(LOCKSTEP)/bad \
	  --list lockstep_output_tb=$(LOCKSTEP)/output.f --list lockstep_tables_tb=$(LOCKSTEP)/tables.f \
	  -- $(LOCKSTEP_RUN) -D SYNTHESIS

# The bench's run that reaches one record left, a pop and a landing record
# in the output's head copies, counted in each bank by a bound monitor; the
# spacing run never reaches it and must fail the count.
HEAD_COVER_RUN ?= +test=line_ends
HEAD_COVER_BAD_RUN ?= +test=spacing
HEAD_COVER_FILES = $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); print(" ".join(design["bench"]["files"] + design["files"]))') \
  tests/lockstep/head_cover.sv
head_cover = $(call sim_4state_command,$(LOCKSTEP)/bench.f,dru_tb,1) $(1) +period_ns=$(CLOCK_PERIOD_NS) > $(LOCKSTEP)/$(2).log 2>&1 \
  || { tail -20 $(LOCKSTEP)/$(2).log; exit 1; }; \
  grep -q '^BENCH PASS' $(LOCKSTEP)/$(2).log && grep '^cover bench: ' $(LOCKSTEP)/$(2).log

head-cover-list: lockstep-lists
	(for file in $(HEAD_COVER_FILES); do echo $$file; done; for file in $(LOCKSTEP_KIT); do echo "-v $$file"; done) \
	  > $(LOCKSTEP)/bench.f

head-cover: head-cover-list
	$(call head_cover,$(HEAD_COVER_RUN),head_cover)
	grep -qE '^cover bench: .* bank 0 [1-9][0-9]*, bank 1 [1-9][0-9]*$$' $(LOCKSTEP)/head_cover.log

head-cover-bad: head-cover-list
	$(call head_cover,$(HEAD_COVER_BAD_RUN),head_cover_bad)
	! grep -qE '^cover bench: .* bank 0 [1-9][0-9]*, bank 1 [1-9][0-9]*$$' $(LOCKSTEP)/head_cover_bad.log
	@echo "head-cover-bad: the $(HEAD_COVER_BAD_RUN) run fails the count as it must"

.DEFAULT_GOAL := $(lockstep_default_goal)
