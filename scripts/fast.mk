# The 1.45 GHz speed grade: release 1.1's patched RTL synthesized at the
# grade's clocks and laid out afresh by release 1.0's flow and hooks, on
# release 1.0's outline, in build/fast.
FAST_RESULTS = $(FAST)/orfs/results/asap7/nls/base
FAST_LOGS = $(FAST)/orfs/logs/asap7/nls/base
FAST_CONFIG = flow/fast_config.mk
FAST_FILES = $(FAST_CONFIG) flow/config.mk flow/nls_flow.sdc $(PLACE_HOOKS) $(FAST_SDC)
FAST_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FAST_CONFIG)) \
  WORK_HOME=$(abspath $(FAST)/orfs) NLS_BUILD=$(abspath $(FAST)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE)
FAST_CLOCKS = sed -n '/^clock report/,/clk_d4_out/p' $(FAST_LOGS)/6_report.log | tail -18 > $(FAST)/final_clocks.txt

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-route fast-final fast-gds fast-eco fast-groups \
  fast-groups-final fast-groups-release fast-slack fast-ir fast-sdc-diff fast-sdc-diff-fails

fast-synth: $(FAST)/synth.v

fast-floorplan: $(FAST)/floorplan.def

# the pins come from release 1.0's final DEF, which make gds or make eco writes
$(FAST)/floorplan.def: $(FAST)/synth.v $(FAST_FILES)
	test -f $(BUILD)/final.def || (echo "$(BUILD)/final.def is missing"; exit 1)
	mkdir -p $(FAST_RESULTS)
	cp $(FAST)/synth.v $(FAST_RESULTS)/1_2_yosys.v
	cp flow/nls_flow.sdc $(FAST_RESULTS)/1_2_yosys.sdc
	$(FAST_FLOW) do-1_synth do-floorplan
	NLS_ODB=$(FAST_RESULTS)/2_floorplan.odb NLS_DEF=$@ $(PNR) flow/write_def.tcl

fast-place: $(FAST)/placed.def

$(FAST)/placed.def: $(FAST)/floorplan.def
	$(FAST_FLOW) do-place
	NLS_ODB=$(FAST_RESULTS)/3_place.odb NLS_DEF=$@ NLS_VERILOG=$(FAST)/placed.v $(PNR) flow/write_def.tcl
	NLS_ODB=$(FAST_RESULTS)/3_place.odb NLS_SDC=$(FAST_RESULTS)/3_place.sdc $(PNR) flow/report_timing.tcl > $(FAST)/placed_timing.txt
	cat $(FAST)/placed_timing.txt

fast-cts: $(FAST)/cts.def

$(FAST)/cts.def: $(FAST)/placed.def flow/cts.tcl flow/cts_repair.tcl flow/clock_report.tcl
	$(FAST_FLOW) do-cts
	NLS_ODB=$(FAST_RESULTS)/4_cts.odb NLS_DEF=$@ $(PNR) flow/write_def.tcl
	sed -n '/^clock report/,/clk_d4_out/p' $(FAST_LOGS)/4_1_cts.log | tail -18 > $(FAST)/cts_clocks.txt
	cat $(FAST)/cts_clocks.txt

fast-route: $(FAST)/routed.def

$(FAST)/routed.def: $(FAST)/cts.def
	$(FAST_FLOW) do-route
	NLS_ODB=$(FAST_RESULTS)/5_route.odb NLS_DEF=$@ $(PNR) flow/write_def.tcl

fast-final: $(FAST)/final.def

$(FAST)/final.def: $(FAST)/routed.def flow/final_report.tcl flow/final_clocks.tcl
	$(FAST_FLOW) do-finish
	cp $(FAST_RESULTS)/6_final.def $@
	cp $(FAST_RESULTS)/6_final.v $(FAST)/final.v
	$(FAST_CLOCKS)

fast-gds: $(FAST)/final.gds

$(FAST)/final.gds: $(FAST)/final.def
	$(FAST_FLOW) do-gds
	python3 scripts/gds_dates.py $(FAST_RESULTS)/6_final.gds $@

# the repair stage on the routed database, then final and GDS again
fast-eco: $(FAST)/final.def flow/eco.tcl
	$(FAST_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(FAST_FLOW) do-finish
	cp $(FAST_RESULTS)/6_final.def $(FAST)/final.def
	cp $(FAST_RESULTS)/6_final.v $(FAST)/final.v
	$(FAST_CLOCKS)
	$(FAST_FLOW) do-gds
	python3 scripts/gds_dates.py $(FAST_RESULTS)/6_final.gds $(FAST)/final.gds

# worst setup slack of each relation between CORE, D2 and D4 and of the
# joint loop's state update: the grade's placement with ideal clocks and
# estimated wires, and release 1.0's final layout on its sign-off extraction
FAST_GROUPS = $(PNR_EXE) -no_splash -exit -threads 4 scripts/fast_groups.tcl
RELEASE_ODB ?= $(RESULTS)/6_final.odb
RELEASE_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef

fast-groups: $(FAST)/placed.def
	mkdir -p $(FAST)/groups
	NLS_LABEL=fast_placed NLS_DB=$(FAST_RESULTS)/3_place.odb NLS_CORNER=SS NLS_SDC=$(FAST_SDC) NLS_CLOCKS=ideal \
	  $(FAST_GROUPS) > $(FAST)/groups/placed.log 2>&1 || (tail -5 $(FAST)/groups/placed.log; exit 1)
	grep -E '^(group|FAIL)' $(FAST)/groups/placed.log
	! grep -q '^FAIL' $(FAST)/groups/placed.log

# the grade's final layout on the extraction of its sign-off run N
fast-groups-final:
	test -n "$(FAST_RUN)" || (echo "FAST_RUN is not set"; exit 1)
	mkdir -p $(FAST)/groups
	NLS_LABEL=fast_final_$(FAST_RUN) NLS_DB=$(FAST_RESULTS)/6_final.odb NLS_CORNER=SS NLS_SDC=$(FAST_SDC) \
	  NLS_SPEF=build/so-fast-$(FAST_RUN)/parasitics/SS.spef $(FAST_GROUPS) > $(FAST)/groups/final_$(FAST_RUN).log 2>&1 \
	  || (tail -5 $(FAST)/groups/final_$(FAST_RUN).log; exit 1)
	grep -E '^(group|FAIL)' $(FAST)/groups/final_$(FAST_RUN).log
	! grep -q '^FAIL' $(FAST)/groups/final_$(FAST_RUN).log

fast-groups-release:
	mkdir -p $(FAST)/groups
	for sdc in release:constraints/nls_func.sdc grade:$(FAST_SDC); do \
	  set -- $$(echo $$sdc | tr : ' '); \
	  NLS_LABEL=release_at_$$1 NLS_DB=$(RELEASE_ODB) NLS_CORNER=SS NLS_SDC=$$2 NLS_SPEF=$(RELEASE_SPEF) \
	    $(FAST_GROUPS) > $(FAST)/groups/release_$$1.log 2>&1 || { tail -5 $(FAST)/groups/release_$$1.log; exit 1; }; \
	  grep -E '^(group|FAIL)' $(FAST)/groups/release_$$1.log; \
	  ! grep -q '^FAIL' $(FAST)/groups/release_$$1.log || exit 1; \
	done

# slack, electrical and clock checks of the grade's layout, each run in a
# folder of its own: make fast-slack FAST_RUN=N
fast-slack: $(FAST)/final.gds
	test -n "$(FAST_RUN)" || (echo "FAST_RUN is not set"; exit 1)
	test ! -e build/so-fast-$(FAST_RUN) || (echo "build/so-fast-$(FAST_RUN) is taken"; exit 1)
	signoff run signoff/nls_fast.toml -D fast=$(FAST) --only slack,electrical,clocks --out build/so-fast-$(FAST_RUN) -j $(THREADS)

# static drop of the grade's layout, with the grade's macro powers
fast-ir: $(FAST)/final.gds
	test -n "$(FAST_RUN)" || (echo "FAST_RUN is not set"; exit 1)
	test ! -e build/ir-fast-$(FAST_RUN) || (echo "build/ir-fast-$(FAST_RUN) is taken"; exit 1)
	signoff run signoff/nls_fast.toml -D fast=$(FAST) --only power,ir --out build/ir-fast-$(FAST_RUN) -j 4

# the grade's constraints equal release 1.0's outside their clock section;
# the shift mode holds no figure that follows a period, so its copy is equal
fast-sdc-diff:
	python3 scripts/fast_sdc_diff.py constraints/nls_func.sdc $(FAST_SDC)
	cmp constraints/nls_shift.sdc constraints/nls_fast_shift.sdc && echo "PASS  constraints/nls_fast_shift.sdc equals constraints/nls_shift.sdc"

# a port budget changed outside the clock section must fail the comparison
fast-sdc-diff-fails:
	mkdir -p $(FAST)/check
	sed 's/set_input_delay -max 590 /set_input_delay -max 600 /' $(FAST_SDC) > $(FAST)/check/budget_changed.sdc
	! grep -q 'max 590 ' $(FAST)/check/budget_changed.sdc
	if python3 scripts/fast_sdc_diff.py constraints/nls_func.sdc $(FAST)/check/budget_changed.sdc > $(FAST)/check/sdc_diff.log; \
	  then echo "a changed port budget passed"; exit 1; fi
	grep FAIL $(FAST)/check/sdc_diff.log

# the design description of the grade: the patched copy's, with the grade's
# CORE period, at which the bench and the workload's power run
FAST_CORE_PERIOD_NS = 0.689655

$(FAST)/design.json: $(HOLD)/design.json scripts/hold_design.py
	mkdir -p $(FAST)
	python3 scripts/hold_design.py $(HOLD_SRC)/design.json $(HOLD_SRC) $@ --core-period $(FAST_CORE_PERIOD_NS)
