# the project's own checks, beside the sign-off command

CHECKS = build/checks
# the generated crossing table of the layout under check, and a comment line to put above it
CROSSINGS_TABLE = doc/crossings.rst
CROSSINGS_NOTE =
CHECK_THREADS = 3
CHECK_PNR = $(PNR_EXE) -no_splash -exit -threads $(CHECK_THREADS)
CHECK_STAGES = $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb
CHECK_DB = $(lastword $(wildcard $(CHECK_STAGES)))
CHECK_CLOCKS = $(if $(filter %3_place.odb,$(CHECK_DB)),ideal,propagated)
CHECK_NETLIST = $(firstword $(wildcard $(RESULTS)/6_final.v) $(BUILD)/placed.v)
CHECK_SDC = $(SDC_PREFIX)func.sdc $(SDC_PREFIX)shift.sdc
# the level's flow configuration, which holds its utilization target
LEVEL_CONFIG = flow/config.mk
# limits of the clock tree in ps and of the SLVT share in percent
CLOCK_INSERTION_LIMITS = CLK_CORE 380 CLK_D2 450 CLK_D4 450 HCLK 380
CLOCK_SKEW_LIMIT = 60
SLVT_LIMIT = 28
CLOCK_TREE_LIMITS = NLS_INSERTION_LIMITS="$(CLOCK_INSERTION_LIMITS)" NLS_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)
# the report of a check starts at its 'check:' line, after the libraries and layout are read
CHECK_REPORT = awk '/^check: /{shown=1} shown || /^FAIL/'

OWN_CHECKS = check-clock-tree check-slvt check-utilization check-clock-slew scan-shift crossings

.PHONY: signoff-own signoff-own-fails $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS))

# every own check runs, and the target fails if any of them does
signoff-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  own checks:$$failed"; exit 1; fi; \
	echo "PASS  own checks: $(OWN_CHECKS)"

signoff-own-fails:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-fails || failed="$$failed $$check-fails"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  bad inputs not refused:$$failed"; exit 1; fi; \
	echo "PASS  every own check refused its bad input"

# The clock checks time the final database on the sign-off run's own SS
# extraction. Either one missing or empty stops the check, so that it never
# falls back to estimated wires.
CLOCK_DB = $(RESULTS)/6_final.odb
CLOCK_SPEF = $(SIGNOFF_OUT)/parasitics/SS.spef

define clock_inputs
	@for input in $(CLOCK_DB) $(CLOCK_SPEF); do \
	  if [ ! -s $$input ]; then echo "FAIL  $(1): $$input is missing or empty"; exit 1; fi; \
	done
endef

# a sign-off folder without an extraction, and an empty extraction
CLOCK_BAD_SIGNOFF = $(CHECKS)/no-extraction
CLOCK_EMPTY_SPEF = $(CHECKS)/empty.spef
CHECK_AGAIN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# clock insertion and skew at SS
check-clock-tree:
	@mkdir -p $(CHECKS)
	$(call clock_inputs,clock tree check)
	@failed=0; \
	for mode in func shift; do \
	  NLS_MODE=$$mode NLS_DB=$(CLOCK_DB) NLS_CORNER=SS NLS_SDC=$(SDC_PREFIX)$$mode.sdc NLS_SPEF=$(CLOCK_SPEF) $(CLOCK_TREE_LIMITS) \
	    $(CHECK_PNR) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_$$mode.log 2>&1 || failed=1; \
	  $(CHECK_REPORT) $(CHECKS)/clock_tree_$$mode.log; \
	done; \
	exit $$failed

# The placed database has no tree yet, so every clock misses its limits on
# estimated wires. A missing database, a missing extraction and an empty one
# must each stop the check.
check-clock-tree-fails:
	@mkdir -p $(CHECKS) $(CLOCK_BAD_SIGNOFF)
	NLS_MODE=func NLS_DB=$(RESULTS)/3_place.odb NLS_CORNER=SS NLS_SDC=$(SDC_PREFIX)func.sdc $(CLOCK_TREE_LIMITS) \
	  $(CHECK_PNR) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_fails.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "a layout without a clock tree passed"; exit 1; fi
	grep -c '^FAIL' $(CHECKS)/clock_tree_fails.log
	NLS_MODE=func NLS_DB=$(CHECKS)/missing.odb NLS_CORNER=SS NLS_SDC=$(SDC_PREFIX)func.sdc $(CLOCK_TREE_LIMITS) \
	  $(CHECK_PNR) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_missing.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "a missing database passed"; exit 1; fi
	grep '^FAIL' $(CHECKS)/clock_tree_missing.log
	if $(CHECK_AGAIN) check-clock-tree SIGNOFF_OUT=$(CLOCK_BAD_SIGNOFF) > $(CHECKS)/clock_tree_no_spef.log 2>&1; \
	  then echo "a sign-off run without an extraction passed"; exit 1; fi
	grep '^FAIL' $(CHECKS)/clock_tree_no_spef.log
	: > $(CLOCK_EMPTY_SPEF)
	NLS_MODE=func NLS_DB=$(CLOCK_DB) NLS_CORNER=SS NLS_SDC=$(SDC_PREFIX)func.sdc NLS_SPEF=$(CLOCK_EMPTY_SPEF) $(CLOCK_TREE_LIMITS) \
	  $(CHECK_PNR) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_empty_spef.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "an empty extraction passed"; exit 1; fi
	grep '^FAIL' $(CHECKS)/clock_tree_empty_spef.log

# SLVT share of the final netlist
check-slvt:
	python3 scripts/check_slvt_share.py $(CHECK_NETLIST) --limit $(SLVT_LIMIT)

# every RVT cell of the netlist turned into SLVT
check-slvt-fails:
	@mkdir -p $(CHECKS)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECKS)/slvt_heavy.v
	if python3 scripts/check_slvt_share.py $(CHECKS)/slvt_heavy.v --limit $(SLVT_LIMIT); then echo "an SLVT-heavy netlist passed"; exit 1; fi
	if python3 scripts/check_slvt_share.py $(CHECKS)/missing.v --limit $(SLVT_LIMIT); then echo "a missing netlist passed"; exit 1; fi

# utilization outside the PLL keep-out and over the whole core
check-utilization:
	@mkdir -p $(CHECKS)
	@NLS_DB=$(CHECK_DB) NLS_CHECK_CONFIG=$(LEVEL_CONFIG) $(CHECK_PNR) scripts/check_utilization.tcl > $(CHECKS)/utilization.log 2>&1; \
	  status=$$?; $(CHECK_REPORT) $(CHECKS)/utilization.log; exit $$status

# the floorplan before the scan swap lies below the band
check-utilization-fails:
	@mkdir -p $(CHECKS)
	NLS_DB=$(RESULTS)/2_1_floorplan.odb NLS_CHECK_CONFIG=$(LEVEL_CONFIG) $(CHECK_PNR) scripts/check_utilization.tcl > $(CHECKS)/utilization_fails.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "the floorplan before the scan swap passed"; exit 1; fi
	grep '^FAIL' $(CHECKS)/utilization_fails.log
	NLS_DB=$(CHECKS)/missing.odb NLS_CHECK_CONFIG=$(LEVEL_CONFIG) $(CHECK_PNR) scripts/check_utilization.tcl > $(CHECKS)/utilization_missing.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "a missing database passed"; exit 1; fi
	grep '^FAIL' $(CHECKS)/utilization_missing.log

# clock-pin slew at SS, judged where the constraints limit it
check-clock-slew:
	@mkdir -p $(CHECKS)
	$(call clock_inputs,clock slew check)
	@NLS_SDC="$(CHECK_SDC)" NLS_DB=$(CLOCK_DB) NLS_CLOCKS=propagated NLS_SPEF=$(CLOCK_SPEF) \
	  $(CHECK_PNR) scripts/check_clock_slew.tcl > $(CHECKS)/clock_slew.log 2>&1; \
	  status=$$?; $(CHECK_REPORT) $(CHECKS)/clock_slew.log; exit $$status

# A 60 ps limit on the placed database, which has no tree, a limit that
# cannot be read, a missing extraction and an empty one
check-clock-slew-fails:
	@mkdir -p $(CHECKS) $(CLOCK_BAD_SIGNOFF)
	cp $(SDC_PREFIX)func.sdc $(CHECKS)/slew_limited.sdc
	echo 'set_max_transition -clock_path 60 [all_clocks]' >> $(CHECKS)/slew_limited.sdc
	cp $(SDC_PREFIX)func.sdc $(CHECKS)/slew_unread.sdc
	echo 'set_max_transition -clock_path $$clock_slew [all_clocks]' >> $(CHECKS)/slew_unread.sdc
	NLS_SDC=$(CHECKS)/slew_limited.sdc NLS_DB=$(RESULTS)/3_place.odb $(CHECK_PNR) scripts/check_clock_slew.tcl \
	  > $(CHECKS)/clock_slew_limited.log 2>&1; if [ $$? -eq 0 ]; then echo "a slew limit of 60 ps passed without a tree"; exit 1; fi
	grep '^FAIL' $(CHECKS)/clock_slew_limited.log
	NLS_SDC=$(CHECKS)/slew_unread.sdc $(CHECK_PNR) scripts/check_clock_slew.tcl > $(CHECKS)/clock_slew_unread.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "an unread slew limit passed"; exit 1; fi
	grep '^FAIL' $(CHECKS)/clock_slew_unread.log
	if $(CHECK_AGAIN) check-clock-slew SIGNOFF_OUT=$(CLOCK_BAD_SIGNOFF) > $(CHECKS)/clock_slew_no_spef.log 2>&1; \
	  then echo "a sign-off run without an extraction passed"; exit 1; fi
	grep '^FAIL' $(CHECKS)/clock_slew_no_spef.log
	: > $(CLOCK_EMPTY_SPEF)
	NLS_SDC="$(CHECK_SDC)" NLS_DB=$(CLOCK_DB) NLS_SPEF=$(CLOCK_EMPTY_SPEF) $(CHECK_PNR) scripts/check_clock_slew.tcl \
	  > $(CHECKS)/clock_slew_empty_spef.log 2>&1; if [ $$? -eq 0 ]; then echo "an empty extraction passed"; exit 1; fi
	grep '^FAIL' $(CHECKS)/clock_slew_empty_spef.log

# crossing table from the final database, on the extraction of the whole sign-off run

define crossing_slacks
	NLS_OUT=$(CHECKS)/$(1)_SS.tsv NLS_DB=$(CHECK_DB) NLS_CORNER=SS NLS_SDC=$(2) NLS_CLOCKS=$(CHECK_CLOCKS) \
	  NLS_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  $(CHECK_PNR) scripts/crossing_slacks.tcl > $(CHECKS)/$(1)_SS.log 2>&1 || (grep FAIL $(CHECKS)/$(1)_SS.log; exit 1)
	NLS_OUT=$(CHECKS)/$(1)_FF.tsv NLS_DB=$(CHECK_DB) NLS_CORNER=FF NLS_SDC=$(2) NLS_CLOCKS=$(CHECK_CLOCKS) \
	  NLS_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	  $(CHECK_PNR) scripts/crossing_slacks.tcl > $(CHECKS)/$(1)_FF.log 2>&1 || (grep FAIL $(CHECKS)/$(1)_FF.log; exit 1)
endef

crossings:
	@mkdir -p $(CHECKS)
	@for corner in SS FF; do \
	  if [ ! -s $(SIGNOFF_OUT)/parasitics/$$corner.spef ]; then echo "FAIL  crossing table: no $$corner extraction in $(SIGNOFF_OUT)"; exit 1; fi; \
	done
	$(call crossing_slacks,crossings,$(SDC_PREFIX)func.sdc)
	python3 scripts/crossings_table.py --own $(CHECKS)/crossings_SS.tsv $(CHECKS)/crossings_FF.tsv \
	  --sdc $(SDC_PREFIX)func.sdc --out $(CROSSINGS_TABLE)
	$(if $(CROSSINGS_NOTE),sed -i '1i .. $(CROSSINGS_NOTE)\n' $(CROSSINGS_TABLE))

# a multicycle path from D4 to CORE, and a sign-off table that cannot be read
crossings-fails:
	@mkdir -p $(CHECKS)/so-broken/timing/func/SS $(CHECKS)/so-broken/timing/func/FF
	cp $(SDC_PREFIX)func.sdc $(CHECKS)/crossings_multicycle.sdc
	printf '%s\n' '' '# loop states change only at D4 edges' \
	  'set_multicycle_path 4 -setup -from [get_clocks CLK_D4] -to [get_clocks CLK_CORE]' >> $(CHECKS)/crossings_multicycle.sdc
	$(call crossing_slacks,crossings_multicycle,$(CHECKS)/crossings_multicycle.sdc)
	if python3 scripts/crossings_table.py --own $(CHECKS)/crossings_multicycle_SS.tsv $(CHECKS)/crossings_multicycle_FF.tsv \
	  --sdc $(CHECKS)/crossings_multicycle.sdc --out $(CHECKS)/crossings_multicycle.rst; then echo "a multicycle path passed"; exit 1; fi
	grep -A1 'multicycle' $(CHECKS)/crossings_multicycle.rst | head -4
	printf 'sink\tCLK_CORE\tu_a/CLK\t0.1\nslack\tmax\tsetup\t0\n' > $(CHECKS)/so-broken/timing/func/SS/sta.tsv
	cp $(CHECKS)/so-broken/timing/func/SS/sta.tsv $(CHECKS)/so-broken/timing/func/FF/sta.tsv
	if python3 scripts/crossings_table.py --own $(CHECKS)/crossings_multicycle_SS.tsv $(CHECKS)/crossings_multicycle_FF.tsv \
	  --signoff $(CHECKS)/so-broken --out $(CHECKS)/crossings_broken.rst; then echo "an unread sign-off table passed"; exit 1; fi
