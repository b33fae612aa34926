# TCK
create_clock -name TCK -period 10000 [get_ports tck]
set_clock_uncertainty -setup 300 [get_clocks TCK]
set_clock_uncertainty -hold 8 [get_clocks TCK]

# shift mode
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# as in the functional mode, the model's output pins keep their capacitance
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
foreach net [get_nets {from_* clk_d2 clk_d4}] {
  set outside 5.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set outside [expr {$outside - [get_property [get_lib_pins */$cell/[get_property $pin lib_pin_name]] capacitance]}]
  }
  set_load $outside $net
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional ports
# Shift moves data only along the chains and the tester holds the other
# ports, so the front end, timing controller and fabric registers are left
# untimed in this mode.
set_false_path -from [get_cells {front_end_reg_* fabric_reg_* core_reset_reg_* host_reset_reg_*}]
set_false_path -to [get_cells {timing_reg_* fabric_reg_*}]
