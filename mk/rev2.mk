.PHONY: rev2-src rev2-bench

# Revision 2 is revision 1 with eco/rev2.patch applied, in a copy of the
# sources. The patched design.json names the copy's files from the project's
# root, so the copy must stay in build/rev2/src.
REV2_SRC = build/rev2/src
REV2_STAMPS = build/rev2/stamps
REV2_FUNCTION = build/rev2/function

REV2_INPUTS := design.json eco/rev2.patch mk/rev2.mk \
  $(sort $(shell find rtl model tb tests -path tests/cases -prune -o -name __pycache__ -prune -o -type f -print))
rev2_src_key := $(call content_key,$(REV2_INPUTS),$(REV2_INPUTS))
REV2_SRC_STAMP = $(REV2_STAMPS)/src.$(rev2_src_key)

# the copy, patched, with every case generated again by the patched model
rev2-src: $(REV2_SRC_STAMP)
$(REV2_SRC_STAMP):
	rm -rf $(REV2_STAMPS)/src.* $(REV2_SRC)
	mkdir -p $(REV2_SRC)/tests $(REV2_STAMPS)
	cp -r rtl model tb design.json $(REV2_SRC)/
	find tests -maxdepth 1 -type f -exec cp {} $(REV2_SRC)/tests/ \;
	rm -rf $(REV2_SRC)/model/__pycache__
	cd $(REV2_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/eco/rev2.patch \
	  || { echo "rev2-src: eco/rev2.patch does not apply to these sources"; exit 1; }
	$(PYTHON) $(REV2_SRC)/tests/test_model.py > $(REV2_SRC)/test_model.log \
	  || { cat $(REV2_SRC)/test_model.log; exit 1; }
	$(PYTHON) $(REV2_SRC)/tests/gen_cases.py --revision 2 --out $(REV2_SRC)/tests/cases
	touch $@

# the patched bench on the patched RTL
rev2-bench: rev2-src
	$(SIGNOFF) run signoff/dru_rev2.toml --only design,bench --out $(REV2_FUNCTION) -j $(THREADS) | tee $(REV2_FUNCTION).log
	tail -1 $(REV2_FUNCTION).log | grep -q 'SIGNOFF PARTIAL'
	grep -Eq '^PASS +bench ' $(REV2_FUNCTION).log
