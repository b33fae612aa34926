THREADS ?= 6
BUILD := build/nls
RTL := rtl/nls_pkg.sv $(filter-out rtl/nls_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk

FLOW_FILES := flow/config.mk flow/nls_flow.sdc $(wildcard flow/*.tcl) constraints/nls_func.sdc
RESULTS := $(BUILD)/orfs/results/asap7/nls/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/orfs) NLS_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE)
PNR := $(PNR_EXE) -no_splash -exit -threads $(THREADS)

.PHONY: all synth synth-units floorplan place eqcheck check-floorplan check-floorplan-fails early image clean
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

image: doc/images/nls_placed.png

doc/images/nls_placed.png: $(BUILD)/placed.def flow/image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen NLS_DEF=$(BUILD)/placed.def NLS_PNG=$@ openroad -no_splash -exit flow/image.tcl

clean:
	rm -rf $(BUILD)
