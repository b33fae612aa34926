# simulations with poppy

POPPY ?= poppy
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SRAM_MODELS = $(wildcard $(CURDIR)/tb/models/*.sv)
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# four-state run: no control output unknown after reset
.PHONY: xprop xprop-fault
xprop:
	mkdir -p build/xprop
	printf '%s\n' $(addprefix $(CURDIR)/,$(RTL_FILES)) $(SRAM_MODELS) $(CURDIR)/tests/xprop/nls_xprop_tb.sv > build/xprop/files.f
	printf -- '-v %s\n' $(KIT_MODELS) >> build/xprop/files.f
	cd build/xprop && $(POPPY) sim -f files.f --top nls_xprop_tb --seed 1 -nospecify > xprop.log 2>&1; status=$$?; \
		tail -5 xprop.log; test $$status -eq 0 && grep -q '^XPROP PASS' xprop.log

# the same run on a planted fault must fail
XPROP_FAULTS = xprop_phase_never_cleared

xprop-fault:
	rm -rf build/xprop-fault
	for fault in $(XPROP_FAULTS); do \
	  mkdir -p build/xprop-fault/$$fault && cp -r rtl build/xprop-fault/$$fault/rtl || exit 1; \
	  (cd build/xprop-fault/$$fault && patch -s -p1 < $(CURDIR)/tests/faults/$$fault.patch) || exit 1; \
	  for file in $(RTL_FILES); do echo $(CURDIR)/build/xprop-fault/$$fault/$$file; done > build/xprop-fault/$$fault/files.f; \
	  printf '%s\n' $(SRAM_MODELS) $(CURDIR)/tests/xprop/nls_xprop_tb.sv >> build/xprop-fault/$$fault/files.f; \
	  printf -- '-v %s\n' $(KIT_MODELS) >> build/xprop-fault/$$fault/files.f; \
	  (cd build/xprop-fault/$$fault && $(POPPY) sim -f files.f --top nls_xprop_tb --seed 1 -nospecify > xprop.log 2>&1) && exit 1; \
	  grep -q '^XPROP FAIL' build/xprop-fault/$$fault/xprop.log || exit 1; \
	  echo "planted fault $$fault caught"; \
	done

# the pipelined AHB run on a slave that loads its data phase address from an
# address phase held through wait states must fail
PIPE_FAULT = build/h_pipe/fault

.PHONY: pipeline-fault
pipeline-fault:
	rm -rf $(PIPE_FAULT)
	mkdir -p $(PIPE_FAULT)
	cp -r rtl $(PIPE_FAULT)/rtl
	cd $(PIPE_FAULT) && patch -s -p1 < $(CURDIR)/tests/faults/ahb_held_address_taken.patch
	printf '%s\n' $(addprefix $(CURDIR)/$(PIPE_FAULT)/,$(RTL_FILES)) $(SRAM_MODELS) $(TB_FILES) > $(PIPE_FAULT)/files.f
	printf -- '-v %s\n' $(KIT_MODELS) >> $(PIPE_FAULT)/files.f
	cd $(PIPE_FAULT) && $(POPPY) sim -f files.f --top nls_tb --seed 1 -nospecify --timescale 1ns/1ps \
	  +test=pipeline +lanes=17 +period_ns=0.740741 > pipeline.log 2>&1; echo "simulator exit $$?"
	grep -E '^BENCH' $(PIPE_FAULT)/pipeline.log | head -4
	grep -q '^BENCH FAIL: ' $(PIPE_FAULT)/pipeline.log
	! grep -q '^BENCH PASS' $(PIPE_FAULT)/pipeline.log
	@echo "planted fault caught"

# the HOLD run of the patched testbench must fail on the released RTL and on
# the HOLD copy with a planted fault
HOLD_FAILS = build/h_hold/fault
HOLD_COPY = build/hold/src

.PHONY: hold-fails
hold-fails: hold-copy
	rm -rf $(HOLD_FAILS)
	mkdir -p $(HOLD_FAILS)/released $(HOLD_FAILS)/planted
	cp -r rtl $(HOLD_FAILS)/released/rtl
	cp -r $(HOLD_COPY)/rtl $(HOLD_FAILS)/planted/rtl
	cd $(HOLD_FAILS)/planted && patch -s -p1 < $(CURDIR)/tests/faults/hold_word_not_held.patch
	for copy in released planted; do \
	  for file in $(RTL_FILES); do echo $(CURDIR)/$(HOLD_FAILS)/$$copy/$$file; done > $(HOLD_FAILS)/$$copy/files.f; \
	  printf '%s\n' $(SRAM_MODELS) $(addprefix $(CURDIR)/$(HOLD_COPY)/tb/,nls_tb_monitor.sv nls_tb.sv) >> $(HOLD_FAILS)/$$copy/files.f; \
	  printf -- '-v %s\n' $(KIT_MODELS) >> $(HOLD_FAILS)/$$copy/files.f; \
	  (cd $(HOLD_FAILS)/$$copy && $(POPPY) sim -f files.f --top nls_tb --seed 1 -nospecify --timescale 1ns/1ps \
	    +test=hold +lanes=17 +cases=$(CURDIR)/$(HOLD_COPY)/tests/cases +period_ns=0.740741 > hold.log 2>&1); \
	  echo "$$copy:"; grep -E '^BENCH' $(HOLD_FAILS)/$$copy/hold.log | head -3; \
	  grep -q '^BENCH FAIL: ' $(HOLD_FAILS)/$$copy/hold.log || exit 1; \
	  ! grep -q '^BENCH PASS' $(HOLD_FAILS)/$$copy/hold.log || exit 1; \
	done
	@echo "released RTL and planted fault caught"

# scan shift through every chain of the newest netlist, chains found in the netlist
SCAN_NETLIST = $(firstword $(wildcard $(RESULTS)/6_final.v) $(BUILD)/placed.v)

define scan_shift
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/scan_chains.py $(1) --out $(2) --models $(KIT_MODELS)
	printf '%s\n' $(CURDIR)/$(2)/nls_scan_chains_pkg.sv $(abspath $(1)) $(CURDIR)/$(2)/cell_views.v $(SRAM_MODELS) \
	  $(CURDIR)/tests/scan/nls_scan_tb.sv > $(2)/files.f
	printf -- '-v %s\n' $(KIT_MODELS) >> $(2)/files.f
	cd $(2) && $(POPPY) sim -f files.f --top nls_scan_tb --seed 1 -nospecify --threads 3 --build-threads 3 > scan.log 2>&1; \
	  echo $$? > status
	grep -E '^ *[0-9]+ |^chain|^FAIL|SCAN' $(2)/scan.log
endef

.PHONY: scan-shift scan-shift-fails
scan-shift:
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS)/scan)
	test "$$(cat $(CHECKS)/scan/status)" -eq 0 && grep -q '^SCAN PASS' $(CHECKS)/scan/scan.log

# one flop of chain 5 with its scan enable tied low must break that chain
scan-shift-fails: scan-shift
	mkdir -p $(CHECKS)/scan-fault
	python3 tests/scan/tie_scan_enable.py $(SCAN_NETLIST) $(CHECKS)/scan/chains.tsv 5 $(CHECKS)/scan-fault/netlist.v
	$(call scan_shift,$(CHECKS)/scan-fault/netlist.v,$(CHECKS)/scan-fault/run)
	test "$$(cat $(CHECKS)/scan-fault/run/status)" -ne 0
	grep -q '^FAIL  chain 5:' $(CHECKS)/scan-fault/run/scan.log
	@echo "tied scan enable caught"

# workload at the smallest lane count, outside sign-off
# The RTL is copied with LANES = 12 and the cases are generated for it; the
# run prints the search cycles that the 12-lane goal scales.
LANES12 = build/lanes12
TB_FILES = $(CURDIR)/tb/nls_tb_monitor.sv $(CURDIR)/tb/nls_tb.sv

.PHONY: lanes12
lanes12:
	rm -rf $(LANES12) && mkdir -p $(LANES12)
	cp -r rtl $(LANES12)/rtl
	sed -i 's/parameter int LANES = [0-9]*;/parameter int LANES = 12;/' $(LANES12)/rtl/nls_pkg.sv
	python3 model/gen_cases.py --out $(LANES12)/cases --lanes 12 --case workload > /dev/null
	rm -rf model/__pycache__
	printf '%s\n' $(addprefix $(CURDIR)/$(LANES12)/,$(RTL_FILES)) $(SRAM_MODELS) $(TB_FILES) > $(LANES12)/files.f
	printf -- '-v %s\n' $(KIT_MODELS) >> $(LANES12)/files.f
	$(POPPY) sim -f $(LANES12)/files.f --top nls_tb --seed 1 -nospecify --timescale 1ns/1ps \
	  +test=workload +lanes=12 +cases=$(LANES12)/cases +period_ns=0.740741 > $(LANES12)/workload.log 2>&1; \
	  status=$$?; grep -E '^FIGURE|BENCH' $(LANES12)/workload.log; test $$status -eq 0
	tail -1 $(LANES12)/workload.log | grep -q '^BENCH PASS'

# the power-up test from many random register states, outside sign-off
# Sign-off runs the test from one start state; here each seed draws the
# registers of nls_top afresh in poppy's two-state mode.
POWERUP = build/powerup
POWERUP_SEEDS ?= $(shell seq 1 24)

.PHONY: powerup-states
powerup-states:
	rm -rf $(POWERUP) && mkdir -p $(POWERUP)
	printf '%s\n' $(addprefix $(CURDIR)/,$(RTL_FILES)) $(SRAM_MODELS) $(TB_FILES) > $(POWERUP)/files.f
	printf -- '-v %s\n' $(KIT_MODELS) >> $(POWERUP)/files.f
	failed=0; \
	for seed in $(POWERUP_SEEDS); do \
	  $(POPPY) sim -f $(POWERUP)/files.f --top nls_tb --seed $$seed -nospecify --timescale 1ns/1ps --threads 3 --build-threads 3 \
	    --two-state=random:$$seed --two-state-module nls_top +test=powerup +lanes=17 +seed=$$seed +period_ns=0.740741 \
	    > $(POWERUP)/seed_$$seed.log 2>&1; \
	  if tail -1 $(POWERUP)/seed_$$seed.log | grep -q '^BENCH PASS' && ! grep -q '^BENCH FAIL' $(POWERUP)/seed_$$seed.log; then \
	    echo "seed $$seed: pass"; \
	  else \
	    echo "seed $$seed: $$(grep -m1 '^BENCH FAIL' $(POWERUP)/seed_$$seed.log || tail -1 $(POWERUP)/seed_$$seed.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(POWERUP_SEEDS)) start states failed"; \
	test $$failed -eq 0

# The power-up test from start states that the draws above cannot reach:
# both stages of the CORE reset synchronizer read "in reset" and the low bits
# of the reset history read 1 at time 0 (+start_history, set by a second top
# beside the bench), and every other register of nls_top is drawn at random,
# 40 draws a case.
POWERUP_START = build/powerup-start
POWERUP_START_CASES ?= 18 28
POWERUP_START_DRAWS ?= $(shell seq 1 40)
POWERUP_START_TB = $(TB_FILES) $(CURDIR)/tests/powerup/nls_powerup_start.sv
POWERUP_START_SIM = $(POPPY) sim -f files.f --top nls_tb --top nls_powerup_start -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 \
  --two-state-module nls_top +test=powerup +lanes=17 +period_ns=0.740741

.PHONY: powerup-start-states powerup-start-states-fails
powerup-start-states:
	rm -rf $(POWERUP_START) && mkdir -p $(POWERUP_START)
	printf '%s\n' $(addprefix $(CURDIR)/,$(RTL_FILES)) $(SRAM_MODELS) $(POWERUP_START_TB) > $(POWERUP_START)/files.f
	printf -- '-v %s\n' $(KIT_MODELS) >> $(POWERUP_START)/files.f
	cd $(POWERUP_START) && failed=0; total=0; \
	for history in $(POWERUP_START_CASES); do \
	  for seed in $(POWERUP_START_DRAWS); do \
	    total=$$((total + 1)); log=history$${history}_draw$$seed.log; \
	    $(POWERUP_START_SIM) --seed $$seed --two-state=random:$$seed +seed=$$seed +start_history=$$history > $$log 2>&1; \
	    if grep -q '^start state:' $$log && tail -1 $$log | grep -q '^BENCH PASS' && ! grep -q '^BENCH FAIL' $$log; then :; else \
	      echo "history $$history, draw $$seed: $$(grep -m1 '^BENCH FAIL' $$log || tail -1 $$log)"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "$$failed of $$total start states failed"; test $$failed -eq 0

# The same runs on the divider that stopped the divided clocks once the
# reset history read as done: each case, the D4 flag set or cleared
# where noted, must leave the correction port uncleared in at least one draw.
POWERUP_START_FAULT_CASES = 18 24:1 24:0 28

powerup-start-states-fails:
	rm -rf $(POWERUP_START)-fault && mkdir -p $(POWERUP_START)-fault
	cp -r rtl $(POWERUP_START)-fault/rtl
	cd $(POWERUP_START)-fault && patch -s -p1 < $(CURDIR)/tests/faults/powerup_divider_stop.patch
	for file in $(RTL_FILES); do echo $(CURDIR)/$(POWERUP_START)-fault/$$file; done > $(POWERUP_START)-fault/files.f
	printf '%s\n' $(SRAM_MODELS) $(POWERUP_START_TB) >> $(POWERUP_START)-fault/files.f
	printf -- '-v %s\n' $(KIT_MODELS) >> $(POWERUP_START)-fault/files.f
	cd $(POWERUP_START)-fault && missed=""; \
	for case in $(POWERUP_START_FAULT_CASES); do \
	  history=$${case%%:*}; flag=""; [ "$$case" = "$$history" ] || flag="+start_flag=$${case#*:}"; caught=0; \
	  for seed in $(POWERUP_START_DRAWS); do \
	    log=case$${case%%:*}$${flag:+_flag$${case#*:}}_draw$$seed.log; \
	    $(POWERUP_START_SIM) +define+NLS_TB_DIVIDER_FLAG \
	      --seed $$seed --two-state=random:$$seed +seed=$$seed +start_history=$$history $$flag > $$log 2>&1; \
	    grep -q '^start state:' $$log || { echo "case $$case, draw $$seed: start state not set"; exit 1; }; \
	    if grep -q -E 'expected corr_valid 0 and corr_word 0|expected both 0 with no loop update' $$log; then caught=$$((caught + 1)); fi; \
	  done; \
	  echo "case $$case: correction port uncleared in $$caught of $(words $(POWERUP_START_DRAWS)) draws"; \
	  [ $$caught -gt 0 ] || missed="$$missed $$case"; \
	done; \
	if [ -n "$$missed" ]; then echo "FAIL  cases that the divider stopping on the reset history passed:$$missed"; exit 1; fi
	@echo "divider that stops on the reset history caught"
