# keep the including Makefile's default goal
formal_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
YOSYS_EXE ?= yosys
SBY_EXE ?= sby

# The survivors of each part's draw on the working tree's RTL, read with the
# defines of the part's design description. FORMAL_RELEASE=1.5 runs release
# 1.5's proofs instead: release 1.4's survivors on the release's RTL, read
# from its commit (FORMAL_RTL_COMMIT=e8b88b4 gives release 1.4's RTL).
FORMAL_RELEASE ?=
ifeq ($(FORMAL_RELEASE),1.5)
ifneq ($(PART),wide)
$(error release 1.5's proofs are those of the 2:1 part)
endif
FORMAL = build/formal-release15
FORMAL_RTL_COMMIT ?= bac87fc
FORMAL_CONFIG = formal/release15.toml
FORMAL_MUTANTS = 8 20 105
FORMAL_BAD_MUTANTS = 105-busy 105-scan 20-short-line 8-first-cycle
FORMAL_DEFINES =
else ifneq ($(FORMAL_RELEASE),)
$(error no proofs of release $(FORMAL_RELEASE))
else ifeq ($(PART),lb256)
FORMAL = build/formal-lb256
FORMAL_RTL_COMMIT ?=
FORMAL_CONFIG = formal/proofs_lb256.toml
FORMAL_MUTANTS = 11 21 106 13-write 13-read 13-bist
FORMAL_BAD_MUTANTS = 106-busy 106-scan 21-short-line 11-first-cycle \
  13-write-disparity 13-read-disparity 13-read-sweep 13-read-bist 13-bist-ones
FORMAL_DEFINES = $(DESIGN_DEFINES)
else
FORMAL = build/formal$(PART_TAG)
FORMAL_RTL_COMMIT ?=
FORMAL_CONFIG = formal/proofs.toml
FORMAL_MUTANTS = 10 20 106
FORMAL_BAD_MUTANTS = 106-busy 106-scan 20-short-line 10-first-cycle
FORMAL_DEFINES = $(DESIGN_DEFINES)
endif
FORMAL_UNITS = core sweep
FORMAL_JOBS ?= 3
FORMAL_TIMEOUT ?= 1200

.PHONY: mutant-proofs mutant-proofs-bad formal-units

# the RTL and one netlist per unit
formal-units:
	rm -rf $(FORMAL)/rtl && mkdir -p $(FORMAL)/rtl
	for file in $(SOURCES); do \
	  if [ -n "$(FORMAL_RTL_COMMIT)" ]; then git show $(FORMAL_RTL_COMMIT):$$file > $(FORMAL)/$$file || exit 1; \
	  else cp $$file $(FORMAL)/$$file || exit 1; fi; \
	done
	(for define in $(FORMAL_DEFINES); do echo "-D $$define"; done; \
	 for file in $(SOURCES); do echo $$file; done) > $(FORMAL)/rtl.f
	for unit in $(FORMAL_UNITS); do \
	  (cd $(FORMAL) && $(YOSYS_EXE) -q -l unit_$$unit.log -p "read_verilog $(CURDIR)/formal/cells.v; \
	    script $(CURDIR)/formal/unit_$$unit.ys; write_json unit_$$unit.json" > /dev/null 2>&1) \
	    || { tail -5 $(FORMAL)/unit_$$unit.log; exit 1; }; \
	done

# One proof per mutant, with a line for each of its tasks. A time-out, an
# error or a missing status is no pass.
$(FORMAL)/mutant-%.result:
	rm -rf $(FORMAL)/mutant-$* $@
	$(PYTHON) formal/miter.py --config formal/units.toml --config $(FORMAL_CONFIG) --units $(FORMAL) --mutant $* \
	  --out $(FORMAL)/mutant-$* --timeout $(FORMAL_TIMEOUT) > $(FORMAL)/mutant-$*.log 2>&1 \
	  || { cat $(FORMAL)/mutant-$*.log; exit 1; }
	cd $(FORMAL)/mutant-$* && timeout $$((3 * $(FORMAL_TIMEOUT))) $(SBY_EXE) -j 1 -f proof.sby \
	  >> ../mutant-$*.log 2>&1 || true
	for task in $$(cat $(FORMAL)/mutant-$*/tasks); do \
	  set -- $$(cat $(FORMAL)/mutant-$*/proof_$$task/status 2>/dev/null) MISSING; \
	  case $$1 in PASS|FAIL) echo "mutant $*: $$task $$1, $$3 s";; *) echo "mutant $*: $$task $$1";; esac; \
	done > $@

mutant-proofs: formal-units
	rm -f $(FORMAL_MUTANTS:%=$(FORMAL)/mutant-%.result)
	$(MAKE) -s --no-print-directory -k -j$(FORMAL_JOBS) $(FORMAL_MUTANTS:%=$(FORMAL)/mutant-%.result) || true
	status=0; for mutant in $(FORMAL_MUTANTS); do \
	  result=$(FORMAL)/mutant-$$mutant.result; \
	  if [ ! -s $$result ]; then echo "mutant $$mutant: no result"; status=1; continue; fi; \
	  cat $$result; \
	  grep -vq ' PASS, ' $$result && status=1; \
	  grep -q '^mutant [^:]*: search ' $$result && { echo "mutant $$mutant: a search is no proof"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "MUTANT PROOFS PASS"; else echo "MUTANT PROOFS FAIL"; fi; exit $$status

# each mutant here changes the outputs, so its proof must end in FAIL
mutant-proofs-bad: formal-units
	rm -f $(FORMAL_BAD_MUTANTS:%=$(FORMAL)/mutant-%.result)
	$(MAKE) -s --no-print-directory -k -j$(FORMAL_JOBS) $(FORMAL_BAD_MUTANTS:%=$(FORMAL)/mutant-%.result) || true
	status=0; for mutant in $(FORMAL_BAD_MUTANTS); do \
	  result=$(FORMAL)/mutant-$$mutant.result; \
	  if [ ! -s $$result ]; then echo "mutant $$mutant: no result"; status=1; continue; fi; \
	  cat $$result; \
	  grep -q ' FAIL, ' $$result || { echo "mutant $$mutant: not caught"; status=1; }; \
	done; exit $$status

.DEFAULT_GOAL := $(formal_default_goal)
