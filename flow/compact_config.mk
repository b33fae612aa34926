include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# the compact derivative: release 1.1's function in a smaller outline, whose
# utilization follows from the outline instead of setting it
export NLS_DIE_HEIGHT = 200.880
export NLS_UTILIZATION = 0.677

# pins in release 1.0's order on each edge
export FOOTPRINT_TCL = $(NLS_FLOW)compact_pins.tcl
export NLS_PINS_ORDER_FROM = $(NLS_ROOT)/build/nls/final.def

# macros
export MACRO_PLACEMENT_TCL = $(NLS_FLOW)compact_macros.tcl
export NLS_ARRANGEMENT ?= southeast

# clock tree
# As in the grade, the tree hangs both divider gates on leaf nets, so the
# branches above them carry most of CORE and take the root delay as well.
export NLS_ROOT_DELAY_BRANCHES = 1
# In shift TCK reaches the HCLK flops and the CORE group's sinks alike. The
# derivative's HCLK tree is short (a mean of 76.4 ps against release 1.0's
# 107.4 ps on the same RTL), so its flops were TCK's earliest sinks by some
# 65 ps; a delay below the HCLK multiplexer brings its mean near release
# 1.0's.
export NLS_HCLK_MEAN_TARGET = 105

# repair stage: slew and capacitance repaired again on the extraction, after
# the hold buffers, with 10% kept from the library's limits
export NLS_ECO_SLEW_MARGIN = 10

# the chip's bump plan: pitch and footprint in um, VDD's first bump at half a pitch
export NLS_BUMP_PITCH = 50
export NLS_BUMP_SIZE = 16
