module nls_freq_est
  import nls_pkg::*;
(
  input  logic clk_d4,
  input  logic d4_reset,
  input  logic obs_valid,
  input  logic obs_last,
  input  logic [1:0][63:0] obs_pair,
  input  logic [15:0] cfg_phase_ref,
  output logic freq_valid,
  output logic [15:0] freq_err
);

  assign freq_valid = '0;
  assign freq_err = '0;

endmodule
