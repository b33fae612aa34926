module nls_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1_n;

  // both edges are synchronous, so no stage needs an asynchronous clear
  (* dont_touch = "true" *)
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (reset_n_in),
    .QN  (stage1_n)
  );

  (* dont_touch = "true" *)
  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (reset_n_out)
  );

endmodule
