module nls_joint_loop
  import nls_pkg::*;
(
  input  logic clk_d4,
  input  logic d4_reset,
  input  logic obs_valid,
  input  logic obs_last,
  input  logic [2:0] obs_peak,
  input  logic [20:0] obs_offset,
  input  logic freq_valid,
  input  logic [15:0] freq_err,
  input  logic [3:0][31:0] stream_stamp,
  input  logic cfg_loop_enable,
  input  logic [15:0] cfg_gain_t,
  input  logic [15:0] cfg_gain_f,
  input  logic [15:0] cfg_gain_d,
  input  logic [15:0] cfg_gain_tf,
  input  logic cmd_track_load,
  input  logic cmd_loop_reset,
  input  logic [7:0][12:0] cfg_track_centre,
  input  logic [7:0][1:0] cfg_track_root,
  input  logic [7:0][2:0] cfg_track_bin,
  output logic [7:0][12:0] track_centre,
  output logic [7:0][1:0] track_root,
  output logic [7:0][2:0] track_bin,
  output logic [55:0] corr_word,
  output logic corr_valid,
  output logic agc_hold,
  output logic epoch_pulse,
  output logic [31:0] state_t,
  output logic [31:0] state_f,
  output logic [31:0] state_d,
  output logic loop_update
);

  logic                   obs_valid_q;
  logic                   obs_last_q;
  logic [2:0]             obs_peak_q;
  logic [20:0]            obs_offset_q;
  logic                   loop_enable_q;
  logic [15:0]            gain_t_q;
  logic [15:0]            gain_f_q;
  logic [15:0]            gain_d_q;
  logic [15:0]            gain_tf_q;
  logic                   track_load_q;
  logic                   loop_reset_q;
  logic [PEAKS-1:0][12:0] centre_cfg_q;
  logic [PEAKS-1:0][1:0]  root_cfg_q;
  logic [PEAKS-1:0][2:0]  bin_cfg_q;
  logic [31:0]            stamp0_q;
  logic [31:0]            stamp2_q;
  logic [31:0]            stamp_term;
  logic [PEAKS-1:0]       observed;
  logic                   round_closed;
  logic [20:0]            obs0;
  logic [20:0]            obs4;
  logic [PEAKS-1:0][12:0] centre_seen;
  logic                   update_pending;
  logic [20:0]            error_t;
  logic [31:0]            error_d;
  logic [15:0]            error_f;
  logic [20:0]            error_t_next;
  logic [31:0]            error_d_next;
  logic [31:0]            measured_d;
  logic [31:0]            next_t;
  logic [31:0]            next_f;
  logic [31:0]            next_d;
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0]            offset_rounded;
  logic signed [44:0]     stamp_product;
  logic signed [32:0]     step_f;
  logic signed [37:0]     step_t;
  logic signed [48:0]     step_tf;
  logic signed [48:0]     step_d;
  logic [63:0]            inputs_unused;
  // verilator lint_on UNUSEDSIGNAL

  // only the stamps of streams 0 and 2 are used
  assign inputs_unused = {stream_stamp[1], stream_stamp[3]};

  // registered inputs
  always_ff @(posedge clk_d4) begin
    obs_peak_q <= obs_peak;
    obs_offset_q <= obs_offset;
    gain_t_q <= cfg_gain_t;
    gain_f_q <= cfg_gain_f;
    gain_d_q <= cfg_gain_d;
    gain_tf_q <= cfg_gain_tf;
    centre_cfg_q <= cfg_track_centre;
    root_cfg_q <= cfg_track_root;
    bin_cfg_q <= cfg_track_bin;
    stamp0_q <= stream_stamp[0];
    stamp2_q <= stream_stamp[2];
    if (d4_reset) begin
      obs_valid_q <= 1'b0;
      obs_last_q <= 1'b0;
      loop_enable_q <= 1'b0;
      track_load_q <= 1'b0;
      loop_reset_q <= 1'b0;
    end else begin
      obs_valid_q <= obs_valid;
      obs_last_q <= obs_last;
      loop_enable_q <= cfg_loop_enable;
      track_load_q <= cmd_track_load;
      loop_reset_q <= cmd_loop_reset;
    end
  end

  // stamp difference in 1/256 sample
  // the product is taken in full before the shift, so that stamp
  // differences of any size keep their sign
  assign stamp_product = $signed(stamp2_q - stamp0_q) * 45'sd5965;

  always_ff @(posedge clk_d4) begin
    stamp_term <= stamp_product[43:12];
  end

  // round record
  assign offset_rounded = obs_offset_q + 21'd128;

  always_ff @(posedge clk_d4) begin
    if (d4_reset) begin
      observed <= '0;
      round_closed <= 1'b0;
    end else if (obs_valid_q) begin
      observed <= (round_closed ? '0 : observed) | (PEAKS'(1) << obs_peak_q);
      round_closed <= obs_last_q;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (obs_valid_q) begin
      centre_seen[obs_peak_q] <= offset_rounded[20:8];
      if (obs_peak_q == 3'd0) begin
        obs0 <= obs_offset_q;
      end
      if (obs_peak_q == 3'd4) begin
        obs4 <= obs_offset_q;
      end
    end
  end

  // errors
  assign measured_d = 32'($signed(obs4 - obs0)) + stamp_term;
  assign error_t_next = observed[0] ? obs0 - {track_centre[0], 8'd0} : '0;
  assign error_d_next = (observed[0] && observed[4]) ? measured_d - state_d : '0;

  always_ff @(posedge clk_d4) begin
    if (d4_reset) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= freq_valid & loop_enable_q & ~loop_reset_q;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (freq_valid) begin
      error_t <= error_t_next;
      error_d <= error_d_next;
      error_f <= freq_err;
    end
  end

  // state update, one cycle from the registered errors
  assign step_f = $signed(error_f) * $signed({1'b0, gain_f_q});
  assign next_f = state_f + step_f[31:0];
  assign step_tf = $signed(next_f) * $signed({1'b0, gain_tf_q});
  assign step_t = $signed(error_t) * $signed({1'b0, gain_t_q});
  assign next_t = state_t + step_t[31:0] + step_tf[47:16];
  assign step_d = $signed(error_d) * $signed({1'b0, gain_d_q});
  assign next_d = state_d + step_d[39:8];

  // a loop reset wins over an update in the same cycle and cancels one
  // whose errors are already taken
  always_ff @(posedge clk_d4) begin
    if (d4_reset) begin
      state_t <= '0;
      state_f <= '0;
      state_d <= '0;
      agc_hold <= 1'b0;
      corr_word <= '0;
      corr_valid <= 1'b0;
      epoch_pulse <= 1'b0;
      loop_update <= 1'b0;
    end else begin
      corr_valid <= 1'b0;
      epoch_pulse <= 1'b0;
      loop_update <= 1'b0;
      if (loop_reset_q) begin
        state_t <= '0;
        state_f <= '0;
        state_d <= '0;
        agc_hold <= 1'b0;
      end else if (update_pending) begin
        state_t <= next_t;
        state_f <= next_f;
        state_d <= next_d;
        agc_hold <= 1'b1;
        corr_word <= {next_t[31:8], next_f[31:12], next_d[31:20]};
        corr_valid <= 1'b1;
        epoch_pulse <= 1'b1;
        loop_update <= 1'b1;
      end
    end
  end

  // tracked peaks
  // a track load in an update cycle wins over the centres of that update
  always_ff @(posedge clk_d4) begin
    if (d4_reset) begin
      track_centre <= '0;
      track_root <= '0;
      track_bin <= '0;
    end else if (track_load_q) begin
      track_centre <= centre_cfg_q;
      track_root <= root_cfg_q;
      track_bin <= bin_cfg_q;
    end else if (update_pending && !loop_reset_q) begin
      for (int p = 0; p < PEAKS; p++) begin
        if (observed[p]) begin
          track_centre[p] <= centre_seen[p];
        end
      end
    end
  end

endmodule
