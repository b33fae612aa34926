# chip trial of the hand-off views
TRIAL_VIEWS ?= build/handoff
# the clock report of the views, on the same extraction
TRIAL_CLOCKS ?= $(TRIAL_VIEWS)/nls_clocks.txt
TRIAL := build/trial
TRIAL_CASE := tests/cases/chip_trial
TRIAL_PNR = $(PNR_EXE) -no_splash -exit -threads 2
# the bad cases run this file again, through the Makefile where that includes it
TRIAL_INCLUDE = $(if $(filter-out 1,$(words $(filter scripts/trial.mk,$(MAKEFILE_LIST)))),,$(if $(filter scripts/trial.mk,$(wordlist 2,99,$(MAKEFILE_LIST))),,-f scripts/trial.mk))

.PHONY: chip-trial chip-trial-fails

# $(1) views, $(2) clock report, $(3) results folder. Timing at both modes and
# corners, each a session of its own for the chip and for the block, then the
# layout step; the last line tells whether both passed.
define chip_trial
	rm -rf $(3) && mkdir -p $(3)
	for mode in func shift; do for corner in SS FF; do for design in chip block; do \
	  NLS_TRIAL_DESIGN=$$design NLS_TRIAL_MODE=$$mode NLS_TRIAL_CORNER=$$corner NLS_TRIAL_VIEWS=$(1) \
	    NLS_TRIAL_CASE=$(TRIAL_CASE) $(TRIAL_PNR) scripts/chip_trial_timing.tcl > $(3)/$${design}_$${mode}_$${corner}.log 2>&1; \
	done; done; done
	python3 scripts/chip_trial_compare.py --results $(3) --clock-report $(2) --views $(1) > $(3)/timing.txt; timing=$$?; \
	  cat $(3)/timing.txt; \
	  NLS_TRIAL_VIEWS=$(1) $(TRIAL_PNR) scripts/chip_trial_layout.tcl > $(3)/layout.log 2>&1; layout=$$?; \
	  grep -E '^(FAIL|PASS)' $(3)/layout.log | grep -v 'not reachable' ; \
	  echo "$$(grep -c 'not reachable' $(3)/layout.log) signal pins not reachable, listed in $(3)/layout.log"; \
	  if [ $$timing -ne 0 ] || [ $$layout -ne 0 ]; then echo "FAIL  chip trial of $(1)"; exit 1; fi; \
	  echo "PASS  chip trial of $(1)"
endef

chip-trial:
	$(call chip_trial,$(TRIAL_VIEWS),$(TRIAL_CLOCKS),$(TRIAL)/run)

# Each bad input must fail the trial with its own line: an ingress pin without
# its setup arc, a scan input without its setup arc in the shift view, scan
# inputs whose setup is 10 ps short in the shift view, an ingress net without
# parasitics, correction outputs without the capacitance of their wire, a pin
# missing from the abstract, a missing FF view, and a clock report line that
# does not read.
chip-trial-fails:
	rm -rf $(TRIAL)/bad
	python3 scripts/chip_trial_bad_views.py --views $(TRIAL_VIEWS) --clock-report $(TRIAL_CLOCKS) --out $(TRIAL)/bad
	set -e; for case in arc shift optimistic spef wire pin view report; do \
	  views=$(TRIAL)/bad/$$case; clocks=$(TRIAL_CLOCKS); \
	  if [ $$case = report ]; then views=$(TRIAL_VIEWS); clocks=$$(ls $(TRIAL)/bad/report/clocks.*); fi; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TRIAL_INCLUDE) TRIAL_VIEWS=$$views TRIAL_CLOCKS=$$clocks TRIAL=$(TRIAL)/bad/$$case chip-trial > $(TRIAL)/bad/$$case.log 2>&1; \
	    then echo "the trial passed on the bad $$case"; exit 1; fi; \
	done
	grep -H 'no timed path in the chip at ing_valid\[2\]' $(TRIAL)/bad/arc.log
	grep -H 'shift SS scan_in: no timed path in the chip at scan_in\[3\]' $(TRIAL)/bad/shift.log
	grep -H 'shift SS scan_in setup: chip .* against block' $(TRIAL)/bad/optimistic.log
	grep -H 'nls_top_ss.spef does not cover nls_top.v: .*ing_valid\[2\]' $(TRIAL)/bad/spef.log
	grep -H 'func SS correction hold: chip .* against block' $(TRIAL)/bad/wire.log
	grep -H 'ahb_hready of nls_top_ss.lib has no pin in the abstract' $(TRIAL)/bad/pin.log
	grep -H 'view nls_top_ff.lib is missing' $(TRIAL)/bad/view.log
	grep -H 'unparsed clock report line' $(TRIAL)/bad/report.log
