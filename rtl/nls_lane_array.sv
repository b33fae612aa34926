module nls_lane_array
  import nls_pkg::*;
(
  input  logic clk_core,
  input  logic core_reset,
  input  logic pass_start,
  input  logic [1:0] pass_stream,
  input  logic [12:0] pass_n0,
  input  logic [1:0] pass_ref,
  input  logic [9:0] pass_phase_step,
  input  logic [9:0] pass_tag,
  output logic pass_ready,
  output logic lanes_busy,
  input  logic cfg_ref_active,
  input  logic ref_wr_req,
  input  logic [7:0] ref_wr_addr,
  input  logic [63:0] ref_wr_data,
  output logic ref_wr_ack,
  output logic ref_wr_err,
  input  logic search_busy,
  input  logic track_busy,
  output logic rd_req,
  output logic [1:0] rd_stream,
  output logic [10:0] rd_addr,
  input  logic rd_busy,
  input  logic rd_valid,
  input  logic [63:0] rd_data,
  output logic res_valid,
  output logic [4:0] res_lane,
  output logic [12:0] res_offset,
  output logic [9:0] res_tag,
  output logic [23:0] res_i,
  output logic [23:0] res_q
);

  assign pass_ready = '0;
  assign lanes_busy = '0;
  assign ref_wr_ack = '0;
  assign ref_wr_err = '0;
  assign rd_req = '0;
  assign rd_stream = '0;
  assign rd_addr = '0;
  assign res_valid = '0;
  assign res_lane = '0;
  assign res_offset = '0;
  assign res_tag = '0;
  assign res_i = '0;
  assign res_q = '0;

endmodule
