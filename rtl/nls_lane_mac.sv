module nls_lane_mac
  import nls_pkg::*;
(
  input  logic                       clk,
  input  logic [15:0]                sample,
  input  logic signed [7:0]          ref_i,
  input  logic signed [7:0]          ref_q,
  input  logic                       sum_valid,
  input  logic                       sum_first,
  input  logic                       result_load,
  input  logic                       result_shift,
  input  logic signed [ACC_BITS-1:0] next_i,
  input  logic signed [ACC_BITS-1:0] next_q,
  output logic signed [ACC_BITS-1:0] result_i,
  output logic signed [ACC_BITS-1:0] result_q
);

  logic signed [7:0]          lane_ref_i;
  logic signed [7:0]          lane_ref_q;
  logic                       lane_valid;
  logic                       lane_first;
  logic signed [16:0]         sum_i;
  logic signed [16:0]         sum_q;
  logic signed [ACC_BITS-1:0] acc_i;
  logic signed [ACC_BITS-1:0] acc_q;

  // own copy of the shared tap and of the accumulate controls, to keep their fan-out local
  // The controls arrive one cycle ahead of the products for that reason.
  always_ff @(posedge clk) begin
    lane_ref_i <= ref_i;
    lane_ref_q <= ref_q;
    lane_valid <= sum_valid;
    lane_first <= sum_first;
  end

  // x times conj(rb)
  nls_lane_cmul u_cmul (
    .clk       (clk),
    .a_i       (sample[7:0]),
    .a_q       (sample[15:8]),
    .b_i       (lane_ref_i),
    .b_q       (lane_ref_q),
    .product_i (sum_i),
    .product_q (sum_q)
  );

  // accumulate
  always_ff @(posedge clk) begin
    if (lane_valid) begin
      if (lane_first) begin
        acc_i <= ACC_BITS'(sum_i);
        acc_q <= ACC_BITS'(sum_q);
      end else begin
        acc_i <= acc_i + ACC_BITS'(sum_i);
        acc_q <= acc_q + ACC_BITS'(sum_q);
      end
    end
  end

  // result chain towards lane 0
  always_ff @(posedge clk) begin
    if (result_load) begin
      result_i <= acc_i;
      result_q <= acc_q;
    end else if (result_shift) begin
      result_i <= next_i;
      result_q <= next_q;
    end
  end

endmodule
