module nls_ingress_cic (
  input  logic        clk_d2,
  input  logic        clear,
  input  logic        integrate,
  input  logic        comb_first,
  input  logic        comb_last,
  input  logic [15:0] sample,
  output logic [15:0] decimated
);

  logic [24:0] sample_ext;
  logic [24:0] integ1;
  logic [24:0] integ2;
  logic [24:0] integ3;
  logic [24:0] comb1;
  logic [24:0] comb2;
  logic [24:0] comb2_held;
  logic [24:0] last_input;
  logic [24:0] comb1_prev;
  logic [24:0] comb2_prev;
  // verilator lint_off UNUSEDSIGNAL
  logic [24:0] comb3;
  // verilator lint_on UNUSEDSIGNAL

  assign sample_ext = {{9{sample[15]}}, sample};

  // integrators
  always_ff @(posedge clk_d2) begin
    if (integrate) begin
      if (clear) begin
        integ1 <= sample_ext;
        integ2 <= '0;
        integ3 <= '0;
      end else begin
        integ1 <= integ1 + sample_ext;
        integ2 <= integ2 + integ1;
        integ3 <= integ3 + integ2;
      end
    end
  end

  // combs in two steps
  // integ3 still holds the decimated value in the cycle after the eighth
  // input, even when the next input arrives in that cycle
  assign comb1 = integ3 - last_input;
  assign comb2 = comb1 - comb1_prev;
  assign comb3 = comb2_held - comb2_prev;

  always_ff @(posedge clk_d2) begin
    if (clear) begin
      last_input <= '0;
      comb1_prev <= '0;
      comb2_prev <= '0;
    end else begin
      if (comb_first) begin
        last_input <= integ3;
        comb1_prev <= comb1;
      end
      if (comb_last) begin
        comb2_prev <= comb2_held;
      end
    end
  end

  always_ff @(posedge clk_d2) begin
    if (comb_first) begin
      comb2_held <= comb2;
    end
  end

  assign decimated = comb3[24:9];

endmodule
