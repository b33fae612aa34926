# The compact derivative, nls_compact: release 1.1's patched RTL at the
# specification's clocks, laid out afresh in an outline of its own, in
# build/compact. The placement trials of its macro arrangements go to
# build/compact-trial-NAME.
COMPACT_RESULTS = $(COMPACT)/orfs/results/asap7/nls/base
COMPACT_LOGS = $(COMPACT)/orfs/logs/asap7/nls/base
COMPACT_CONFIG = flow/compact_config.mk
COMPACT_HOOKS = $(PLACE_HOOKS) flow/compact_pins.tcl flow/compact_macros.tcl
COMPACT_FILES = $(COMPACT_CONFIG) flow/config.mk flow/nls_flow.sdc $(COMPACT_HOOKS) constraints/nls_func.sdc
COMPACT_ARRANGEMENT ?= southeast
COMPACT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(COMPACT_CONFIG)) \
  WORK_HOME=$(abspath $(COMPACT)/orfs) NLS_BUILD=$(abspath $(COMPACT)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  NLS_ARRANGEMENT=$(COMPACT_ARRANGEMENT)
COMPACT_CLOCKS = sed -n '/^clock report/,/clk_d4_out/p' $(COMPACT_LOGS)/6_report.log | tail -18 > $(COMPACT)/final_clocks.txt

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-final compact-gds \
  compact-eco compact-groups compact-groups-final compact-trial compact-trial-images compact-bumps check-floorplan-compact check-floorplan-fails-compact

compact-synth: $(COMPACT)/synth.v

# release 1.1's patched RTL, synthesized as release 1.0's, with its stages
$(COMPACT)/synth.v: $(HOLD)/synth.v
	mkdir -p $(COMPACT)/synth
	rm -rf $(COMPACT)/synth/stages
	cp -r $(HOLD)/synth/stages $(COMPACT)/synth/stages
	cp $< $@

compact-floorplan: $(COMPACT)/floorplan.def

# the pin order comes from release 1.0's final DEF, which make gds or make eco writes
$(COMPACT)/floorplan.def: $(COMPACT)/synth.v $(COMPACT_FILES)
	test -f $(BUILD)/final.def || (echo "$(BUILD)/final.def is missing"; exit 1)
	mkdir -p $(COMPACT_RESULTS)
	cp $(COMPACT)/synth.v $(COMPACT_RESULTS)/1_2_yosys.v
	cp flow/nls_flow.sdc $(COMPACT_RESULTS)/1_2_yosys.sdc
	$(COMPACT_FLOW) do-1_synth do-floorplan
	NLS_ODB=$(COMPACT_RESULTS)/2_floorplan.odb NLS_DEF=$@ $(PNR) flow/write_def.tcl

compact-place: $(COMPACT)/placed.def

$(COMPACT)/placed.def: $(COMPACT)/floorplan.def
	$(COMPACT_FLOW) do-place
	NLS_ODB=$(COMPACT_RESULTS)/3_place.odb NLS_DEF=$@ NLS_VERILOG=$(COMPACT)/placed.v $(PNR) flow/write_def.tcl
	NLS_ODB=$(COMPACT_RESULTS)/3_place.odb NLS_SDC=$(COMPACT_RESULTS)/3_place.sdc $(PNR) flow/report_timing.tcl > $(COMPACT)/placed_timing.txt
	cat $(COMPACT)/placed_timing.txt

compact-cts: $(COMPACT)/cts.def

$(COMPACT)/cts.def: $(COMPACT)/placed.def flow/cts.tcl flow/cts_repair.tcl flow/clock_report.tcl
	$(COMPACT_FLOW) do-cts
	NLS_ODB=$(COMPACT_RESULTS)/4_cts.odb NLS_DEF=$@ $(PNR) flow/write_def.tcl
	sed -n '/^clock report/,/clk_d4_out/p' $(COMPACT_LOGS)/4_1_cts.log | tail -18 > $(COMPACT)/cts_clocks.txt
	cat $(COMPACT)/cts_clocks.txt

# global route alone, for the trials: overflow and the congestion map
compact-grt: $(COMPACT)/cts.def
	$(COMPACT_FLOW) do-5_1_grt
	grep -E 'GRT-0(096|101|103|115)|[Oo]verflow|Total wire' $(COMPACT_LOGS)/5_1_grt.log | tail -20

compact-route: $(COMPACT)/routed.def

$(COMPACT)/routed.def: $(COMPACT)/cts.def
	$(COMPACT_FLOW) do-route
	NLS_ODB=$(COMPACT_RESULTS)/5_route.odb NLS_DEF=$@ $(PNR) flow/write_def.tcl

compact-final: $(COMPACT)/final.def

$(COMPACT)/final.def: $(COMPACT)/routed.def flow/final_report.tcl flow/final_clocks.tcl
	$(COMPACT_FLOW) do-finish
	cp $(COMPACT_RESULTS)/6_final.def $@
	cp $(COMPACT_RESULTS)/6_final.v $(COMPACT)/final.v
	$(COMPACT_CLOCKS)

compact-gds: $(COMPACT)/final.gds

$(COMPACT)/final.gds: $(COMPACT)/final.def
	$(COMPACT_FLOW) do-gds
	python3 scripts/gds_dates.py $(COMPACT_RESULTS)/6_final.gds $@

# the repair stage on the routed database, then final and GDS again
compact-eco: $(COMPACT)/final.def flow/eco.tcl
	$(COMPACT_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(COMPACT_FLOW) do-finish
	cp $(COMPACT_RESULTS)/6_final.def $(COMPACT)/final.def
	cp $(COMPACT_RESULTS)/6_final.v $(COMPACT)/final.v
	$(COMPACT_CLOCKS)
	$(COMPACT_FLOW) do-gds
	python3 scripts/gds_dates.py $(COMPACT_RESULTS)/6_final.gds $(COMPACT)/final.gds

# worst placed setup slack of each relation between CORE, D2 and D4, of the
# joint loop and of the lane array, with ideal clocks and estimated wires
compact-groups: $(COMPACT)/placed.def
	mkdir -p $(COMPACT)/groups
	NLS_LABEL=$(notdir $(COMPACT))_placed NLS_DB=$(COMPACT_RESULTS)/3_place.odb NLS_CORNER=SS NLS_SDC=constraints/nls_func.sdc \
	  NLS_CLOCKS=ideal $(FAST_GROUPS) > $(COMPACT)/groups/placed.log 2>&1 || (tail -5 $(COMPACT)/groups/placed.log; exit 1)
	grep -E '^(group|FAIL)' $(COMPACT)/groups/placed.log
	! grep -q '^FAIL' $(COMPACT)/groups/placed.log

# the same on the final layout and the sign-off run's SS extraction, and on
# another final layout named by COMPACT_COMPARE_DB and COMPACT_COMPARE_SPEF
compact-groups-final:
	mkdir -p $(COMPACT)/groups
	NLS_LABEL=compact_final NLS_DB=$(COMPACT_RESULTS)/6_final.odb NLS_CORNER=SS NLS_SDC=constraints/nls_func.sdc \
	  NLS_SPEF=$(COMPACT_SIGNOFF_OUT)/parasitics/SS.spef $(FAST_GROUPS) > $(COMPACT)/groups/final.log 2>&1 \
	  || (tail -5 $(COMPACT)/groups/final.log; exit 1)
	grep -E '^(group|FAIL)' $(COMPACT)/groups/final.log
	! grep -q '^FAIL' $(COMPACT)/groups/final.log
	$(if $(COMPACT_COMPARE_DB),NLS_LABEL=compared_final NLS_DB=$(COMPACT_COMPARE_DB) NLS_CORNER=SS NLS_SDC=constraints/nls_func.sdc \
	  NLS_SPEF=$(COMPACT_COMPARE_SPEF) $(FAST_GROUPS) > $(COMPACT)/groups/compared.log 2>&1 \
	  || (tail -5 $(COMPACT)/groups/compared.log; exit 1); grep -E '^(group|FAIL)' $(COMPACT)/groups/compared.log)

# A placement trial of one macro arrangement, judged at placement and global
# route: make compact-trial COMPACT_ARRANGEMENT=plan
compact-trial:
	$(MAKE) --no-print-directory COMPACT=build/compact-trial-$(COMPACT_ARRANGEMENT) compact-grt compact-groups compact-trial-images

# the trial's placement and the global route's congestion map
COMPACT_TRIAL_IMAGE = doc/images/nls_compact_trial_$(COMPACT_ARRANGEMENT)

compact-trial-images:
	mkdir -p $(COMPACT)/images
	$(IMAGE_READ) --def $(COMPACT)/placed.def --out $(COMPACT)/images/placed.npz > $(COMPACT)/images/placed.log 2>&1 \
	  || { tail -5 $(COMPACT)/images/placed.log; exit 1; }
	python3 scripts/guide_demand.py --guides $(COMPACT_RESULTS)/route.guide --def $(COMPACT)/placed.def \
	  --lef $(firstword $(IMAGE_LEFS)) --out $(COMPACT)/images/demand.csv
	$(IMAGE_DRAW) -rd picture=placement -rd layout_file=$(COMPACT)/images/placed.npz \
	  -rd "layout_name=$(COMPACT_ARRANGEMENT) trial, placed" -rd out=$(COMPACT_TRIAL_IMAGE)_placement.png
	$(IMAGE_DRAW) -rd picture=congestion -rd demand=$(COMPACT)/images/demand.csv -rd layout_file=$(COMPACT)/images/placed.npz \
	  -rd "layout_name=$(COMPACT_ARRANGEMENT) trial, global route" -rd out=$(COMPACT_TRIAL_IMAGE)_congestion.png

# the derivative's bump map, from its own floorplan
COMPACT_BUMPS = signoff/nls_compact_bumps.toml

compact-bumps: $(COMPACT_BUMPS)

$(COMPACT_BUMPS): $(COMPACT)/floorplan.def flow/bump_sources.py
	python3 flow/bump_sources.py $(COMPACT)/floorplan.def $@

# the floorplan check against the derivative's own outline and utilization
check-floorplan-compact: $(COMPACT)/placed.def
	NLS_CHECK_DEF=$(COMPACT)/placed.def NLS_CHECK_CONFIG=$(COMPACT_CONFIG) $(CHECK)

# a macro and a cell moved into the keep-out must each fail it
check-floorplan-fails-compact: $(COMPACT)/placed.def
	mkdir -p $(COMPACT)/check
	awk '!done && /fakeram7_256x32 \+ (PLACED|FIXED|LOCKED)/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 10000 180000 )"); done = 1 } { print }' \
	  $(COMPACT)/placed.def > $(COMPACT)/check/macro_keepout.def
	sed '0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 10000 180000 )/' $(COMPACT)/placed.def > $(COMPACT)/check/cell_keepout.def
	for case in macro cell; do \
	  if NLS_CHECK_DEF=$(COMPACT)/check/$${case}_keepout.def NLS_CHECK_CONFIG=$(COMPACT_CONFIG) $(CHECK) > $(COMPACT)/check/$$case.log; \
	    then echo "a $$case in the keep-out passed"; exit 1; fi; \
	  grep -H 'FAIL  no cell or macro in the keep-out' $(COMPACT)/check/$$case.log || exit 1; \
	done

# sign-off, own checks, drop, views, trial and pictures of the derivative
COMPACT_SIGNOFF_CONFIG = signoff/nls_compact.toml
COMPACT_SIGNOFF_OUT = build/signoff-compact
COMPACT_CHECKS = build/checks-compact
COMPACT_HANDOFF = build/handoff-compact
COMPACT_TRIAL = build/trial-compact
COMPACT_CROSSINGS_TABLE = doc/crossings_compact.rst
COMPACT_PLACEMENT_IMAGE = doc/images/nls_compact_placement.png
COMPACT_CROSSINGS_NOTE = Generated by the crossings step of make signoff-own-compact from $(COMPACT_RESULTS)/6_final.odb and \
  $(COMPACT_SIGNOFF_OUT)/parasitics. make signoff writes it again.
COMPACT_LAYOUT = RESULTS=$(COMPACT_RESULTS) BUILD=$(COMPACT) CHECKS=$(COMPACT_CHECKS) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) \
  CROSSINGS_TABLE=$(COMPACT_CROSSINGS_TABLE) 'CROSSINGS_NOTE=$(COMPACT_CROSSINGS_NOTE)' HANDOFF=$(COMPACT_HANDOFF) \
  SDC_PREFIX=constraints/nls_ LEVEL_CONFIG=$(COMPACT_CONFIG)

.PHONY: signoff-compact record-compact signoff-own-compact signoff-own-fails-compact ir-alignments-compact handoff-compact \
  handoff-list-compact chip-trial-compact image-compact hold-band-compact compact-steps

# the whole sign-off as a release run, against its rows in runs/signoff.csv
signoff-compact: $(COMPACT)/final.gds
	signoff run $(COMPACT_SIGNOFF_CONFIG) --out $(COMPACT_SIGNOFF_OUT) -j $(THREADS) --release

record-compact: $(COMPACT)/final.gds
	signoff run $(COMPACT_SIGNOFF_CONFIG) --out $(COMPACT_SIGNOFF_OUT) -j $(THREADS) --record

signoff-own-compact:
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT) signoff-own

signoff-own-fails-compact:
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT) signoff-own-fails

# drop at the half-pitch alignments, with the derivative's own bump map
ir-alignments-compact:
	$(MAKE) --no-print-directory BUILD=$(COMPACT) ALIGN=build/ir-align-compact ALIGN_CONFIG=$(COMPACT_SIGNOFF_CONFIG) \
	  ALIGN_BUMPS=$(COMPACT_BUMPS) ALIGN_NEEDS= ir-alignments

# The release rules would lay out build/compact anew from the RTL, so the
# final results are taken as they are and the views are always written anew.
handoff-compact:
	rm -rf $(COMPACT_HANDOFF)
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT) -o $(COMPACT)/final.def -o $(COMPACT)/final.gds handoff

handoff-list-compact:
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT) handoff-list

# the chip trial on the derivative's views, at the specification's clocks
chip-trial-compact:
	$(MAKE) --no-print-directory TRIAL_VIEWS=$(COMPACT_HANDOFF) TRIAL=$(COMPACT_TRIAL) chip-trial

# the HOLD band of release 1.1 on the derivative's layout
hold-band-compact:
	$(MAKE) --no-print-directory HOLD=$(COMPACT) HOLD_RESULTS=$(COMPACT_RESULTS) HOLD_SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) hold-band

image-compact:
	$(MAKE) --no-print-directory IMAGE_DEF=$(COMPACT)/final.def IMAGE_BUILD=$(COMPACT_CHECKS)/images \
	  'IMAGE_LAYOUT=compact derivative, final layout' IMAGE_PLACEMENT=$(COMPACT_PLACEMENT_IMAGE) $(COMPACT_PLACEMENT_IMAGE)

# the derivative's layout to GDS with the repair stage, its release run, own
# checks, drop at the alignments, views, trial, picture, list of views and
# the proof of its netlist against the patched RTL
COMPACT_STEPS := signoff-compact signoff-own-compact hold-band-compact ir-alignments-compact handoff-compact \
  chip-trial-compact image-compact handoff-list-compact eqcheck-compact

compact-steps:
	@failed=""; \
	if $(MAKE) --no-print-directory compact-eco; then \
	  for step in $(COMPACT_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	else \
	  failed="$$failed compact-eco"; \
	fi; \
	if [ -n "$$failed" ]; then echo "FAIL  compact:$$failed"; exit 1; fi; \
	echo "PASS  compact: compact-eco $(COMPACT_STEPS)"
