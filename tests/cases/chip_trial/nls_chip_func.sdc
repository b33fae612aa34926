# CORE
create_clock -name CLK_CORE -period 740.741 [get_ports clk_core]
set_clock_uncertainty -setup 22.222 [get_clocks CLK_CORE]
set_clock_uncertainty -hold 8 [get_clocks CLK_CORE]

# forwarded clocks
# The block's model carries each forwarded clock from clk_core through one
# arc, so the divided clocks are made at its output pins with the edges that
# the block's divider gates pass.
create_generated_clock -name clk_d2_out -source [get_ports clk_core] -master_clock CLK_CORE \
  -edges {1 2 5} [get_pins u_nls/clk_d2_out]
create_generated_clock -name clk_d4_out -source [get_ports clk_core] -master_clock CLK_CORE \
  -edges {1 2 9} [get_pins u_nls/clk_d4_out]
set_clock_uncertainty -setup 44.444 [get_clocks clk_d2_out]
set_clock_uncertainty -setup 88.889 [get_clocks clk_d4_out]
set_clock_uncertainty -hold 8 [get_clocks {clk_d2_out clk_d4_out}]

# HCLK
create_clock -name HCLK -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks HCLK]
set_clock_uncertainty -hold 8 [get_clocks HCLK]

# TCK
create_clock -name TCK -period 10000 [get_ports tck]
set_clock_uncertainty -setup 300 [get_clocks TCK]
set_clock_uncertainty -hold 8 [get_clocks TCK]

# functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# derates
# The model's delays come without the block's derates (its forwarded clocks
# match the clock report only when derated here), so the block's cell derates
# apply to it as well.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# block outputs
# Each net carries the 5 fF outside the block's pin that the block's budget and
# clock report assume, the chip's own input pin included, and the forwarded
# clocks reach the chip's registers through a buffer. The model's output pin
# capacitance is the block's wire from its output buffer to the pin and must
# stay on the net, so only the chip's pins are taken off the 5 fF.
foreach net [get_nets {from_* clk_d2 clk_d4}] {
  set outside 5.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set outside [expr {$outside - [get_property [get_lib_pins */$cell/[get_property $pin lib_pin_name]] capacitance]}]
  }
  set_load $outside $net
}

# ingress and correction
# The model relates the ingress checks and the correction launch to clk_core,
# while the block takes them on D2 and D4 edges, every second and every fourth
# CORE edge. The multicycles give these paths the divided periods again.
set_multicycle_path -setup 2 -from [get_clocks clk_d2_out] -to [get_clocks CLK_CORE]
set_multicycle_path -hold -end 1 -from [get_clocks clk_d2_out] -to [get_clocks CLK_CORE]
set_clock_uncertainty -setup 44.444 -from [get_clocks clk_d2_out] -to [get_clocks CLK_CORE]
set_multicycle_path -setup -start 4 -from [get_clocks CLK_CORE] -to [get_clocks clk_d4_out]
set_multicycle_path -hold -start 3 -from [get_clocks CLK_CORE] -to [get_clocks clk_d4_out]

# scan ports
# The chains carry nothing in this mode. As in the block's constraints, their
# paths get one TCK period and no hold check.
set scan_launch [get_cells scan_reg_scan_in_*]
set scan_capture [get_cells scan_reg_scan_out_*]
set_max_delay -ignore_clock_latency 10000 -from $scan_launch
set_max_delay -ignore_clock_latency 10000 -to $scan_capture
set_false_path -hold -from $scan_launch
set_false_path -hold -to $scan_capture

# core reset
# rst_n needs no timing relation to clk_core, and gets the block's bound of one
# CORE period. The model holds this bound as a setup check on clk_core that
# credits the block's clock insertion at its synchronizer, so the comparison
# tightens it by the model's largest insertion at clk_core.
set_max_delay -ignore_clock_latency 740.741 -from [get_cells core_reset_reg_*]
set_false_path -hold -from [get_cells core_reset_reg_*]

# fabric crossings
# The block synchronizes HCLK and CORE itself. Held response data into HCLK
# and hresetn into the CORE synchronizer get one HCLK period, as the block's
# constraints give them.
set_max_delay -ignore_clock_latency 2500 -from [get_clocks {CLK_CORE clk_d2_out clk_d4_out}] -to [get_clocks HCLK]
set_max_delay -ignore_clock_latency 2500 -from [get_clocks HCLK] -to [get_clocks {CLK_CORE clk_d2_out clk_d4_out}]
set_false_path -hold -from [get_clocks {CLK_CORE clk_d2_out clk_d4_out}] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks {CLK_CORE clk_d2_out clk_d4_out}]
