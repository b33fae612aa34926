# CORE
# Every figure that follows a clock period is derived in this section. Setup
# uncertainty is 3% of each period, rounded up to 0.01 ps so that it never
# falls below the grade's limits.
set core_period 689.655
create_clock -name CLK_CORE -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {ceil(3 * $core_period) / 100.0}] [get_clocks CLK_CORE]
set_clock_uncertainty -hold 8 [get_clocks CLK_CORE]

# D2 and D4
# The divider gates pass one CORE high phase after each enabled cycle, so each
# divided clock is its master's edges 1, 2 and 5 (D2) or 1, 2 and 9 (D4).
create_generated_clock -name CLK_D2 -source [get_pins u_clkrst.u_d2_gate.u_icg/CLK] -master_clock CLK_CORE \
  -edges {1 2 5} [get_pins u_clkrst.u_d2_gate.u_icg/GCLK]
create_generated_clock -name CLK_D4 -source [get_pins u_clkrst.u_d4_gate.u_icg/CLK] -master_clock CLK_CORE \
  -edges {1 2 9} [get_pins u_clkrst.u_d4_gate.u_icg/GCLK]
set d2_uncertainty [expr {ceil(6 * $core_period) / 100.0}]
set d4_uncertainty [expr {ceil(12 * $core_period) / 100.0}]
set_clock_uncertainty -setup $d2_uncertainty [get_clocks CLK_D2]
set_clock_uncertainty -setup $d4_uncertainty [get_clocks CLK_D4]
set_clock_uncertainty -hold 8 [get_clocks {CLK_D2 CLK_D4}]

# forwarded clocks
# The output ports carry the gate outputs unchanged, so these clocks are
# combinational copies whose latency ends at the pin.
create_generated_clock -name clk_d2_out -source [get_pins u_clkrst.u_d2_gate.u_icg/GCLK] -master_clock CLK_D2 \
  -combinational [get_ports clk_d2_out]
create_generated_clock -name clk_d4_out -source [get_pins u_clkrst.u_d4_gate.u_icg/GCLK] -master_clock CLK_D4 \
  -combinational [get_ports clk_d4_out]
set_clock_uncertainty -setup $d2_uncertainty [get_clocks clk_d2_out]
set_clock_uncertainty -setup $d4_uncertainty [get_clocks clk_d4_out]
set_clock_uncertainty -hold 8 [get_clocks {clk_d2_out clk_d4_out}]

# HCLK
set hclk_period 2500
create_clock -name HCLK -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {ceil(3 * $hclk_period) / 100.0}] [get_clocks HCLK]
set_clock_uncertainty -hold 8 [get_clocks HCLK]

# TCK
# the scan clock is defined for the scan ports, while the muxes keep it from every register
create_clock -name TCK -period 10000 [get_ports tck]
set_clock_uncertainty -setup 300 [get_clocks TCK]
set_clock_uncertainty -hold 8 [get_clocks TCK]

# functional mode
# scan_mode low selects clk_core and hclk at the clock muxes and closes the test enables of the divider gates
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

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

# ingress, launched on clk_d2_out at its pin
set_input_delay -max 590 -clock clk_d2_out [get_ports {ing_data[*] ing_valid[*]}]
set_input_delay -min 0 -clock clk_d2_out [get_ports {ing_data[*] ing_valid[*]}]

# correction, captured on clk_d4_out at its pin
set_output_delay -max 1480 -clock clk_d4_out [get_ports {corr_word[*] corr_valid}]
set_output_delay -min 0 -clock clk_d4_out [get_ports {corr_word[*] corr_valid}]

# fabric
set hclk_ports [at_mean_arrival HCLK]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay -max 1375 {*}$hclk_ports $ahb_inputs
set_input_delay -min 0 {*}$hclk_ports $ahb_inputs
set_output_delay -max 1250 {*}$hclk_ports $ahb_outputs
set_output_delay -min 0 {*}$hclk_ports $ahb_outputs

# scan ports
# scan_en holds every scan flop on its functional input here, so the chains
# carry nothing. Their ports get a bound of one TCK period and no hold check.
set tck_ports [at_mean_arrival TCK]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay 0 {*}$tck_ports $scan_inputs
set_output_delay 0 {*}$tck_ports $scan_outputs
set_max_delay -ignore_clock_latency 10000 -from $scan_inputs
set_max_delay -ignore_clock_latency 10000 -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# core reset
# rst_n is asynchronous and enters only the CORE reset synchronizer. Its wire
# is held to one CORE period, and the synchronizer takes care of hold.
set_input_delay 0 -clock CLK_CORE [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_pins u_clkrst.u_core_reset_sync.u_stage1/D]
set_false_path -hold -from [get_ports rst_n]

# fabric crossings
# HCLK is asynchronous to the CORE group. Every synchronizer's first stage and
# every path of data held through the handshake gets a bound without clock
# latency, and no hold check.

# request into the CORE group
set into_core [get_pins u_ahb.u_regs.u_request_sync.u_stage1/D]
set_max_delay -ignore_clock_latency $core_period -to $into_core
set_false_path -hold -to $into_core

# hresetn leaves the fabric 1,375 ps after its HCLK edge, so its CORE
# synchronizer gets the rest of that HCLK period
set host_reset [get_pins u_ahb.u_regs.u_host_reset_sync.u_stage1/D]
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn] -to $host_reset
set_false_path -hold -from [get_ports hresetn] -to $host_reset

# acknowledge, CORE reset, busy flags and interrupt causes into HCLK
set into_fabric [get_pins {u_ahb.u_slave.u_ack_sync.u_stage1/D u_ahb.u_slave.u_core_reset_sync.u_stage1/D
  u_ahb.u_slave.u_search_busy_sync.u_stage1/D u_ahb.u_slave.u_track_busy_sync.u_stage1/D
  u_ahb.u_slave.g_irq_sync*.u_stage1/D}]
set_max_delay -ignore_clock_latency $core_period -to $into_fabric
set_false_path -hold -to $into_fabric

# address and write data, held while the request is up, are taken by CORE
# registers no sooner than two CORE edges after the request reaches its
# synchronizer, so they get two CORE periods
set held_request [get_cells {u_ahb.u_slave.request_addr* u_ahb.u_slave.request_write* u_ahb.u_slave.request_wdata*}]
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from $held_request -to [get_clocks CLK_CORE]
set_false_path -hold -from $held_request -to [get_clocks CLK_CORE]

# read data and error, held while the acknowledge is up, reach the bus only
# after the acknowledge has passed its synchronizer, so they get an HCLK period
set held_response [get_cells {u_ahb.u_regs.acknowledge_rdata* u_ahb.u_regs.acknowledge_error*}]
set_max_delay -ignore_clock_latency $hclk_period -from $held_response -to [get_clocks HCLK]
set_false_path -hold -from $held_response -to [get_clocks HCLK]
