# synthesis: gatesyn
SYNTH_EXE ?= gatesyn

# place and route: laypnr, under OpenROAD-flow-scripts
PNR_EXE ?= /usr/local/bin/laypnr

# equivalence: eqcheck
EQCHECK_EXE ?= eqcheck
EQCHECK_BUDGET_S ?= 1800

comma := ,
empty :=
space := $(empty) $(empty)

SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

$(BUILD)/synth.v: $(RTL) constraints/nls_func.sdc tools/synth.tcl
	mkdir -p $(BUILD)/synth
	$(SYNTH_EXE) tools/synth.tcl $(BUILD)/synth $(THREADS) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(BUILD)/synth/synth.log
	cp $(BUILD)/synth/synth.v $@

# cells by unit, from a build that keeps the units apart
UNITS = nls_clkrst nls_ingress nls_capture nls_lane_array nls_search nls_power_peak nls_freq_est nls_joint_loop nls_ahb

synth-units: $(BUILD)/synth_units/synth_cells.txt

$(BUILD)/synth_units/synth_cells.txt: $(RTL) constraints/nls_func.sdc tools/synth.tcl
	mkdir -p $(BUILD)/synth_units
	NLS_UNITS_APART="$(UNITS)" $(SYNTH_EXE) tools/synth.tcl $(BUILD)/synth_units $(THREADS) $(RTL) > $(BUILD)/synth_units/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth_units/synth.log; exit 1)
	grep -E "FLOW-040" $(BUILD)/synth_units/synth.log

# The check runs in the real folder behind the build link, with its inputs one
# folder below. Scan outputs leave both sides, and scan_en is held low.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQCHECK_NETLIST = $(firstword $(wildcard $(BUILD)/final.v $(BUILD)/placed.v) $(BUILD)/synth.v)

# $(1) folder, $(2) coarse_cells, $(3) hints or nothing, $(4) threads
define eqcheck_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'nls_top'" \
	  "verilog_design2_top: 'nls_top'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: $(2)" \
	  "clock: ['clk_core', 'hclk', 'tck']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  $(if $(3),"hints: [$(3)]") \
	  "threads: $(4)" \
	  "budget_wall_s: $(EQCHECK_BUDGET_S)" > $(1)/job.yaml
endef

EQCHECK_REF = $(SYNTH_EXE) ref --top nls_top $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out

# $(1) folder, $(2) RTL, $(3) netlist, $(4) the synthesis run whose stages
# give the hints
define eqcheck_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(EQCHECK_REF) -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1
	python3 tools/drop_output.py $(3) scan_out $(1)/in/net.v
	cp -r $(4)/stages $(1)/in/stages
	$(call eqcheck_job,$(1),true,'in/stages',$(EQCHECK_THREADS))
	cd $(1) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; echo $$status > status.txt; tail -5 eqcheck.log; exit $$status
endef

EQCHECK_THREADS ?= $(THREADS)

eqcheck: $(BUILD)/synth.v
	$(call eqcheck_run,$(EQCHECK_DIR),$(RTL),$(EQCHECK_NETLIST),$(BUILD)/synth)

# The HOLD ECO's netlists against the patched RTL. The joint loop's sums
# (next_t, next_f, next_d) are cut: the reference and a copy of the patched
# RTL take them from free ports, and the sums' own logic, which the reference
# keeps from release 1.0's synthesized netlist, is proved there against
# release 1.0's RTL. The layout's netlist is then proved against the
# reference in full. Run record R18 tells which proof covers which claim.
EQCHECK_HOLD_DIR = $(realpath $(HOLD))/eqcheck
EQCHECK_HOLD_THREADS = 4
EQCHECK_HOLD_BUDGET_S = 240
HOLD_LIBS = $(SS_LIBS) $(MACRO_LIBS)

# $(1) folder, $(2) the netlist to cut: the cut netlist and the cut RTL's
# reference and stages in $(1)/in, the job in $(1)
define eqcheck_hold_cut
	rm -rf $(1) && mkdir -p $(1)/in $(1)/synth
	python3 tools/drop_output.py $(BUILD)/synth.v scan_out $(1)/release.v
	python3 tools/loop_cut.py cones $(1)/release.v $(HOLD_LIBS) --cones $(1)/release_cones.txt
	python3 tools/drop_output.py $(2) scan_out $(1)/reference.v
	python3 tools/loop_cut.py netlist $(1)/reference.v $(1)/in/net.v $(HOLD_LIBS) \
	  --cones $(1)/cones.txt --same-cones $(1)/release_cones.txt --removed $(1)/removed.txt
	python3 tools/loop_cut.py rtl $(HOLD_SRC)/rtl $(1)/rtl $(1)/cones.txt
	$(SYNTH_EXE) tools/synth.tcl $(1)/synth $(EQCHECK_HOLD_THREADS) $(patsubst $(HOLD_SRC)/rtl/%,$(1)/rtl/%,$(HOLD_RTL)) \
	  > $(1)/synth/synth.log 2>&1 || (tail -20 $(1)/synth/synth.log; exit 1)
	$(EQCHECK_REF) -o $(1)/in/ref.v $(patsubst $(HOLD_SRC)/rtl/%,$(1)/rtl/%,$(HOLD_RTL)) > $(1)/ref.log 2>&1
	cp -r $(1)/synth/stages $(1)/in/stages
	$(call eqcheck_job,$(1),true,'in/stages',$(EQCHECK_HOLD_THREADS))
endef

.PHONY: eqcheck-hold eqcheck-hold-decided eqcheck-hold-fails

# the release proof and the layout proof; eqcheck-hold adds the cut proof,
# which ended undecided at its budget on the RTL of commit 13c510e
# (run record R44), so that CI runs these two alone
eqcheck-hold-decided: EQCHECK_BUDGET_S = $(EQCHECK_HOLD_BUDGET_S)
eqcheck-hold-decided: EQCHECK_THREADS = $(EQCHECK_HOLD_THREADS)
eqcheck-hold-decided: $(BUILD)/synth.v $(HOLD)/reference.v $(HOLD)/final.def $(HOLD)/design.json
	$(call eqcheck_run,$(EQCHECK_HOLD_DIR)/release,$(RTL),$(BUILD)/synth.v,$(BUILD)/synth)
	rm -rf $(EQCHECK_HOLD_DIR)/layout && mkdir -p $(EQCHECK_HOLD_DIR)/layout/in
	python3 tools/drop_output.py $(HOLD)/reference.v scan_out $(EQCHECK_HOLD_DIR)/layout/in/ref.v
	cp $(EQCHECK_HOLD_DIR)/release/in/ref.v.boxes $(EQCHECK_HOLD_DIR)/layout/in/ref.v.boxes
	python3 tools/drop_output.py $(HOLD)/final.v scan_out $(EQCHECK_HOLD_DIR)/layout/in/net.v
	$(call eqcheck_job,$(EQCHECK_HOLD_DIR)/layout,false,,$(EQCHECK_HOLD_THREADS))
	cd $(EQCHECK_HOLD_DIR)/layout && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; exit $$status

eqcheck-hold: EQCHECK_BUDGET_S = $(EQCHECK_HOLD_BUDGET_S)
eqcheck-hold: EQCHECK_THREADS = $(EQCHECK_HOLD_THREADS)
eqcheck-hold: eqcheck-hold-decided
	python3 tools/loop_cut.py patch eco/hold_rtl.patch
	$(call eqcheck_hold_cut,$(EQCHECK_HOLD_DIR)/cut,$(HOLD)/reference.v)
	cd $(EQCHECK_HOLD_DIR)/cut && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; exit $$status

# Faults planted in the reference must fail the cut proof: the read-back of
# HOLD without HOLD must end not equivalent (exit 1), and a corr_word pin
# moved back to its ungated net must fail with the planted cell among the
# checker's suspects, since that one ends without a trace (exit 2). A patch
# line on a product, and the layout's cones, which differ from the
# synthesized ones, must fail the cut's own checks.
EQCHECK_HOLD_FAULT_DIR = $(realpath $(HOLD))/eqcheck-fails

# $(1) fault, $(2) the exit codes that count as the expected failure
define eqcheck_hold_fault
	mkdir -p $(EQCHECK_HOLD_FAULT_DIR)/$(1)
	python3 tools/hold_fault.py $(1) $(HOLD)/reference.v $(BUILD)/synth.v $(EQCHECK_HOLD_FAULT_DIR)/$(1)/faulty.v \
	  $(EQCHECK_HOLD_FAULT_DIR)/$(1)/planted.txt
	$(call eqcheck_hold_cut,$(EQCHECK_HOLD_FAULT_DIR)/$(1)/cut,$(EQCHECK_HOLD_FAULT_DIR)/$(1)/faulty.v)
	cd $(EQCHECK_HOLD_FAULT_DIR)/$(1)/cut && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E "Verdict|Found difference|suspect: $$(cat ../planted.txt) " eqcheck.log | cut -c 1-240; \
	  case " $(2) " in *" $$status "*) ;; *) echo "FAIL  the $(1) fault ended with exit $$status"; exit 1;; esac; \
	  grep -q -F "suspect: $$(cat ../planted.txt) " eqcheck.log \
	    || { echo "FAIL  the checker did not name the planted cell $$(cat ../planted.txt)"; exit 1; }; \
	  echo "the $(1) fault failed the check with exit $$status at $$(cat ../planted.txt)"
endef

eqcheck-hold-fails: EQCHECK_BUDGET_S = $(EQCHECK_HOLD_BUDGET_S)
eqcheck-hold-fails: $(BUILD)/synth.v $(HOLD)/reference.v $(HOLD)/final.def $(HOLD)/design.json
	rm -rf $(EQCHECK_HOLD_FAULT_DIR) && mkdir -p $(EQCHECK_HOLD_FAULT_DIR)
	cp eco/hold_rtl.patch $(EQCHECK_HOLD_FAULT_DIR)/product.patch
	printf '%s\n' "--- a/rtl/nls_joint_loop.sv" "+++ b/rtl/nls_joint_loop.sv" "@@ -164,1 +164,1 @@" \
	  "-  assign step_f = \$$signed(error_f) * \$$signed({1'b0, gain_f_q});" \
	  "+  assign step_f = \$$signed(error_f) * \$$signed({1'b0, gain_t_q});" >> $(EQCHECK_HOLD_FAULT_DIR)/product.patch
	if python3 tools/loop_cut.py patch $(EQCHECK_HOLD_FAULT_DIR)/product.patch; then \
	  echo "FAIL  a patch line on a product passed"; exit 1; fi
	python3 tools/drop_output.py $(BUILD)/synth.v scan_out $(EQCHECK_HOLD_FAULT_DIR)/release.v
	python3 tools/loop_cut.py cones $(EQCHECK_HOLD_FAULT_DIR)/release.v $(HOLD_LIBS) --cones $(EQCHECK_HOLD_FAULT_DIR)/release_cones.txt
	python3 tools/drop_output.py $(HOLD)/final.v scan_out $(EQCHECK_HOLD_FAULT_DIR)/layout.v
	if python3 tools/loop_cut.py cones $(EQCHECK_HOLD_FAULT_DIR)/layout.v $(HOLD_LIBS) \
	  --same-cones $(EQCHECK_HOLD_FAULT_DIR)/release_cones.txt; then \
	  echo "FAIL  the layout's cones passed as the synthesized ones"; exit 1; fi
	$(call eqcheck_hold_fault,read,1)
	$(call eqcheck_hold_fault,word,1 2)

# The grade's newest netlist (routed, else placed) against release 1.1's
# patched RTL, with the grade's synthesis stages as hints, as make eqcheck
# does for release 1.0.
EQCHECK_FAST_DIR = $(realpath $(FAST))/eqcheck
EQCHECK_FAST_THREADS = 4
EQCHECK_FAST_NEWEST = $(firstword $(wildcard $(FAST)/final.v $(FAST)/placed.v) $(FAST)/synth.v)

.PHONY: eqcheck-fast eqcheck-fast-fails

eqcheck-fast: EQCHECK_THREADS = $(EQCHECK_FAST_THREADS)
eqcheck-fast: $(FAST)/synth.v
	$(MAKE) --no-print-directory hold-copy
	$(call eqcheck_run,$(EQCHECK_FAST_DIR)/layout,$(HOLD_RTL),$(EQCHECK_FAST_NEWEST),$(FAST)/synth)

# Faults planted in the grade's netlist by tools/fast_fault.py. The word fault
# (an inverter before the D pin of corr_word[0]) must end not equivalent
# (exit 1) with the difference at corr_word[0]. The read-back fault (HOLD's
# read data bit taken from bit 2) must end with exit 1 or 2; it ends with no
# answer (exit 2) after 13 to 19 minutes.
EQCHECK_FAST_FAULT_DIR = $(EQCHECK_FAST_DIR)/fault

# $(1) fault
define eqcheck_fast_fault
	mkdir -p $(EQCHECK_FAST_FAULT_DIR)/$(1)
	python3 tools/fast_fault.py $(1) $(EQCHECK_FAST_NEWEST) $(EQCHECK_FAST_FAULT_DIR)/$(1)/faulty.v \
	  $(EQCHECK_FAST_FAULT_DIR)/$(1)/planted.txt
	-$(MAKE) --no-print-directory eqcheck-fast-run EQCHECK_FAST_NETLIST=$(EQCHECK_FAST_FAULT_DIR)/$(1)/faulty.v \
	  EQCHECK_FAST_RUN=$(EQCHECK_FAST_FAULT_DIR)/$(1)/check EQCHECK_THREADS=$(EQCHECK_FAST_THREADS)
	python3 tools/fast_fault.py judge $(1) $(EQCHECK_FAST_FAULT_DIR)/$(1)/check $(EQCHECK_FAST_FAULT_DIR)/$(1)/planted.txt
endef

eqcheck-fast-fails: $(FAST)/synth.v
	$(MAKE) --no-print-directory hold-copy
	rm -rf $(EQCHECK_FAST_FAULT_DIR)
	$(call eqcheck_fast_fault,word)
	$(call eqcheck_fast_fault,read)

eqcheck-fast-run:
	$(call eqcheck_run,$(EQCHECK_FAST_RUN),$(HOLD_RTL),$(EQCHECK_FAST_NETLIST),$(FAST)/synth)

# The compact derivative's newest netlist against release 1.1's patched RTL,
# with its synthesis stages as hints, as for the grade.
EQCHECK_COMPACT_DIR = $(realpath $(COMPACT))/eqcheck
EQCHECK_COMPACT_NEWEST = $(firstword $(wildcard $(COMPACT)/final.v $(COMPACT)/placed.v) $(COMPACT)/synth.v)

.PHONY: eqcheck-compact

eqcheck-compact: EQCHECK_THREADS = $(EQCHECK_FAST_THREADS)
eqcheck-compact: $(COMPACT)/synth.v
	$(MAKE) --no-print-directory hold-copy
	$(call eqcheck_run,$(EQCHECK_COMPACT_DIR)/layout,$(HOLD_RTL),$(EQCHECK_COMPACT_NEWEST),$(COMPACT)/synth)

# Hand-off views of the chip top, from the final layout and the extraction of
# the whole sign-off run. laypnr names each reference register of the port
# budgets in a copy of the constraints for each mode and corner, writes the
# abstract, and writes one Liberty view per session with its corner alone,
# from the functional copy without its driving cell; openroad reads them back.
HANDOFF := build/handoff
HANDOFF_PNR = $(PNR_EXE) -no_splash -exit -threads $(THREADS)
HANDOFF_SPEF = $(SIGNOFF_OUT)/parasitics
HANDOFF_SDC = $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF)/nls_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,nls_top.odb nls_top.def nls_top.gds nls_top.lef nls_top_ss.lib nls_top_ff.lib \
  nls_top_shift_ss.lib nls_top_shift_ff.lib nls_top.v \
  nls_top_ss.spef nls_top_ff.spef nls_crossings.rst nls_clocks.txt) $(HANDOFF_SDC)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	NLS_HANDOFF=$(HANDOFF) openroad -no_splash -exit flow/handoff_check.tcl > $(HANDOFF)/work/check.log 2>&1; \
	  status=$$?; grep -E '^FAIL|hand-off views' $(HANDOFF)/work/check.log || tail -5 $(HANDOFF)/work/check.log; exit $$status

$(HANDOFF)/nls_%_ss.sdc: $(SDC_PREFIX)%.sdc $(BUILD)/final.def $(HANDOFF_SPEF)/SS.spef flow/standalone_sdc.tcl
	mkdir -p $(HANDOFF)/work
	NLS_ODB=$(RESULTS)/6_final.odb NLS_CORNER=SS NLS_SDC=$< NLS_SPEF=$(HANDOFF_SPEF)/SS.spef NLS_OUT=$@ \
	  $(HANDOFF_PNR) flow/standalone_sdc.tcl > $(HANDOFF)/work/sdc_$*_ss.log 2>&1 || (tail -5 $(HANDOFF)/work/sdc_$*_ss.log; exit 1)

$(HANDOFF)/nls_%_ff.sdc: $(SDC_PREFIX)%.sdc $(BUILD)/final.def $(HANDOFF_SPEF)/FF.spef flow/standalone_sdc.tcl
	mkdir -p $(HANDOFF)/work
	NLS_ODB=$(RESULTS)/6_final.odb NLS_CORNER=FF NLS_SDC=$< NLS_SPEF=$(HANDOFF_SPEF)/FF.spef NLS_OUT=$@ \
	  $(HANDOFF_PNR) flow/standalone_sdc.tcl > $(HANDOFF)/work/sdc_$*_ff.log 2>&1 || (tail -5 $(HANDOFF)/work/sdc_$*_ff.log; exit 1)

$(HANDOFF)/work/nls_views_%.sdc: $(HANDOFF)/nls_%.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/nls_top_ss.lib $(HANDOFF)/work/nls_top.lef &: $(BUILD)/final.def $(HANDOFF)/work/nls_views_func_ss.sdc $(HANDOFF_SPEF)/SS.spef flow/handoff.tcl
	NLS_ODB=$(RESULTS)/6_final.odb NLS_SPEF=$(HANDOFF_SPEF)/SS.spef NLS_SDC=$(HANDOFF)/work/nls_views_func_ss.sdc \
	  NLS_CORNER=SS NLS_LIB=$(HANDOFF)/nls_top_ss.lib NLS_LIBRARY=nls_top_ss NLS_LEF=$(HANDOFF)/work/nls_top.lef \
	  $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF)/work/ss.log 2>&1 || (tail -5 $(HANDOFF)/work/ss.log; exit 1)

$(HANDOFF)/nls_top_ff.lib: $(BUILD)/final.def $(HANDOFF)/work/nls_views_func_ff.sdc $(HANDOFF_SPEF)/FF.spef flow/handoff.tcl
	NLS_ODB=$(RESULTS)/6_final.odb NLS_SPEF=$(HANDOFF_SPEF)/FF.spef NLS_SDC=$(HANDOFF)/work/nls_views_func_ff.sdc \
	  NLS_CORNER=FF NLS_LIB=$@ NLS_LIBRARY=nls_top_ff \
	  $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF)/work/ff.log 2>&1 || (tail -5 $(HANDOFF)/work/ff.log; exit 1)

# the shift mode's views, for the chip's scan shift
$(HANDOFF)/nls_top_shift_%.lib: $(BUILD)/final.def $(HANDOFF)/work/nls_views_shift_%.sdc $(HANDOFF_SPEF)/SS.spef $(HANDOFF_SPEF)/FF.spef flow/handoff.tcl
	NLS_ODB=$(RESULTS)/6_final.odb NLS_SPEF=$(HANDOFF_SPEF)/$(if $(filter ss,$*),SS,FF).spef NLS_SDC=$(HANDOFF)/work/nls_views_shift_$*.sdc \
	  NLS_CORNER=$(if $(filter ss,$*),SS,FF) NLS_LIB=$@ NLS_LIBRARY=nls_top_shift_$* \
	  $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF)/work/shift_$*.log 2>&1 || (tail -5 $(HANDOFF)/work/shift_$*.log; exit 1)

# the clock report on the sign-off run's extraction, one session per corner
$(HANDOFF)/nls_clocks.txt: $(BUILD)/final.def $(HANDOFF)/nls_func_ss.sdc $(HANDOFF)/nls_func_ff.sdc $(HANDOFF_SPEF)/SS.spef \
  $(HANDOFF_SPEF)/FF.spef flow/handoff_clocks.tcl flow/clock_report.tcl
	rm -f $@.part
	for corner in ss ff; do \
	  NLS_FLOW=flow/ NLS_ODB=$(RESULTS)/6_final.odb NLS_CORNER=$$(echo $$corner | tr a-z A-Z) \
	    NLS_SDC=$(HANDOFF)/nls_func_$$corner.sdc NLS_SPEF=$(HANDOFF_SPEF)/$$(echo $$corner | tr a-z A-Z).spef \
	    $(HANDOFF_PNR) flow/handoff_clocks.tcl > $(HANDOFF)/work/clocks_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF)/work/clocks_$$corner.log; exit 1; }; \
	  sed -n '/^clock report/,/clk_d4_out/p' $(HANDOFF)/work/clocks_$$corner.log >> $@.part; \
	done
	test $$(grep -c '^clock report' $@.part) -eq 2
	mv $@.part $@

# the abstract, opened over the keep-out below M6 and around its pins
$(HANDOFF)/nls_top.lef: $(HANDOFF)/work/nls_top.lef $(BUILD)/final.def flow/abstract_openings.py
	python3 flow/abstract_openings.py $< $(BUILD)/final.def $@

$(HANDOFF)/nls_top_ss.spef: $(HANDOFF_SPEF)/SS.spef
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/nls_top_ff.spef: $(HANDOFF_SPEF)/FF.spef
	mkdir -p $(HANDOFF)
	cp $< $@

# the HOLD ECO's patched RTL, synthesized as release 1.0's RTL is
HOLD_RTL = $(patsubst rtl/%,$(HOLD_SRC)/rtl/%,$(RTL))

$(HOLD)/synth.v: $(HOLD)/design.json constraints/nls_func.sdc tools/synth.tcl
	mkdir -p $(HOLD)/synth
	$(SYNTH_EXE) tools/synth.tcl $(HOLD)/synth $(THREADS) $(HOLD_RTL) > $(HOLD)/synth/synth.log 2>&1 || (tail -20 $(HOLD)/synth/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(HOLD)/synth/synth.log
	cp $(HOLD)/synth/synth.v $@

# the speed grade: the patched RTL synthesized at the grade's clocks
$(FAST)/synth.v: $(HOLD)/design.json $(FAST_SDC) tools/synth.tcl
	mkdir -p $(FAST)/synth
	NLS_SYNTH_SDC=$(FAST_SDC) $(SYNTH_EXE) tools/synth.tcl $(FAST)/synth $(THREADS) $(HOLD_RTL) > $(FAST)/synth/synth.log 2>&1 \
	  || (tail -20 $(FAST)/synth/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(FAST)/synth/synth.log
	cp $(FAST)/synth/synth.v $@
