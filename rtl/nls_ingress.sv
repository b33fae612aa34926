module nls_ingress
  import nls_pkg::*;
(
  input  logic clk_d2,
  input  logic d2_reset,
  input  logic [127:0] ing_data,
  input  logic [3:0] ing_valid,
  input  logic [3:0] cfg_capture_enable,
  input  logic cfg_agc_enable,
  input  logic [3:0] cfg_agc_shift,
  input  logic [5:0] cfg_agc_clip_limit,
  input  logic agc_hold,
  input  logic epoch_pulse,
  output logic [3:0] wr_valid,
  output logic [3:0][10:0] wr_addr,
  output logic [3:0][63:0] wr_data,
  output logic [31:0] time_base,
  output logic [3:0][31:0] stream_stamp,
  output logic [3:0] stream_running,
  output logic [3:0][12:0] write_pointer,
  output logic [3:0][3:0] agc_shift,
  output logic [31:0] epoch_stamp
);

  assign wr_valid = '0;
  assign wr_addr = '0;
  assign wr_data = '0;
  assign time_base = '0;
  assign stream_stamp = '0;
  assign stream_running = '0;
  assign write_pointer = '0;
  assign agc_shift = '0;
  assign epoch_stamp = '0;

endmodule
