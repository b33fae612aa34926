module nls_search_phase (
  input  logic [2:0] bin,
  input  logic [9:0] bin_step,
  output logic [9:0] phase_step
);

  // bins 0 to 4 stand for -2 to 2 steps
  always_comb begin
    case (bin)
      3'd0: phase_step = 10'd0 - {bin_step[8:0], 1'b0};
      3'd1: phase_step = 10'd0 - bin_step;
      3'd3: phase_step = bin_step;
      3'd4: phase_step = {bin_step[8:0], 1'b0};
      default: phase_step = 10'd0;
    endcase
  end

endmodule
