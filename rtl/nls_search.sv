module nls_search
  import nls_pkg::*;
(
  input  logic clk_core,
  input  logic core_reset,
  input  logic d4_strobe,
  input  logic cmd_search_start,
  input  logic cmd_track_start,
  input  logic cfg_search_rat,
  input  logic [12:0] cfg_search_n0,
  input  logic [16:0] cfg_search_count,
  input  logic [9:0] cfg_bin_step,
  input  logic [7:0] cfg_track_enable,
  input  logic [7:0][12:0] track_centre,
  input  logic [7:0][1:0] track_root,
  input  logic [7:0][2:0] track_bin,
  output logic pass_start,
  output logic [1:0] pass_stream,
  output logic [12:0] pass_n0,
  output logic [1:0] pass_ref,
  output logic [9:0] pass_phase_step,
  output logic [9:0] pass_tag,
  input  logic pass_ready,
  input  logic lanes_busy,
  output logic search_busy,
  output logic search_done,
  output logic track_busy,
  output logic track_done
);

  assign pass_start = '0;
  assign pass_stream = '0;
  assign pass_n0 = '0;
  assign pass_ref = '0;
  assign pass_phase_step = '0;
  assign pass_tag = '0;
  assign search_busy = '0;
  assign search_done = '0;
  assign track_busy = '0;
  assign track_done = '0;

endmodule
