# TCK
create_clock -name TCK -period 10000 [get_ports tck]
set_clock_uncertainty -setup 300 [get_clocks TCK]
set_clock_uncertainty -hold 8 [get_clocks TCK]

# D2 and D4 registers
# scan_mode holds the test enables of the divider gates high, so the gate
# outputs follow TCK on every edge
create_generated_clock -name TCK_D2 -source [get_pins u_clkrst.u_d2_gate.u_icg/CLK] -master_clock TCK \
  -combinational [get_pins u_clkrst.u_d2_gate.u_icg/GCLK]
create_generated_clock -name TCK_D4 -source [get_pins u_clkrst.u_d4_gate.u_icg/CLK] -master_clock TCK \
  -combinational [get_pins u_clkrst.u_d4_gate.u_icg/GCLK]
set_clock_uncertainty -setup 300 [get_clocks {TCK_D2 TCK_D4}]
set_clock_uncertainty -hold 8 [get_clocks {TCK_D2 TCK_D4}]

# forwarded clocks
# the output ports carry the gate outputs unchanged
create_generated_clock -name TCK_D2_OUT -source [get_pins u_clkrst.u_d2_gate.u_icg/GCLK] -master_clock TCK_D2 \
  -combinational [get_ports clk_d2_out]
create_generated_clock -name TCK_D4_OUT -source [get_pins u_clkrst.u_d4_gate.u_icg/GCLK] -master_clock TCK_D4 \
  -combinational [get_ports clk_d4_out]
set_clock_uncertainty -setup 300 [get_clocks {TCK_D2_OUT TCK_D4_OUT}]
set_clock_uncertainty -hold 8 [get_clocks {TCK_D2_OUT TCK_D4_OUT}]

# shift mode
# scan_mode high selects tck at both clock muxes, opens the divider gates and holds every reset inactive
set_case_analysis 1 [get_ports scan_mode]
# scan_en high puts every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so their arcs carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set tck_ports [at_mean_arrival TCK]

# scan chains
set_input_delay -max 4000 {*}$tck_ports [get_ports {scan_in[*]}]
set_input_delay -min 0 {*}$tck_ports [get_ports {scan_in[*]}]
set_output_delay -max 4000 {*}$tck_ports [get_ports {scan_out[*]}]
set_output_delay -min 0 {*}$tck_ports [get_ports {scan_out[*]}]

# functional ports
# Shift moves data only along the chains, and the tester holds these ports
# still, so they get a bound of one TCK period and no hold check.
set held_inputs [get_ports {ing_data[*] ing_valid[*] hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set held_outputs [get_ports {corr_word[*] corr_valid ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay 0 {*}$tck_ports $held_inputs
set_output_delay 0 {*}$tck_ports $held_outputs
set_max_delay -ignore_clock_latency 10000 -from $held_inputs
set_max_delay -ignore_clock_latency 10000 -to $held_outputs
set_false_path -hold -from $held_inputs
set_false_path -hold -to $held_outputs

# core reset
# rst_n is asynchronous and enters only the CORE reset synchronizer, which
# runs on TCK here. Its wire is held to one TCK period.
set_input_delay 0 -clock TCK [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to [get_pins u_clkrst.u_core_reset_sync.u_stage1/D]
set_false_path -hold -from [get_ports rst_n]
