# DRC coverage: every window that the probed seeds draw, judged by the
# fewest of them, on one layout. Another layout is named by DRC_LAYOUT,
# DRC_CONFIG and DRC_NAME, as drc-coverage-fast does for the grade.
DRC_CONFIG ?= signoff/nls.toml
DRC_LAYOUT ?= $(BUILD)
DRC_NAME ?= nls
DRC_COVERAGE = runs/drc_coverage_$(DRC_NAME).csv
DRC_WORK = build/drc-coverage/$(DRC_NAME)
# window lists of the probed seeds; release 1.1 shares release 1.0's, and
# the grade, a layout of its own, has its own
DRC_PROBES ?= build/drc-coverage/probes
DRC_PROBE_SEEDS ?= 0-29
DRC_JOBS ?= 2
DRC_THREADS ?= 3
DRC_TIMEOUT_S ?= 5400
# a bound on the new decks started in one call: 0 for all, -1 for none,
# which probes and writes the file alone
DRC_DECKS ?= 0
DRC_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# for a layout derived from another, only the windows that differ from the
# base are judged, and the rest keep the base layout's draws
DRC_BASE ?=
DRC_BASE_LAYOUT ?= $(BUILD)
DRC_CHANGES = $(DRC_WORK)/changes.csv
DRC_BASE_ARGS = $(if $(DRC_BASE),--base $(DRC_BASE) --changes $(DRC_CHANGES))

.PHONY: drc-coverage drc-coverage-hold drc-coverage-fast drc-coverage-compact drc-coverage-check drc-coverage-fails

# The layout is not a prerequisite, so a copied layout is judged as it is
# and the flow's rules are never started from here.
drc-coverage:
	mkdir -p $(DRC_WORK)
	$(if $(DRC_BASE),$(PYTHON_EXE) scripts/drc_changes.py $(DRC_BASE_LAYOUT)/final.gds $(DRC_BASE_LAYOUT)/final.def \
	  $(DRC_LAYOUT)/final.gds $(DRC_LAYOUT)/final.def $(DRC_CHANGES))
	$(PYTHON_EXE) scripts/drc_coverage.py run $(DRC_CONFIG) $(DRC_LAYOUT)/final.gds $(DRC_LAYOUT)/final.def $(DRC_COVERAGE) \
	  --work $(DRC_WORK) --probes $(DRC_PROBES) --seeds $(DRC_PROBE_SEEDS) --jobs $(DRC_JOBS) --threads $(DRC_THREADS) \
	  --timeout $(DRC_TIMEOUT_S) --decks $(DRC_DECKS) --lef $(DRC_LEFS) $(DRC_BASE_ARGS) --target $(if $(DRC_BASE),drc-coverage-hold,drc-coverage)

drc-coverage-hold:
	$(MAKE) --no-print-directory drc-coverage DRC_CONFIG=signoff/nls_hold.toml DRC_LAYOUT=$(HOLD) DRC_NAME=nls_hold \
	  DRC_BASE=runs/drc_coverage_nls.csv

# the 1.45 GHz grade, a layout of its own on release 1.0's die
drc-coverage-fast:
	$(MAKE) --no-print-directory drc-coverage DRC_CONFIG=signoff/nls_fast.toml DRC_LAYOUT=$(FAST) DRC_NAME=nls_fast \
	  DRC_PROBES=build/drc-coverage/probes-nls_fast

# the compact derivative, a layout of its own on its own die
drc-coverage-compact:
	$(MAKE) --no-print-directory drc-coverage DRC_CONFIG=signoff/nls_compact.toml DRC_LAYOUT=$(COMPACT) DRC_NAME=nls_compact \
	  DRC_PROBES=build/drc-coverage/probes-nls_compact

# the committed files against the layouts in build/
drc-coverage-check:
	$(PYTHON_EXE) scripts/drc_coverage.py check runs/drc_coverage_nls.csv $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/drc_coverage.py check runs/drc_coverage_nls_hold.csv $(HOLD)/final.gds --changed-only
	$(PYTHON_EXE) scripts/drc_coverage.py check runs/drc_coverage_nls_hold.csv $(HOLD)/final.gds \
	  --base runs/drc_coverage_nls.csv
	$(PYTHON_EXE) scripts/drc_coverage.py check runs/drc_coverage_nls_fast.csv $(FAST)/final.gds
	$(PYTHON_EXE) scripts/drc_coverage.py check runs/drc_coverage_nls_compact.csv $(COMPACT)/final.gds

# Each bad copy of release 1.1's file must fail the check of its changed
# windows, which the file itself passes: a judged marker, a changed window
# that no draw judged, a GDS of another checksum, and a deck that cannot end
# within its bound. Release 1.1's GDS against release 1.0's DEF must fail
# the comparison of the layouts.
DRC_BAD = build/drc-coverage/bad
DRC_HOLD_COVERAGE = runs/drc_coverage_nls_hold.csv

drc-coverage-fails:
	rm -rf $(DRC_BAD) && mkdir -p $(DRC_BAD)/work
	$(PYTHON_EXE) scripts/drc_coverage.py check $(DRC_HOLD_COVERAGE) $(HOLD)/final.gds --changed-only
	awk -F, -v OFS=, '!done && $$5 == "reachable" && $$6 == "yes" { $$8 = 1; done = 1 } 1' $(DRC_HOLD_COVERAGE) > $(DRC_BAD)/marker.csv
	awk -F, -v OFS=, '!done && $$5 == "reachable" && $$6 == "yes" { $$7 = ""; done = 1 } 1' $(DRC_HOLD_COVERAGE) > $(DRC_BAD)/unjudged.csv
	if $(PYTHON_EXE) scripts/drc_coverage.py check $(DRC_BAD)/marker.csv $(HOLD)/final.gds --changed-only; \
	  then echo "a judged marker passed"; exit 1; fi
	if $(PYTHON_EXE) scripts/drc_coverage.py check $(DRC_BAD)/unjudged.csv $(HOLD)/final.gds --changed-only; \
	  then echo "a changed window with no draw passed"; exit 1; fi
	if $(PYTHON_EXE) scripts/drc_coverage.py check $(DRC_HOLD_COVERAGE) $(BUILD)/final.gds --changed-only; \
	  then echo "another GDS passed"; exit 1; fi
	if $(PYTHON_EXE) scripts/drc_coverage.py run $(DRC_CONFIG) $(BUILD)/final.gds $(BUILD)/final.def $(DRC_BAD)/timeout.csv \
	  --work $(DRC_BAD)/work --probes $(DRC_PROBES) --seeds 1 --jobs 1 --threads $(DRC_THREADS) --timeout 60 \
	  --lef $(DRC_LEFS); \
	  then echo "a deck cut off at 60 s passed"; exit 1; fi
	if $(PYTHON_EXE) scripts/drc_changes.py $(BUILD)/final.gds $(BUILD)/final.def $(HOLD)/final.gds $(BUILD)/final.def \
	  $(DRC_BAD)/changes.csv; then echo "GDS changes with no DEF change passed"; exit 1; fi
	@echo "PASS  every bad input failed the DRC coverage check"
