include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# the 1.45 GHz grade: its own clocks on release 1.0's outline
export NLS_FUNC_SDC = $(NLS_ROOT)/constraints/nls_fast_func.sdc
export NLS_SHIFT_SDC = $(NLS_ROOT)/constraints/nls_fast_shift.sdc
export NLS_DIE_HEIGHT = 211.680
export NLS_PINS_FROM = $(NLS_ROOT)/build/nls/final.def

# clock tree
# The grade's tree hangs both divider gates on leaf nets, so the branches
# above them carry most of CORE and take the root delay as well.
export NLS_ROOT_DELAY_BRANCHES = 1
