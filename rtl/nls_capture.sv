module nls_capture
  import nls_pkg::*;
(
  input  logic clk_core,
  input  logic clk_d2,
  input  logic core_reset,
  input  logic d2_strobe,
  input  logic [3:0] wr_valid,
  input  logic [3:0][10:0] wr_addr,
  input  logic [3:0][63:0] wr_data,
  input  logic rd_req,
  input  logic [1:0] rd_stream,
  input  logic [10:0] rd_addr,
  output logic rd_busy,
  output logic rd_valid,
  output logic [63:0] rd_data
);

  assign rd_busy = '0;
  assign rd_valid = '0;
  assign rd_data = '0;

endmodule
