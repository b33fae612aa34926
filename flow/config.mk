export DESIGN_NAME = nls_top
export DESIGN_NICKNAME = nls
export PLATFORM = asap7

export NLS_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export NLS_ROOT := $(abspath $(NLS_FLOW)..)
export NLS_BUILD ?= $(NLS_ROOT)/build/nls

# netlist and constraints
export SYNTH_NETLIST_FILES = $(NLS_BUILD)/synth.v
export SDC_FILE = $(NLS_FLOW)nls_flow.sdc
export NLS_FUNC_SDC = $(NLS_ROOT)/constraints/nls_func.sdc
export NLS_SHIFT_SDC = $(NLS_ROOT)/constraints/nls_shift.sdc

# libraries
# LVT comes first, so the tie, tap, fill and hold cells are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
NLS_MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(NLS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(NLS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design, so it is overridden here.
# DFFHQx4 has no scan twin, and only the SDFH scan flops are sized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

# floorplan
export PRE_FLOORPLAN_TCL = $(NLS_FLOW)floorplan_size.tcl
export FOOTPRINT_TCL = $(NLS_FLOW)pins.tcl
export POST_FLOORPLAN_TCL = $(NLS_FLOW)floorplan.tcl
export NLS_UTILIZATION = 0.62
export NLS_ASPECT = 1.6
export NLS_CORE_MARGIN = 2.16
export NLS_KEEPOUT_WIDTH = 0.25
export NLS_KEEPOUT_HEIGHT = 0.30
export NLS_PLACE_GROWTH = 1.04

# macros
export MACRO_PLACEMENT_TCL = $(NLS_FLOW)macros.tcl
export MACRO_PLACE_HALO = 4.2 0.2
export MACRO_ROWS_HALO_X = 4.2
export MACRO_ROWS_HALO_Y = 0.2
export NLS_PIN_CHANNEL = 8.4
export NLS_ROOT_GAP = 20
export NLS_CLUSTER_GAP = 14

# taps and power
export TAPCELL_TCL = $(NLS_FLOW)tapcell.tcl
export PDN_TCL = $(NLS_FLOW)pdn.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(NLS_FLOW)scan_stitch.tcl
export NLS_SCAN_CHAINS = 16
export PLACE_DENSITY = 0.72

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
export PRE_CTS_TCL = $(NLS_FLOW)cts.tcl
export NLS_SRAM_CLOCK_BUFFER = BUFx24_ASAP7_75t_SL
export NLS_SRAM_CLOCK_SIZES = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export NLS_ROOT_DELAY_SIZES = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -max_skew 40 -max_slew 60 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NLS_FLOW)cts_repair.tcl
# The tree hangs both divider gates on leaf nets, the D4 gate's carrying the
# rest of CORE, so the root delay goes on the branches above the gates.
export NLS_ROOT_DELAY_BRANCHES = 1

# timing repair
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# final report and the ECO stage
export PRE_FINAL_REPORT_TCL = $(NLS_FLOW)final_report.tcl
export POST_FINAL_REPORT_TCL = $(NLS_FLOW)final_clocks.tcl
# on extracted wires the ECO keeps only the few ps between the flow's extraction and sign-off's
export NLS_ECO_HOLD_MARGIN = 5
