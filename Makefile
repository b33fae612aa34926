# every flow stage, the repair stage and the sign-off run use this count, so
# that a commit gives one layout
override THREADS := 8
BUILD := build/nls
SIGNOFF_OUT := build/signoff-full
HOLD := build/hold
HOLD_SRC := $(HOLD)/src
# constraint files of the layout under check or hand-off: func.sdc and shift.sdc after this
SDC_PREFIX := constraints/nls_
FAST := build/fast
COMPACT ?= build/compact
FAST_SDC := constraints/nls_fast_func.sdc
RTL := rtl/nls_pkg.sv $(filter-out rtl/nls_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk
-include scripts/trial.mk scripts/images.mk scripts/hold.mk scripts/fast.mk scripts/fast_views.mk scripts/drc.mk scripts/compact.mk

PLACE_HOOKS := $(addprefix flow/,nls_util.tcl floorplan_size.tcl pins.tcl floorplan.tcl macros.tcl tapcell.tcl pdn.tcl scan_stitch.tcl write_def.tcl)
FLOW_FILES := flow/config.mk flow/nls_flow.sdc $(PLACE_HOOKS) constraints/nls_func.sdc
RESULTS := $(BUILD)/orfs/results/asap7/nls/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/orfs) NLS_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE)
PNR := $(PNR_EXE) -no_splash -exit -threads $(THREADS)

.PHONY: all signoff synth synth-units floorplan place cts route final gds eco eqcheck check-floorplan check-floorplan-fails early \
  signoff-slack signoff-full signoff-grade grade-steps handoff-list bumps clean
.DELETE_ON_ERROR:

all: place check-floorplan

synth: $(BUILD)/synth.v

# floorplan, macros, taps, power grid and scan swap
floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.def: $(BUILD)/synth.v $(FLOW_FILES)
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp flow/nls_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	NLS_ODB=$(RESULTS)/2_floorplan.odb NLS_DEF=$@ $(PNR) flow/write_def.tcl

# placement with scan stitching
place: $(BUILD)/placed.def

$(BUILD)/placed.def: $(BUILD)/floorplan.def
	$(FLOW) do-place
	NLS_ODB=$(RESULTS)/3_place.odb NLS_DEF=$@ NLS_VERILOG=$(BUILD)/placed.v $(PNR) flow/write_def.tcl
	NLS_ODB=$(RESULTS)/3_place.odb NLS_SDC=$(RESULTS)/3_place.sdc $(PNR) flow/report_timing.tcl > $(BUILD)/placed_timing.txt
	cat $(BUILD)/placed_timing.txt

# clock trees, SRAM channel buffers, forwarded clocks and timing repair
LOGS := $(BUILD)/orfs/logs/asap7/nls/base

cts: $(BUILD)/cts.def

$(BUILD)/cts.def: $(BUILD)/placed.def flow/cts.tcl flow/cts_repair.tcl flow/clock_report.tcl
	$(FLOW) do-cts
	NLS_ODB=$(RESULTS)/4_cts.odb NLS_DEF=$@ $(PNR) flow/write_def.tcl
	sed -n '/^clock report/,/clk_d4_out/p' $(LOGS)/4_1_cts.log | tail -18 > $(BUILD)/cts_clocks.txt
	cat $(BUILD)/cts_clocks.txt

# global route with repair, detailed route, antennas and filler cells
route: $(BUILD)/routed.def

$(BUILD)/routed.def: $(BUILD)/cts.def
	$(FLOW) do-route
	NLS_ODB=$(RESULTS)/5_route.odb NLS_DEF=$@ $(PNR) flow/write_def.tcl

# final database, netlist and DEF, then the GDS merge
final: $(BUILD)/final.def

# the clock report of the final report, on extracted wires
FINAL_CLOCKS = sed -n '/^clock report/,/clk_d4_out/p' $(LOGS)/6_report.log | tail -18 > $(BUILD)/final_clocks.txt

$(BUILD)/final.def: $(BUILD)/routed.def flow/final_report.tcl flow/final_clocks.tcl
	$(FLOW) do-finish
	cp $(RESULTS)/6_final.def $@
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	$(FINAL_CLOCKS)

gds: $(BUILD)/final.gds

# the merge's dates are set to zero, so that a rebuild gives the same bytes
$(BUILD)/final.gds: $(BUILD)/final.def
	$(FLOW) do-gds
	python3 scripts/gds_dates.py $(RESULTS)/6_final.gds $@

# last repairs on the routed database, then final and GDS again
eco: $(BUILD)/final.def flow/eco.tcl
	$(FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(FLOW) do-finish
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	$(FINAL_CLOCKS)
	$(FLOW) do-gds
	python3 scripts/gds_dates.py $(RESULTS)/6_final.gds $(BUILD)/final.gds

# feed points under the assumed bumps, from the grid's M9 straps
bumps: signoff/nls_bumps.toml

signoff/nls_bumps.toml: $(BUILD)/floorplan.def flow/bump_sources.py
	python3 flow/bump_sources.py $(BUILD)/floorplan.def $@

# static drop with the bumps moved by half a pitch in x, in y and in both,
# and without the bumps over the keep-out, each in a sign-off run of its own,
# side by side
ALIGN := build/ir-align
ALIGN_CONFIG := signoff/nls.toml
ALIGN_BUMPS := signoff/nls_bumps.toml
ALIGN_THREADS := 3
ALIGNMENTS := x:25:0 y:0:25 xy:25:25 keepout:0:0:--skip-keepout
ALIGN_NAMES = $(foreach alignment,$(ALIGNMENTS),$(firstword $(subst :, ,$(alignment))))
# the layout under analysis, and settings of the sign-off configuration
ALIGN_NEEDS = $(BUILD)/final.gds
ALIGN_DEFINES =

.PHONY: ir-alignments drc-draws

ir-alignments: $(ALIGN_NEEDS)
	runs=""; for alignment in $(ALIGNMENTS); do \
	  set -- $$(echo $$alignment | tr : ' '); mkdir -p $(ALIGN)/$$1; \
	  python3 flow/bump_sources.py $(BUILD)/floorplan.def $(ALIGN)/$$1/bumps.toml --shift $$2 $$3 $$4 || exit 1; \
	  sed "s|$(ALIGN_BUMPS)|$(ALIGN)/$$1/bumps.toml|" $(ALIGN_CONFIG) > $(ALIGN)/$$1/nls.toml; \
	  grep -q "$(ALIGN)/$$1/bumps.toml" $(ALIGN)/$$1/nls.toml || { echo "FAIL  $(ALIGN_CONFIG) does not include $(ALIGN_BUMPS)"; exit 1; }; \
	  signoff run $(ALIGN)/$$1/nls.toml $(ALIGN_DEFINES) --only power,ir --out $(ALIGN)/$$1/out -j $(ALIGN_THREADS) > $(ALIGN)/$$1.log 2>&1 & \
	  runs="$$runs $$!:$$1"; \
	done; \
	failed=""; for run in $$runs; do wait $${run%%:*} || failed="$$failed $${run#*:}"; done; \
	grep -h -E 'drop/V|ir  ' $(foreach name,$(ALIGN_NAMES),$(ALIGN)/$(name).log); \
	grep -H 'Percentage drop' $(foreach name,$(ALIGN_NAMES),$(ALIGN)/$(name)/out/ir/VDD.log $(ALIGN)/$(name)/out/ir/VSS.log); \
	if [ -n "$$failed" ]; then echo "FAIL  drop at the alignments:$$failed"; exit 1; fi

# the DRC deck on four more draws of the die's windows, each in a run of its own
DRC_SEEDS := 1 2 3 4

drc-draws: $(BUILD)/final.gds
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/nls.toml --only drc --seed $$seed --out build/drc-seed$$seed -j 3 > build/drc-seed$$seed.log 2>&1 & \
	done; wait
	$(PYTHON_EXE) scripts/drc_windows.py $(SIGNOFF_OUT) $(foreach seed,$(DRC_SEEDS),build/drc-seed$(seed))

# sign-off: slack and electrical between layouts, the whole run at the end
signoff-slack: $(BUILD)/final.gds
	signoff run signoff/nls.toml --only slack,electrical --out build/so-slack -j $(THREADS)

# the whole run compares its figures with runs/signoff.csv; make record
# writes them
signoff-full: $(BUILD)/final.gds
	signoff run signoff/nls.toml --out $(SIGNOFF_OUT) -j $(THREADS)

# hand-off copies of the layout and the crossing table
$(HANDOFF)/nls_top.odb: $(BUILD)/final.def
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.odb $@

$(HANDOFF)/nls_top.def: $(BUILD)/final.def
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/nls_top.gds: $(BUILD)/final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/nls_top.v: $(BUILD)/final.def
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.v $@

$(HANDOFF)/nls_crossings.rst: $(CROSSINGS_TABLE)
	mkdir -p $(HANDOFF)
	cp $< $@

# the list of the hand-off views with their sizes, checksums and commit
handoff-list:
	python3 scripts/handoff_list.py $(HANDOFF) $(notdir $(HANDOFF_VIEWS)) --written 'doc/crossings*.rst' runs/signoff.csv 'doc/images/*'

# The whole rebuild from the RTL: release 1.0's layout to GDS with the repair
# stage, its sign-off run, the own checks with the crossing table on the
# sign-off's extraction, the hand-off views and their trial at a chip top, and
# the pictures; then the HOLD ECO on that database, its equivalence check, its
# release run, own checks, views and trial, and the slack of the paths it
# changed. Every step after a layout runs even where one before it failed.
SIGNOFF_STEPS := signoff-full signoff-own handoff chip-trial images handoff-list
FAST_STEPS := signoff-fast signoff-own-fast hold-band-fast ir-alignments-fast handoff-fast chip-trial-fast lef-compare-fast image-fast handoff-list-fast eqcheck-fast
HOLD_STEPS := signoff-hold drc-hold-windows signoff-own-hold handoff-hold chip-trial-hold changed-paths hold-band image-hold handoff-list-hold eqcheck-hold

signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if $(MAKE) --no-print-directory hold-eco; then \
	  for step in $(HOLD_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	else \
	  failed="$$failed hold-eco"; \
	fi; \
	$(MAKE) --no-print-directory grade-steps || failed="$$failed grade"; \
	$(MAKE) --no-print-directory compact-steps || failed="$$failed compact"; \
	if [ -n "$$failed" ]; then echo "FAIL  make signoff:$$failed"; exit 1; fi; \
	echo "PASS  make signoff: $(SIGNOFF_STEPS) hold-eco $(HOLD_STEPS) fast-eco $(FAST_STEPS) compact-eco $(COMPACT_STEPS)"

# The 1.45 GHz grade alone: release 1.0's layout, whose final DEF gives the
# grade's pins, with its sign-off and abstract, then the grade's steps.
signoff-grade:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory signoff-full
	$(MAKE) --no-print-directory $(HANDOFF)/nls_top.lef
	$(MAKE) --no-print-directory grade-steps

# the grade's layout to GDS with the repair stage, its release run, own
# checks, HOLD band, drop at the bump alignments, views, trial, abstract
# comparison, list of views and the proof of its netlist against the patched RTL
grade-steps:
	@failed=""; \
	if $(MAKE) --no-print-directory fast-eco; then \
	  for step in $(FAST_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	else \
	  failed="$$failed fast-eco"; \
	fi; \
	if [ -n "$$failed" ]; then echo "FAIL  grade:$$failed"; exit 1; fi; \
	echo "PASS  grade: fast-eco $(FAST_STEPS)"

CHECK := openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/placed.def
	NLS_CHECK_DEF=$(BUILD)/placed.def NLS_CHECK_CONFIG=flow/config.mk $(CHECK)

# the check must fail on a routing layer above M7 and on a cell in the keep-out
check-floorplan-fails: $(BUILD)/placed.def
	mkdir -p $(BUILD)/check
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(BUILD)/check/config_m8.mk
	sed '0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 10000 200000 )/' $(BUILD)/placed.def > $(BUILD)/check/keepout.def
	if NLS_CHECK_DEF=$(BUILD)/placed.def NLS_CHECK_CONFIG=$(BUILD)/check/config_m8.mk $(CHECK) > $(BUILD)/check/m8.log; \
	  then echo "M8 passed"; exit 1; fi
	grep FAIL $(BUILD)/check/m8.log
	if NLS_CHECK_DEF=$(BUILD)/check/keepout.def NLS_CHECK_CONFIG=flow/config.mk $(CHECK) > $(BUILD)/check/keepout.log; \
	  then echo "a cell in the keep-out passed"; exit 1; fi
	grep FAIL $(BUILD)/check/keepout.log

early: $(BUILD)/placed.def
	signoff run -j $(THREADS) signoff/nls.toml --early $(BUILD)/placed.def --out build/signoff-early

clean:
	rm -rf $(BUILD)

# continuous integration
# Function checks of the sign-off, the own RTL checks, the flow at full
# size through detailed routing, equivalence of its netlist, the early
# sign-off of the placed layout and the floorplan check, then the checks of
# the HOLD ECO, the grade and the compact derivative, in that order.
CI := build/ci
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci-hold ci-fast ci-compact cases-current route-check route-check-fails

ci:
	python3 model/nls_model.py --selftest
	$(MAKE) --no-print-directory cases-current
	signoff run signoff/nls.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out $(CI)/function
	$(MAKE) --no-print-directory xprop xprop-fault powerup-states powerup-start-states powerup-start-states-fails
	$(MAKE) --no-print-directory place check-floorplan check-floorplan-fails
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory route final
	$(MAKE) --no-print-directory route-check route-check-fails
	$(MAKE) --no-print-directory eqcheck
	$(MAKE) --no-print-directory ci-hold
	$(MAKE) --no-print-directory ci-fast
	$(MAKE) --no-print-directory ci-compact

# The HOLD ECO: the patched model's self-test, the function checks of the
# patched RTL and testbench, the ECO stage on the database routed above,
# which has not been through the repair stage, its gate-level reference, and
# the equivalence of the layout with the reference and of release 1.0's
# netlist with its RTL; the proof of the reference against the patched RTL
# (make eqcheck-hold) ended undecided on this RTL and stays out of CI.
ci-hold:
	$(MAKE) --no-print-directory hold-copy
	python3 $(HOLD_SRC)/model/nls_model.py --selftest
	rm -rf $(HOLD_SRC)/model/__pycache__
	signoff run signoff/nls_hold.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out $(CI)/hold-function
	$(MAKE) --no-print-directory $(HOLD)/final.def hold-reference
	signoff run signoff/nls_hold.toml --only equiv -j $(THREADS) --out $(CI)/hold-equiv
	$(MAKE) --no-print-directory eqcheck-hold-decided

# The 1.45 GHz grade: its constraints against release 1.0's, the function
# checks of its design description at the grade's CORE period, its flow
# through placement on release 1.0's pins and outline, and the proof of its
# placed netlist against the patched RTL.
ci-fast:
	$(MAKE) --no-print-directory fast-sdc-diff fast-sdc-diff-fails $(FAST)/design.json
	signoff run signoff/nls_fast.toml --only lock,design,bench -j $(THREADS) --out $(CI)/fast-function
	$(MAKE) --no-print-directory fast-place
	$(MAKE) --no-print-directory eqcheck-fast

# The compact derivative: its flow through placement in its own outline and
# its floorplan check, which must fail on a macro and a cell in the keep-out.
ci-compact:
	$(MAKE) --no-print-directory compact-place check-floorplan-compact check-floorplan-fails-compact

# committed cases equal what their generator writes
cases-current:
	rm -rf $(CI)/cases
	python3 model/gen_cases.py --out $(CI)/cases > /dev/null
	for case in $$(ls $(CI)/cases); do diff -r $(CI)/cases/$$case tests/cases/$$case || exit 1; done
	rm -rf model/__pycache__

# router markers and flow slack that no pending row lists
route-check:
	python3 scripts/check_route.py --logs $(BUILD)/orfs/logs/asap7/nls/base --pending signoff/pending

route-check-fails:
	if python3 scripts/check_route.py --logs tests/cases/route_check_bad --pending tests/cases/route_check_bad/pending; \
	  then echo "unlisted router markers passed"; exit 1; fi
