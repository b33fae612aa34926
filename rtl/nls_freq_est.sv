module nls_freq_est
  import nls_pkg::*;
(
  input  logic clk_d4,
  input  logic d4_reset,
  input  logic obs_valid,
  input  logic obs_last,
  input  logic [1:0][63:0] obs_pair,
  input  logic obs_counted,
  input  logic [15:0] cfg_phase_ref,
  output logic freq_valid,
  output logic [15:0] freq_err
);

  logic             obs_valid_q;
  logic             obs_last_q;
  logic [1:0][63:0] pair_q;
  logic             pair_counted_q;
  logic [15:0]      phase_ref_q;
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic             sum_valid;
  logic             sum_last;
  logic signed [39:0] accum_i;
  logic signed [39:0] accum_q;
  logic             round_done;

  // registered inputs
  // The counted bit is applied to the products a stage later, which keeps
  // the CORE-to-D4 path of the 128 pair bits free of gates.
  always_ff @(posedge clk_d4) begin
    pair_q <= obs_pair;
    pair_counted_q <= obs_counted;
    if (d4_reset) begin
      obs_valid_q <= 1'b0;
      obs_last_q <= 1'b0;
      phase_ref_q <= '0;
    end else begin
      obs_valid_q <= obs_valid;
      obs_last_q <= obs_valid & obs_last;
      phase_ref_q <= cfg_phase_ref;
    end
  end

  // conjugate products of both antennas
  always_comb begin
    product_i = '0;
    product_q = '0;
    for (int a = 0; a < 2; a++) begin
      product_i += $signed(pair_q[a][47:32]) * $signed(pair_q[a][15:0]);
      product_i += $signed(pair_q[a][63:48]) * $signed(pair_q[a][31:16]);
      product_q += $signed(pair_q[a][63:48]) * $signed(pair_q[a][15:0]);
      product_q -= $signed(pair_q[a][47:32]) * $signed(pair_q[a][31:16]);
    end
  end

  // left-out peaks add nothing
  always_ff @(posedge clk_d4) begin
    sum_i <= pair_counted_q ? product_i : '0;
    sum_q <= pair_counted_q ? product_q : '0;
    if (d4_reset) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= obs_valid_q;
      sum_last <= obs_last_q;
    end
  end

  // round accumulators
  always_ff @(posedge clk_d4) begin
    if (d4_reset) begin
      accum_i <= '0;
      accum_q <= '0;
      round_done <= 1'b0;
    end else begin
      round_done <= sum_valid & sum_last;
      if (round_done) begin
        accum_i <= sum_valid ? 40'(sum_i) : '0;
        accum_q <= sum_valid ? 40'(sum_q) : '0;
      end else if (sum_valid) begin
        accum_i <= accum_i + 40'(sum_i);
        accum_q <= accum_q + 40'(sum_q);
      end
    end
  end

  nls_freq_cordic u_cordic (
    .clk_d4    (clk_d4),
    .d4_reset  (d4_reset),
    .start     (round_done),
    .vector_x  (accum_i[39:16]),
    .vector_y  (accum_q[39:16]),
    .phase_ref (phase_ref_q),
    .done      (freq_valid),
    .angle_err (freq_err)
  );

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] accum_fraction_unused;
  // verilator lint_on UNUSEDSIGNAL
  assign accum_fraction_unused = {accum_i[15:0], accum_q[15:0]};

endmodule
