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

# the chip's bump plan: pitch and footprint in um, VDD's first bump at half a pitch
export NLS_BUMP_PITCH = 50
export NLS_BUMP_SIZE = 16
