# the 1.45 GHz speed grade, nls_fast, on its own layout and sign-off run

FAST_BUILD ?= build/fast
FAST_RESULTS ?= $(FAST_BUILD)/orfs/results/asap7/nls/base
FAST_SIGNOFF_OUT ?= build/signoff-fast
FAST_SIGNOFF_CONFIG ?= signoff/nls_fast.toml
FAST_SDC_PREFIX ?= constraints/nls_fast_
FAST_CHECKS ?= build/checks-fast
FAST_HANDOFF ?= build/handoff-fast
FAST_TRIAL ?= build/trial-fast

# the plan's clock tree and SLVT limits, which the grade keeps at its faster clocks
FAST_INSERTION_LIMITS = CLK_CORE 380 CLK_D2 450 CLK_D4 450 HCLK 380
FAST_SKEW_LIMIT = 60
FAST_SLVT_LIMIT = 28

FAST_LAYOUT = RESULTS=$(FAST_RESULTS) BUILD=$(FAST_BUILD) CHECKS=$(FAST_CHECKS) SIGNOFF_OUT=$(FAST_SIGNOFF_OUT) \
  CROSSINGS_TABLE=$(FAST_CHECKS)/crossings.rst HANDOFF=$(FAST_HANDOFF) SDC_PREFIX=$(FAST_SDC_PREFIX) \
  'CLOCK_INSERTION_LIMITS=$(FAST_INSERTION_LIMITS)' CLOCK_SKEW_LIMIT=$(FAST_SKEW_LIMIT) SLVT_LIMIT=$(FAST_SLVT_LIMIT)

.PHONY: signoff-own-fast signoff-own-fails-fast ir-alignments-fast handoff-fast handoff-list-fast chip-trial-fast \
  chip-trial-fails-fast lef-compare-fast lef-compare-fast-fails record-fast signoff-fast hold-band-fast hold-band-fast-fails

# own checks
signoff-own-fast:
	$(MAKE) --no-print-directory $(FAST_LAYOUT) signoff-own

signoff-own-fails-fast:
	$(MAKE) --no-print-directory $(FAST_LAYOUT) signoff-own-fails

# drop at the half-pitch alignments of run R12, with the grade's macro powers
ir-alignments-fast:
	$(MAKE) --no-print-directory BUILD=$(FAST_BUILD) ALIGN=build/ir-align-fast ALIGN_CONFIG=$(FAST_SIGNOFF_CONFIG) \
	  -o $(FAST_BUILD)/final.gds ir-alignments

# The release rules would lay out build/fast anew from the RTL, so the grade's
# final results are taken as they are. Those rules then never find a view older
# than its layout, so the views are always written anew.
handoff-fast:
	rm -rf $(FAST_HANDOFF)
	$(MAKE) --no-print-directory $(FAST_LAYOUT) -o $(FAST_BUILD)/final.def -o $(FAST_BUILD)/final.gds handoff

handoff-list-fast:
	$(MAKE) --no-print-directory $(FAST_LAYOUT) handoff-list

# chip trial at the grade's clocks
# The release trial's chip constraints are rewritten with the clock figures of
# the grade's functional constraints, in the trial's own folder.
FAST_TRIAL_CASE = $(FAST_TRIAL)/case
FAST_TRIAL_RUN = $(MAKE) --no-print-directory TRIAL_VIEWS=$(FAST_HANDOFF) TRIAL=$(FAST_TRIAL) TRIAL_CASE=$(FAST_TRIAL_CASE)
FAST_TRIAL_CASE_WRITE = python3 scripts/chip_trial_case.py --case tests/cases/chip_trial --release-sdc constraints/nls_func.sdc \
  --sdc $(FAST_SDC_PREFIX)func.sdc --out $(FAST_TRIAL_CASE)

chip-trial-fast:
	$(FAST_TRIAL_CASE_WRITE)
	$(FAST_TRIAL_RUN) chip-trial

chip-trial-fails-fast:
	$(FAST_TRIAL_CASE_WRITE)
	$(FAST_TRIAL_RUN) chip-trial-fails

# abstract against release 1.0's
FAST_LEF_REFERENCE ?= build/handoff/nls_top.lef

lef-compare-fast:
	python3 scripts/lef_compare.py $(FAST_LEF_REFERENCE) $(FAST_HANDOFF)/nls_top.lef

# ing_valid[2] moved by 0.096 um or lifted to M6, the outline 0.216 um
# wider, and a missing abstract must each fail
FAST_LEF_BAD = $(FAST_CHECKS)/lef

lef-compare-fast-fails:
	rm -rf $(FAST_LEF_BAD) && mkdir -p $(FAST_LEF_BAD)
	awk '/PIN ing_valid\[2\]$$/{pin=1} pin && $$1=="RECT"{$$3+=0.096; $$5+=0.096} /END ing_valid\[2\]$$/{pin=0} {print}' \
	  $(FAST_HANDOFF)/nls_top.lef > $(FAST_LEF_BAD)/moved.lef
	awk '/PIN ing_valid\[2\]$$/{pin=1} pin && $$1=="LAYER"{$$2="M6"} /END ing_valid\[2\]$$/{pin=0} {print}' \
	  $(FAST_HANDOFF)/nls_top.lef > $(FAST_LEF_BAD)/layer.lef
	awk '$$1=="SIZE"{$$2+=0.216} {print}' $(FAST_HANDOFF)/nls_top.lef > $(FAST_LEF_BAD)/size.lef
	for case in moved layer size missing; do \
	  if python3 scripts/lef_compare.py $(FAST_LEF_REFERENCE) $(FAST_LEF_BAD)/$$case.lef > $(FAST_LEF_BAD)/$$case.log 2>&1; \
	    then echo "the abstract with the bad $$case passed"; exit 1; fi; \
	done
	grep -H '^FAIL  pin ing_valid\[2\] moved: M4' $(FAST_LEF_BAD)/moved.log
	grep -H '^FAIL  pin ing_valid\[2\] moved: M6' $(FAST_LEF_BAD)/layer.log
	grep -H '^FAIL  SIZE ' $(FAST_LEF_BAD)/size.log
	grep -H '^FAIL  abstract comparison: .*missing.lef' $(FAST_LEF_BAD)/missing.log

# the whole sign-off of the grade as a release run, which compares its
# figures with runs/signoff.csv
signoff-fast: $(FAST_BUILD)/final.gds $(FAST_BUILD)/design.json
	signoff run $(FAST_SIGNOFF_CONFIG) --out $(FAST_SIGNOFF_OUT) -j $(THREADS) --release

# the HOLD band on the grade's layout, against the grade's band; release
# 1.1's band must fail there
FAST_BAND = HOLD=$(FAST_BUILD) HOLD_RESULTS=$(FAST_RESULTS) HOLD_SIGNOFF_OUT=$(FAST_SIGNOFF_OUT) HOLD_BAND_SDC=$(FAST_SDC_PREFIX)func.sdc

hold-band-fast:
	$(MAKE) --no-print-directory $(FAST_BAND) HOLD_BAND="4.7 1.7" hold-band

hold-band-fast-fails:
	if $(MAKE) --no-print-directory $(FAST_BAND) HOLD_BAND="4.4 1.5" hold-band; then echo "release 1.1's band passed at the grade"; exit 1; fi

# the grade's recorded figures in runs/signoff.csv, from its whole run
record-fast: $(FAST_BUILD)/design.json
	signoff run $(FAST_SIGNOFF_CONFIG) --out $(FAST_SIGNOFF_OUT) -j $(THREADS) --record
