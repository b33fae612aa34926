module nls_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_n;

  // two inverting stages give the input's polarity
  (* dont_touch = "true" *)
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  (* dont_touch = "true" *)
  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (q)
  );

endmodule
