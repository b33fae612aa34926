module nls_power_interp (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        start,
  input  logic [12:0] base,
  output logic        busy,
  output logic        read_request,
  output logic [7:0]  read_cell,
  input  logic        read_grant,
  input  logic [31:0] read_data,
  output logic        done,
  output logic [20:0] position,
  output logic [31:0] power
);

  localparam int DIVIDE_STEPS = 7;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SETUP,
    ABSOLUTE,
    CHECK,
    DIVIDE,
    FINISH
  } state_t;

  state_t state;

  // scan reads: slot 0 then slot 2 of each window index
  logic [7:0]  issue_count;
  logic        data_due;
  logic [6:0]  receive_count;
  logic        word_valid;
  logic        word_second;
  logic [5:0]  word_index;
  logic [31:0] word;
  logic [31:0] first_word;
  logic        sum_valid;
  logic [5:0]  sum_index;
  logic [32:0] sum;
  logic        scan_end;

  // window maximum
  logic [32:0] previous_sum;
  logic [32:0] best_a;
  logic [32:0] best_b;
  logic [32:0] best_c;
  logic [5:0]  best_index;
  logic        c_pending;
  logic        in_range;

  // fraction
  logic [12:0] base_held;
  logic signed [33:0] difference;
  logic signed [35:0] curvature;
  logic [32:0] numerator;
  logic [34:0] denominator;
  logic        negative;
  logic [34:0] remainder;
  logic [35:0] remainder_doubled;
  logic [34:0] trial;
  logic        trial_fits;
  logic [7:0]  quotient;
  logic        quotient_fixed;
  logic [2:0]  step;
  logic [8:0]  fraction;
  logic [12:0] sample;

  assign busy = state != IDLE;
  assign read_request = state == SCAN & ~issue_count[7];
  assign read_cell = {issue_count[0], 1'b0, issue_count[6:1]};

  // scan pipeline
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      issue_count <= '0;
      data_due <= 1'b0;
      receive_count <= '0;
      word_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      if (start) begin
        issue_count <= '0;
        receive_count <= '0;
      end else if (read_request & read_grant) begin
        issue_count <= issue_count + 8'd1;
      end
      data_due <= read_request & read_grant;
      word_valid <= data_due;
      if (data_due) begin
        receive_count <= receive_count + 7'd1;
      end
      sum_valid <= word_valid & word_second;
    end
  end

  always_ff @(posedge clk_core) begin
    if (data_due) begin
      word <= read_data;
      word_second <= receive_count[0];
      word_index <= receive_count[6:1];
    end
    if (word_valid & ~word_second) begin
      first_word <= word;
    end
    if (word_valid & word_second) begin
      sum <= {1'b0, first_word} + {1'b0, word};
      sum_index <= word_index;
    end
  end

  assign in_range = sum_index != 6'd0 & sum_index != 6'd63;
  assign scan_end = sum_valid & sum_index == 6'd63;

  // first maximum over indices 1 to 62, with its neighbours
  always_ff @(posedge clk_core) begin
    if (core_reset | start) begin
      c_pending <= 1'b0;
    end else if (sum_valid) begin
      if (in_range & (sum_index == 6'd1 | sum > best_b)) begin
        c_pending <= 1'b1;
      end else begin
        c_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (sum_valid) begin
      previous_sum <= sum;
      if (c_pending) begin
        best_c <= sum;
      end
      if (in_range & (sum_index == 6'd1 | sum > best_b)) begin
        best_a <= previous_sum;
        best_b <= sum;
        best_index <= sum_index;
      end
    end
  end

  // control
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_end) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= ABSOLUTE;
        end
        ABSOLUTE: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (step == 3'(DIVIDE_STEPS - 1)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // parabola through a, b and c
  assign remainder_doubled = {remainder, 1'b0};
  assign trial_fits = remainder_doubled >= {1'b0, denominator};
  assign trial = 35'(remainder_doubled - {1'b0, denominator});

  always_ff @(posedge clk_core) begin
    if (start) begin
      base_held <= base;
    end

    if (state == SETUP) begin
      difference <= $signed({1'b0, best_c}) - $signed({1'b0, best_a});
      curvature <= $signed({2'b00, best_b, 1'b0}) - $signed({3'b000, best_a}) - $signed({3'b000, best_c});
    end

    if (state == ABSOLUTE) begin
      numerator <= difference[33] ? 33'(-difference) : difference[32:0];
      denominator <= curvature[35] ? 35'(-curvature) : curvature[34:0];
      negative <= difference[33] ^ curvature[35];
    end

    // a quotient of 128 or more is held at 128, and a flat top gives 0
    // a quotient above 128 needs a or c above b, which only m = 1 or 62 allow
    if (state == CHECK) begin
      remainder <= {2'b00, numerator};
      step <= '0;
      if (denominator == '0) begin
        quotient <= 8'd0;
        quotient_fixed <= 1'b1;
      end else if ({2'b00, numerator} >= denominator) begin
        quotient <= 8'd128;
        quotient_fixed <= 1'b1;
      end else begin
        quotient <= 8'd0;
        quotient_fixed <= 1'b0;
      end
    end

    if (state == DIVIDE) begin
      step <= step + 3'd1;
      if (~quotient_fixed) begin
        if (trial_fits) begin
          remainder <= trial;
          quotient <= {quotient[6:0], 1'b1};
        end else begin
          remainder <= remainder_doubled[34:0];
          quotient <= {quotient[6:0], 1'b0};
        end
      end
    end

    if (state == FINISH) begin
      position <= {sample, 8'd0} + {{12{fraction[8]}}, fraction};
      power <= best_b[32] ? 32'hFFFF_FFFF : best_b[31:0];
    end
  end

  assign fraction = negative ? 9'd0 - {1'b0, quotient} : {1'b0, quotient};
  assign sample = base_held + {7'd0, best_index};

endmodule
