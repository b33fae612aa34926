source $::env(NLS_FUNC_SDC)

# The layout times the scan inputs at the functional clocks, so that hold on
# the shift paths is repaired. Each sign-off mode holds scan_en itself.
unset_case_analysis [get_ports scan_en]
