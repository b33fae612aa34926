module nls_power_peak
  import nls_pkg::*;
(
  input  logic clk_core,
  input  logic core_reset,
  input  logic d4_strobe,
  input  logic res_valid,
  input  logic [4:0] res_lane,
  input  logic [12:0] res_offset,
  input  logic [9:0] res_tag,
  input  logic [23:0] res_i,
  input  logic [23:0] res_q,
  input  logic cmd_search_start,
  input  logic cmd_power_clear,
  input  logic track_done,
  input  logic [7:0] cfg_track_enable,
  input  logic [7:0][12:0] track_centre,
  input  logic rd_req,
  input  logic [11:0] rd_addr,
  output logic rd_ack,
  output logic [31:0] rd_data,
  output logic obs_valid,
  output logic obs_last,
  output logic [2:0] obs_peak,
  output logic [20:0] obs_offset,
  output logic [31:0] obs_power,
  output logic [1:0][63:0] obs_pair
);

  assign rd_ack = '0;
  assign rd_data = '0;
  assign obs_valid = '0;
  assign obs_last = '0;
  assign obs_peak = '0;
  assign obs_offset = '0;
  assign obs_power = '0;
  assign obs_pair = '0;

endmodule
