module nls_ahb
  import nls_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_mode,
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic ahb_irq,
  input  logic clk_core,
  input  logic core_reset,
  input  logic d4_strobe,
  output logic [3:0] cfg_capture_enable,
  output logic cfg_agc_enable,
  output logic [3:0] cfg_agc_shift,
  output logic [5:0] cfg_agc_clip_limit,
  output logic cfg_search_rat,
  output logic [12:0] cfg_search_n0,
  output logic [16:0] cfg_search_count,
  output logic [9:0] cfg_bin_step,
  output logic cfg_ref_active,
  output logic [7:0] cfg_track_enable,
  output logic [7:0][12:0] cfg_track_centre,
  output logic [7:0][1:0] cfg_track_root,
  output logic [7:0][2:0] cfg_track_bin,
  output logic cfg_loop_enable,
  output logic [15:0] cfg_gain_t,
  output logic [15:0] cfg_gain_f,
  output logic [15:0] cfg_gain_d,
  output logic [15:0] cfg_gain_tf,
  output logic [15:0] cfg_phase_ref,
  output logic cmd_search_start,
  output logic cmd_track_start,
  output logic cmd_track_load,
  output logic cmd_power_clear,
  output logic cmd_loop_reset,
  input  logic search_busy,
  input  logic search_done,
  input  logic track_busy,
  input  logic track_done,
  input  logic loop_update,
  input  logic [31:0] time_base,
  input  logic [3:0][31:0] stream_stamp,
  input  logic [3:0] stream_running,
  input  logic [3:0][12:0] write_pointer,
  input  logic [3:0][3:0] agc_shift,
  input  logic [31:0] epoch_stamp,
  input  logic [15:0] freq_err,
  input  logic [31:0] state_t,
  input  logic [31:0] state_f,
  input  logic [31:0] state_d,
  input  logic [7:0][12:0] track_centre,
  output logic ref_wr_req,
  output logic [7:0] ref_wr_addr,
  output logic [63:0] ref_wr_data,
  input  logic ref_wr_ack,
  input  logic ref_wr_err,
  output logic result_rd_req,
  output logic [11:0] result_rd_addr,
  input  logic result_rd_ack,
  input  logic [31:0] result_rd_data
);

  assign ahb_hreadyout = '0;
  assign ahb_hrdata = '0;
  assign ahb_hresp = '0;
  assign ahb_irq = '0;
  assign cfg_capture_enable = '0;
  assign cfg_agc_enable = '0;
  assign cfg_agc_shift = '0;
  assign cfg_agc_clip_limit = '0;
  assign cfg_search_rat = '0;
  assign cfg_search_n0 = '0;
  assign cfg_search_count = '0;
  assign cfg_bin_step = '0;
  assign cfg_ref_active = '0;
  assign cfg_track_enable = '0;
  assign cfg_track_centre = '0;
  assign cfg_track_root = '0;
  assign cfg_track_bin = '0;
  assign cfg_loop_enable = '0;
  assign cfg_gain_t = '0;
  assign cfg_gain_f = '0;
  assign cfg_gain_d = '0;
  assign cfg_gain_tf = '0;
  assign cfg_phase_ref = '0;
  assign cmd_search_start = '0;
  assign cmd_track_start = '0;
  assign cmd_track_load = '0;
  assign cmd_power_clear = '0;
  assign cmd_loop_reset = '0;
  assign ref_wr_req = '0;
  assign ref_wr_addr = '0;
  assign ref_wr_data = '0;
  assign result_rd_req = '0;
  assign result_rd_addr = '0;

endmodule
