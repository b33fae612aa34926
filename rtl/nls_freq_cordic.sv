module nls_freq_cordic (
  input  logic        clk_d4,
  input  logic        d4_reset,
  input  logic        start,
  input  logic [23:0] vector_x,
  input  logic [23:0] vector_y,
  input  logic [15:0] phase_ref,
  output logic        done,
  output logic [15:0] angle_err
);

  // x and y are two bits wider than the input so that the negated -2^23
  // and the growth of up to 2.33 over the steps both fit
  localparam int WIDTH = 26;

  localparam logic [15:0] ATAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic [15:0]             angle;
  logic [3:0]              step;
  logic                    busy;
  logic                    finish;

  assign start_x = WIDTH'($signed(vector_x));
  assign start_y = WIDTH'($signed(vector_y));
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // vectoring, one step a cycle
  always_ff @(posedge clk_d4) begin
    if (start) begin
      if (start_x < 0) begin
        x <= -start_x;
        y <= -start_y;
        angle <= 16'd32768;
      end else begin
        x <= start_x;
        y <= start_y;
        angle <= 16'd0;
      end
    end else if (busy) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + ATAN[step];
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - ATAN[step];
      end
    end
  end

  // step control and result
  always_ff @(posedge clk_d4) begin
    if (d4_reset) begin
      step <= '0;
      busy <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
      angle_err <= '0;
    end else begin
      finish <= busy && step == 4'd15 && !start;
      done <= finish;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 4'd15;
        step <= step + 4'd1;
      end
      if (finish) begin
        angle_err <= angle - phase_ref;
      end
    end
  end

endmodule
