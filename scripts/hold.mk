# the HOLD ECO: a patched copy of the RTL, model, cases and testbench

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

# The gate-level reference of the HOLD ECO: release 1.0's synthesized
# netlist, taken only at its released checksum, with the change of
# flow/hold_change.tcl, which the ECO stage applies to the layout as well
HOLD_SYNTH_SHA256 := 027978ceba21f98f8de9ddff2ccf85c1f846a43b8bb3b071e34e27570f383182

.PHONY: hold-reference

hold-reference: $(HOLD)/reference.v

$(HOLD)/reference.v: $(BUILD)/synth.v flow/hold_change.tcl flow/hold_reference.tcl
	mkdir -p $(HOLD)
	echo "$(HOLD_SYNTH_SHA256)  $(BUILD)/synth.v" | sha256sum --check --quiet \
	  || { echo "FAIL  $(BUILD)/synth.v is not release 1.0's synthesized netlist"; exit 1; }
	NLS_FLOW=$(abspath flow)/ NLS_SYNTH=$(BUILD)/synth.v NLS_OUT=$@ $(PNR) flow/hold_reference.tcl > $(HOLD)/reference.log 2>&1 \
	  || { tail -5 $(HOLD)/reference.log; exit 1; }
	grep '^hold eco:' $(HOLD)/reference.log

# The HOLD ECO on release 1.0's routed and repaired database: new cells
# placed beside their loads, the touched nets routed again, fill, the final
# report and the GDS, all in a work folder of its own.
HOLD_RESULTS = $(HOLD)/orfs/results/asap7/nls/base
HOLD_LOGS = $(HOLD)/orfs/logs/asap7/nls/base
HOLD_START ?= $(BUILD)/orfs/results/asap7/nls/base/6_final.odb
HOLD_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(HOLD)/orfs) NLS_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE)

.PHONY: hold-eco

hold-eco: $(HOLD)/final.gds

$(HOLD)/final.def: $(HOLD_START) flow/hold_eco.tcl flow/hold_change.tcl
	rm -rf $(HOLD)/orfs
	mkdir -p $(HOLD_RESULTS)
	cp $(HOLD_START) $(HOLD_RESULTS)/6_final_release.odb
	cp $(dir $(HOLD_START))6_final.sdc $(HOLD_RESULTS)/6_final_release.sdc
	sha256sum $(HOLD_START) > $(HOLD)/start.sha256
	$(HOLD_FLOW) run RUN_SCRIPT=$(abspath flow/hold_eco.tcl) RUN_LOG_NAME_STEM=7_hold_eco
	$(HOLD_FLOW) do-finish
	cp $(HOLD_RESULTS)/6_final.v $(HOLD)/final.v
	cp $(HOLD_RESULTS)/7_hold_cells.txt $(HOLD)/eco_cells.txt
	sed -n '/^clock report/,/clk_d4_out/p' $(HOLD_LOGS)/6_report.log | tail -18 > $(HOLD)/final_clocks.txt
	cp $(HOLD_RESULTS)/6_final.def $@

$(HOLD)/final.gds: $(HOLD)/final.def
	$(HOLD_FLOW) do-gds
	python3 scripts/gds_dates.py $(HOLD_RESULTS)/6_final.gds $@

# sign-off of the HOLD ECO: the whole run as a release run, which compares
# its figures with runs/signoff.csv
HOLD_SIGNOFF_OUT := build/signoff-hold

.PHONY: signoff-hold signoff-own-hold handoff-hold chip-trial-hold handoff-list-hold record record-hold changed-paths drc-hold-windows drc-hold-windows-fails image-hold

signoff-hold: $(HOLD)/final.gds $(HOLD)/reference.v $(HOLD)/design.json
	signoff run signoff/nls_hold.toml --out $(HOLD_SIGNOFF_OUT) -j $(THREADS) --release

# the own checks and the hand-off views, run on the HOLD ECO's layout and its
# sign-off extraction, each in folders of their own
HOLD_LAYOUT = RESULTS=$(HOLD_RESULTS) BUILD=$(HOLD) CHECKS=$(HOLD)/checks SIGNOFF_OUT=$(HOLD_SIGNOFF_OUT) \
  CROSSINGS_TABLE=$(HOLD)/crossings.rst HANDOFF=build/handoff-hold

signoff-own-hold:
	$(MAKE) --no-print-directory $(HOLD_LAYOUT) signoff-own

# The release flow's rules would build build/hold/final.def anew from the
# patched RTL, so the ECO's own results are taken as they are.
handoff-hold:
	rm -rf build/handoff-hold
	$(MAKE) --no-print-directory $(HOLD_LAYOUT) -o $(HOLD)/final.def -o $(HOLD)/final.gds handoff

chip-trial-hold:
	$(MAKE) --no-print-directory TRIAL_VIEWS=build/handoff-hold TRIAL=build/trial-hold chip-trial

handoff-list-hold:
	$(MAKE) --no-print-directory $(HOLD_LAYOUT) handoff-list

# The recorded figures: runs/signoff.csv from whole runs of both layouts.
# Run after a change that moves the figures, and commit the file.
record:
	signoff run signoff/nls.toml --out $(SIGNOFF_OUT) -j $(THREADS) --record

record-hold:
	signoff run signoff/nls_hold.toml --out $(HOLD_SIGNOFF_OUT) -j $(THREADS) --record

# worst slack at the endpoints the HOLD ECO changed, before and after, on
# each layout's sign-off extraction: setup at SS, hold at FF
changed-paths:
	rm -f $(HOLD)/changed_paths.txt
	for layout in release:$(RESULTS)/6_final.odb:$(SIGNOFF_OUT) hold:$(HOLD_RESULTS)/6_final.odb:$(HOLD_SIGNOFF_OUT); do \
	  set -- $$(echo $$layout | tr : ' '); \
	  for corner in SS FF; do \
	    NLS_LABEL=$$1 NLS_DB=$$2 NLS_CORNER=$$corner NLS_SDC=constraints/nls_func.sdc NLS_SPEF=$$3/parasitics/$$corner.spef \
	      $(PNR_EXE) -no_splash -exit -threads 4 scripts/changed_paths.tcl > $(HOLD)/changed_paths_$$1_$$corner.log 2>&1 \
	      || { tail -5 $(HOLD)/changed_paths_$$1_$$corner.log; exit 1; }; \
	    grep -E '^(changed path|FAIL)' $(HOLD)/changed_paths_$$1_$$corner.log >> $(HOLD)/changed_paths.txt; \
	  done; \
	done
	cat $(HOLD)/changed_paths.txt
	! grep -q '^FAIL' $(HOLD)/changed_paths.txt

# The 10 um squares of the die that hold the HOLD ECO's new cells, and the
# DRC windows that judged them: the release run's draw, and as many more
# draws as it takes until every new cell has lain in a judged window.
drc-hold-windows:
	$(PYTHON_EXE) scripts/drc_draws.py signoff/nls_hold.toml $(HOLD)/eco_cells.txt $(HOLD_SIGNOFF_OUT) \
	  --max-seed 6 --threads $(THREADS)

# a new cell at the die's south-west corner, where the draw has no window,
# must fail the count
drc-hold-windows-fails:
	mkdir -p $(HOLD)/checks
	printf 'corner_cell NOR2x1_ASAP7_75t_R 1.000 1.080 1.324 1.350\n' > $(HOLD)/checks/corner_cells.txt
	if $(PYTHON_EXE) scripts/drc_windows.py --cells $(HOLD)/checks/corner_cells.txt $(HOLD_SIGNOFF_OUT); \
	  then echo "a cell outside every window passed"; exit 1; fi

# the picture of the HOLD ECO's region, its new cells filled red over the
# routed metal
doc/images/nls_hold_eco.png: $(HOLD)/final.gds scripts/image_eco.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/image_eco.py -rd gds=$(HOLD)/final.gds \
	  -rd cells=$(HOLD)/eco_cells.txt -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$@

image-hold: doc/images/nls_hold_eco.png

# The HOLD band on the layout: the acknowledge's and the clocks' arrivals on
# the sign-off extraction at SS and FF, against the band that the interface
# specification states
HOLD_BAND_SDC = constraints/nls_func.sdc
HOLD_BAND = 4.4 1.5

.PHONY: hold-band hold-band-fails

hold-band:
	mkdir -p $(HOLD)/checks
	for corner in SS FF; do \
	  NLS_DB=$(HOLD_RESULTS)/6_final.odb NLS_CORNER=$$corner NLS_SDC=$(HOLD_BAND_SDC) \
	    NLS_SPEF=$(HOLD_SIGNOFF_OUT)/parasitics/$$corner.spef NLS_BAND_OLD=$(word 1,$(HOLD_BAND)) NLS_BAND_NEW=$(word 2,$(HOLD_BAND)) \
	    $(PNR_EXE) -no_splash -exit -threads 4 scripts/hold_band.tcl > $(HOLD)/checks/hold_band_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(hold band|FAIL)' $(HOLD)/checks/hold_band_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# a band stated one cycle narrower on the old side must fail
hold-band-fails:
	if $(MAKE) --no-print-directory hold-band HOLD_BAND="3.4 1.5"; then echo "a band too narrow passed"; exit 1; fi
