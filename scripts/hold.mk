# the HOLD ECO: a patched copy of the RTL, model, cases and testbench

HOLD := build/hold
HOLD_SRC := $(HOLD)/src
HOLD_PATCHES := $(sort $(wildcard eco/*.patch))
HOLD_INPUTS := $(shell git ls-files rtl model tb tests/cases tests/xprop tests/scan design.json 2>/dev/null)

.PHONY: hold-copy

hold-copy: $(HOLD)/design.json

# make applies every patch of eco/ to a fresh copy, and never edits the originals
$(HOLD)/design.json: $(HOLD_PATCHES) $(HOLD_INPUTS) scripts/hold_design.py
	rm -rf $(HOLD_SRC)
	mkdir -p $(HOLD_SRC)/tests
	cp -r rtl model tb design.json $(HOLD_SRC)/
	cp -r tests/cases tests/xprop tests/scan $(HOLD_SRC)/tests/
	for patch in $(HOLD_PATCHES); do patch -s -p1 -d $(HOLD_SRC) < $$patch || exit 1; done
	rm -rf $(HOLD_SRC)/model/__pycache__
	python3 scripts/hold_design.py $(HOLD_SRC)/design.json $(HOLD_SRC) $@
