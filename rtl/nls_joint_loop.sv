module nls_joint_loop
  import nls_pkg::*;
(
  input  logic clk_d4,
  input  logic d4_reset,
  input  logic obs_valid,
  input  logic obs_last,
  input  logic [2:0] obs_peak,
  input  logic [20:0] obs_offset,
  input  logic freq_valid,
  input  logic [15:0] freq_err,
  input  logic [3:0][31:0] stream_stamp,
  input  logic [7:0] cfg_track_enable,
  input  logic cfg_loop_enable,
  input  logic [15:0] cfg_gain_t,
  input  logic [15:0] cfg_gain_f,
  input  logic [15:0] cfg_gain_d,
  input  logic [15:0] cfg_gain_tf,
  input  logic cmd_track_load,
  input  logic cmd_loop_reset,
  input  logic [7:0][12:0] cfg_track_centre,
  input  logic [7:0][1:0] cfg_track_root,
  input  logic [7:0][2:0] cfg_track_bin,
  output logic [7:0][12:0] track_centre,
  output logic [7:0][1:0] track_root,
  output logic [7:0][2:0] track_bin,
  output logic [55:0] corr_word,
  output logic corr_valid,
  output logic agc_hold,
  output logic epoch_pulse,
  output logic [31:0] state_t,
  output logic [31:0] state_f,
  output logic [31:0] state_d,
  output logic loop_update
);

  assign track_centre = '0;
  assign track_root = '0;
  assign track_bin = '0;
  assign corr_word = '0;
  assign corr_valid = '0;
  assign agc_hold = '0;
  assign epoch_pulse = '0;
  assign state_t = '0;
  assign state_f = '0;
  assign state_d = '0;
  assign loop_update = '0;

endmodule
