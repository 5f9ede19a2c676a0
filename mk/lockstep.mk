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

# the shifting window and its check as release 1.4 built them
LOCKSTEP_WINDOW_COMMIT = e8b88b4

# the whole block as release 1.5 built it, beside the line-buffer derivative
LOCKSTEP_BLOCK_COMMIT = bac87fc
LOCKSTEP_BLOCK_REFERENCE = tests/lockstep/dru_release15.sv

LOCKSTEP_KIT = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)
LOCKSTEP_OUTPUT_FILES = tests/lockstep/lockstep_output_tb.sv tests/lockstep/dru_output_reference.sv \
  rtl/dru_output.sv rtl/dru_clock_gate.sv
LOCKSTEP_TABLES_FILES = tests/lockstep/lockstep_tables_tb.sv tests/lockstep/dru_run_tables_reference.sv \
  rtl/dru_run_tables.sv rtl/dru_macro_arbiter.sv rtl/dru_clock_gate.sv
LOCKSTEP_WINDOW_FILES = rtl/dru_pkg.sv tests/lockstep/lockstep_window_tb.sv \
  tests/lockstep/dru_window_reference.sv tests/lockstep/dru_check_reference.sv \
  rtl/dru_window.sv rtl/dru_check.sv rtl/dru_clock_gate.sv
LOCKSTEP_BLOCK_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/fakeram7_256x256.v
LOCKSTEP_BLOCK_FILES = $(shell $(PYTHON) -c 'import json; design = json.load(open("design_lb256.json")); \
  print(" ".join(["+define+%s=%s" % item for item in (design.get("defines") or {}).items()] + design["files"]))') \
  $(LOCKSTEP_BLOCK_MODELS) $(LOCKSTEP_BLOCK_REFERENCE) tests/lockstep/lockstep_block_tb.sv
LOCKSTEP_RUN = $(call sim_4state_command,{list},{top},$(LOCKSTEP_SEED)) +cycles=$(LOCKSTEP_CYCLES)

.PHONY: lockstep lockstep-output lockstep-tables lockstep-window lockstep-block lockstep-bad lockstep-block-bad lockstep-lists lockstep-references head-cover head-cover-bad head-cover-list

lockstep lockstep-output lockstep-tables lockstep-window lockstep-block lockstep-bad lockstep-block-bad head-cover head-cover-bad: THREADS = $(LOCKSTEP_THREADS)

lockstep-references:
	(echo '// rtl/dru_output.sv at the parent of commit $(LOCKSTEP_OUTPUT_COMMIT), module renamed; written by make lockstep-references'; \
	  git show $(LOCKSTEP_OUTPUT_COMMIT)^:rtl/dru_output.sv | sed 's/^module dru_output #/module dru_output_reference #/') \
	  > tests/lockstep/dru_output_reference.sv
	(echo '// rtl/dru_run_tables.sv at the parent of commit $(LOCKSTEP_TABLES_COMMIT), module renamed; written by make lockstep-references'; \
	  git show $(LOCKSTEP_TABLES_COMMIT)^:rtl/dru_run_tables.sv | sed 's/^module dru_run_tables #/module dru_run_tables_reference #/') \
	  > tests/lockstep/dru_run_tables_reference.sv
	(echo '// rtl/dru_window.sv at commit $(LOCKSTEP_WINDOW_COMMIT), module renamed; written by make lockstep-references'; \
	  git show $(LOCKSTEP_WINDOW_COMMIT):rtl/dru_window.sv | sed 's/^module dru_window$$/module dru_window_reference/') \
	  > tests/lockstep/dru_window_reference.sv
	(echo '// rtl/dru_check.sv at commit $(LOCKSTEP_WINDOW_COMMIT), module renamed; written by make lockstep-references'; \
	  git show $(LOCKSTEP_WINDOW_COMMIT):rtl/dru_check.sv | sed 's/^module dru_check$$/module dru_check_reference/') \
	  > tests/lockstep/dru_check_reference.sv
	grep -q '^module dru_output_reference #' tests/lockstep/dru_output_reference.sv
	grep -q '^module dru_run_tables_reference #' tests/lockstep/dru_run_tables_reference.sv
	grep -q '^module dru_window_reference$$' tests/lockstep/dru_window_reference.sv
	grep -q '^module dru_check_reference$$' tests/lockstep/dru_check_reference.sv
	files=$$(git show $(LOCKSTEP_BLOCK_COMMIT):design.json | $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); \
	  names=$$(for file in $$files; do git show $(LOCKSTEP_BLOCK_COMMIT):$$file; done | sed -n 's/^\(module\|package\) \([a-z0-9_]*\).*/\2/p'); \
	  rename=$$(for name in $$names; do printf 's/\\<%s\\>/%s_release15/g;' $$name $$name; done); \
	  (echo '// the RTL of release 1.5 (commit $(LOCKSTEP_BLOCK_COMMIT)), every module and package renamed; written by make lockstep-references'; \
	  for file in $$files; do git show $(LOCKSTEP_BLOCK_COMMIT):$$file | sed "$$rename"; done) > $(LOCKSTEP_BLOCK_REFERENCE)
	grep -q '^module dru_release15 #' $(LOCKSTEP_BLOCK_REFERENCE)
	! grep -E '^(module|package) ' $(LOCKSTEP_BLOCK_REFERENCE) | grep -vE '^(module|package) [a-z0-9_]+_release15( |;|$$)'

# file lists, with the kit's cell models as a library
lockstep-lists:
	test -n "$(LOCKSTEP_KIT)" || { echo "lockstep: no cell models in $(KIT_MODELS)"; exit 1; }
	mkdir -p $(LOCKSTEP)
	(for file in $(LOCKSTEP_OUTPUT_FILES); do echo $$file; done; for file in $(LOCKSTEP_KIT); do echo "-v $$file"; done) \
	  > $(LOCKSTEP)/output.f
	(for file in $(LOCKSTEP_TABLES_FILES); do echo $$file; done; for file in $(LOCKSTEP_KIT); do echo "-v $$file"; done) \
	  > $(LOCKSTEP)/tables.f
	(for file in $(LOCKSTEP_WINDOW_FILES); do echo $$file; done; for file in $(LOCKSTEP_KIT); do echo "-v $$file"; done) \
	  > $(LOCKSTEP)/window.f
	(for file in $(LOCKSTEP_BLOCK_FILES); do echo $$file; done; for file in $(LOCKSTEP_KIT); do echo "-v $$file"; done) \
	  > $(LOCKSTEP)/block.f

# the stage and the tables before and after the grade's changes, the
# window and its check before and after the low-power revision, and the
# line-buffer derivative's whole block beside release 1.5's, each pair side
# by side from one random stimulus
# The block pair compares with release 1.5's RTL, which the TAP now leads by
# half a tck period at every BIST start, since it updates at the falling edge
# in Update-DR. The pair and its broken copies therefore pass only at commit
# f5dfb20 and are not part of lockstep or lockstep-bad.
lockstep: lockstep-output lockstep-tables lockstep-window

lockstep-output lockstep-tables lockstep-window lockstep-block: lockstep-%: lockstep-lists
	$(subst {top},lockstep_$*_tb,$(subst {list},$(LOCKSTEP)/$*.f,$(LOCKSTEP_RUN))) > $(LOCKSTEP)/$*.log 2>&1 \
	  || { tail -20 $(LOCKSTEP)/$*.log; exit 1; }
	grep -E '^(lockstep|cover) ' $(LOCKSTEP)/$*.log
	grep -q '^LOCKSTEP PASS $*' $(LOCKSTEP)/$*.log

# each broken copy of the current RTL must differ from the earlier one
LOCKSTEP_BLOCK_BAD = partial_word_at_once,word_pixels_reversed,held_word_dropped
LOCKSTEP_PAIR_BAD = head_refill_one_left,out_valid_next_bist,ring_tail_at_head,head_after_advance,head_last_written,lanes_reversed,pointer_wrap_130,pointer_wrap_128,select_wrap_257
lockstep_bad_command = $(PYTHON) tests/lockstep_bad.py --work $(LOCKSTEP)/bad --names $(1) \
  --list lockstep_output_tb=$(LOCKSTEP)/output.f --list lockstep_tables_tb=$(LOCKSTEP)/tables.f \
  --list lockstep_window_tb=$(LOCKSTEP)/window.f --list lockstep_block_tb=$(LOCKSTEP)/block.f \
  -- $(LOCKSTEP_RUN) -D SYNTHESIS
lockstep-bad: lockstep-lists
	$(call lockstep_bad_command,$(LOCKSTEP_PAIR_BAD))

lockstep-block-bad: lockstep-lists
	$(call lockstep_bad_command,$(LOCKSTEP_BLOCK_BAD))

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

# The bench's line_ends run with the window's picks counted by a bound
# monitor: the first beat after the core reset and after a gap in mid-line,
# picks at the pointer's wrap and idx 256 at x of 256 and more. Broken
# copies of the window and its check must fail the run.
WINDOW_COVER_RUN = +test=line_ends
WINDOW_COVER_BAD ?= head_after_advance,head_last_written,lanes_reversed,pointer_wrap_130,pointer_wrap_128,select_wrap_257
WINDOW_COVER_FILES = $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); print(" ".join(design["bench"]["files"] + design["files"]))') \
  tests/lockstep/window_cover.sv
window_cover_run = $(call sim_4state_command,$(1),dru_tb,1) $(WINDOW_COVER_RUN) +period_ns=$(CLOCK_PERIOD_NS)

.PHONY: window-cover window-cover-bad window-cover-list

window-cover window-cover-bad: THREADS = $(LOCKSTEP_THREADS)

window-cover-list: lockstep-lists
	(for file in $(WINDOW_COVER_FILES); do echo $$file; done; for file in $(LOCKSTEP_KIT); do echo "-v $$file"; done) \
	  > $(LOCKSTEP)/window_bench.f

window-cover: window-cover-list
	$(call window_cover_run,$(LOCKSTEP)/window_bench.f) > $(LOCKSTEP)/window_cover.log 2>&1 \
	  || { tail -20 $(LOCKSTEP)/window_cover.log; exit 1; }
	grep '^cover bench window: ' $(LOCKSTEP)/window_cover.log
	grep -q '^BENCH PASS' $(LOCKSTEP)/window_cover.log
	grep -qE '^cover bench window: first beat after a core reset at wp 0 with idx = lane [1-9][0-9]*, after a gap [1-9][0-9]*, gaps [1-9]' $(LOCKSTEP)/window_cover.log
	grep -qE '^cover bench window: picks of entry 256 or 257 at wp 128 [1-9][0-9]*, across the wrap at wp 0 [1-9]' $(LOCKSTEP)/window_cover.log
	grep -qE '^cover bench window: idx 256 at x 256 [1-9][0-9]*, at x 257 [1-9][0-9]*, at x over 257 [1-9]' $(LOCKSTEP)/window_cover.log

window-cover-bad: window-cover-list
	$(PYTHON) tests/lockstep_bad.py --work $(LOCKSTEP)/window_cover_bad --names $(WINDOW_COVER_BAD) \
	  --top dru_tb --list dru_tb=$(LOCKSTEP)/window_bench.f --expect 'MISMATCH case line_ends' \
	  -- $(call window_cover_run,{list})

# The line-buffer derivative's line_ends run with its forward writes
# counted by how many cycles they follow the output's read on the same
# macro, and the lines that end in a word's first beat as the word before
# loses its cycle to an output read. The workload run, whose lines are all
# full and exactly LINE_TIME apart, reaches neither and must fail the count.
# A copy of the line buffer that writes a partial word at once must fail
# the word_ends case of the same run.
WORD_COVER_RUN ?= +test=line_ends
WORD_COVER_BAD_RUN ?= +test=workload
WORD_COVER_FILES = $(shell $(PYTHON) -c 'import json; design = json.load(open("design_lb256.json")); \
  defines = dict(design.get("defines") or {}, **(design["bench"].get("defines") or {})); \
  print(" ".join(["+define+%s=%s" % item for item in defines.items()] + design["bench"]["files"] + design["files"]))') \
  tests/lockstep/word_cover.sv
word_cover_command = $(call sim_4state_command,$(1),dru_tb,1) $(2) +period_ns=$(CLOCK_PERIOD_NS)
word_cover = $(call word_cover_command,$(LOCKSTEP)/word_bench.f,$(1)) > $(LOCKSTEP)/$(2).log 2>&1 \
  || { tail -20 $(LOCKSTEP)/$(2).log; exit 1; }; \
  grep -q '^BENCH PASS' $(LOCKSTEP)/$(2).log && grep '^cover bench word: [fl]' $(LOCKSTEP)/$(2).log
WORD_COVER_PHASES = '^cover bench word: forward writes 0 to 7 cycles after .*:( [1-9][0-9]*){8}$$'
WORD_COVER_HELD = '^cover bench word: lines ending in .* holding register [1-9]'

.PHONY: word-cover word-cover-bad word-cover-list

word-cover word-cover-bad: THREADS = $(LOCKSTEP_THREADS)

word-cover-list: lockstep-lists
	(for file in $(WORD_COVER_FILES); do echo $$file; done; for file in $(LOCKSTEP_KIT); do echo "-v $$file"; done) \
	  > $(LOCKSTEP)/word_bench.f

word-cover: word-cover-list
	$(call word_cover,$(WORD_COVER_RUN),word_cover)
	grep -qE $(WORD_COVER_PHASES) $(LOCKSTEP)/word_cover.log
	grep -qE $(WORD_COVER_HELD) $(LOCKSTEP)/word_cover.log

word-cover-bad: word-cover-list
	$(call word_cover,$(WORD_COVER_BAD_RUN),word_cover_bad)
	! grep -qE $(WORD_COVER_PHASES) $(LOCKSTEP)/word_cover_bad.log
	! grep -qE $(WORD_COVER_HELD) $(LOCKSTEP)/word_cover_bad.log
	@echo "word-cover-bad: the $(WORD_COVER_BAD_RUN) run fails both counts as it must"
	$(PYTHON) tests/lockstep_bad.py --work $(LOCKSTEP)/word_cover_bad --names partial_word_at_once \
	  --top dru_tb --list dru_tb=$(LOCKSTEP)/word_bench.f --expect 'MISMATCH case word_ends' \
	  -- $(call word_cover_command,{list},$(WORD_COVER_RUN)) -D SYNTHESIS

.DEFAULT_GOAL := $(lockstep_default_goal)
