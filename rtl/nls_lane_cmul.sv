module nls_lane_cmul (
  input  logic               clk,
  input  logic signed [7:0]  a_i,
  input  logic signed [7:0]  a_q,
  input  logic signed [7:0]  b_i,
  input  logic signed [7:0]  b_q,
  output logic signed [16:0] product_i,
  output logic signed [16:0] product_q
);

  logic signed [4:0]  b_i_low;
  logic signed [4:0]  b_q_low;
  logic signed [3:0]  b_i_high;
  logic signed [3:0]  b_q_high;
  logic signed [12:0] part_i_low;
  logic signed [12:0] part_i_high;
  logic signed [12:0] part_q_low;
  logic signed [12:0] part_q_high;

  // b split into a signed high nibble and an unsigned low nibble
  assign b_i_low = {1'b0, b_i[3:0]};
  assign b_q_low = {1'b0, b_q[3:0]};
  assign b_i_high = b_i[7:4];
  assign b_q_high = b_q[7:4];

  // partial products with the i/q combine
  always_ff @(posedge clk) begin
    part_i_low <= 13'(a_i) * 13'(b_i_low) + 13'(a_q) * 13'(b_q_low);
    part_i_high <= 13'(a_i) * 13'(b_i_high) + 13'(a_q) * 13'(b_q_high);
    part_q_low <= 13'(a_q) * 13'(b_i_low) - 13'(a_i) * 13'(b_q_low);
    part_q_high <= 13'(a_q) * 13'(b_i_high) - 13'(a_i) * 13'(b_q_high);
  end

  // final adds
  always_ff @(posedge clk) begin
    product_i <= (17'(part_i_high) <<< 4) + 17'(part_i_low);
    product_q <= (17'(part_q_high) <<< 4) + 17'(part_q_low);
  end

endmodule
