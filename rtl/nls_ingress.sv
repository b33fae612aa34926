module nls_ingress
  import nls_pkg::*;
(
  input  logic clk_d2,
  input  logic d2_reset,
  input  logic [127:0] ing_data,
  input  logic [3:0] ing_valid,
  input  logic [3:0] cfg_capture_enable,
  input  logic cfg_agc_enable,
  input  logic [3:0] cfg_agc_shift,
  input  logic [5:0] cfg_agc_clip_limit,
  input  logic agc_hold,
  input  logic epoch_pulse,
  output logic [3:0] wr_valid,
  output logic [3:0][10:0] wr_addr,
  output logic [3:0][63:0] wr_data,
  output logic [31:0] time_base,
  output logic [3:0][31:0] stream_stamp,
  output logic [3:0] stream_running,
  output logic [3:0][12:0] write_pointer,
  output logic [3:0][3:0] agc_shift,
  output logic [31:0] epoch_stamp
);

  logic [127:0] data_q;
  logic [3:0]   valid_q;
  logic [3:0]   enable_q;
  logic         agc_enable_q;
  logic [3:0]   shift_cfg_q;
  logic [5:0]   clip_limit_q;
  logic         hold_q;
  logic         epoch_seen;
  logic [31:0]  sample_time;

  // port registers
  always_ff @(posedge clk_d2) begin
    data_q <= ing_data;
    if (d2_reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= ing_valid;
    end
  end

  // configuration and hold registers
  // a shift above 8 is taken as 8, the largest the AGC can reach
  always_ff @(posedge clk_d2) begin
    if (d2_reset) begin
      enable_q <= '0;
      agc_enable_q <= 1'b0;
      shift_cfg_q <= '0;
      clip_limit_q <= '0;
      hold_q <= 1'b0;
    end else begin
      enable_q <= cfg_capture_enable;
      agc_enable_q <= cfg_agc_enable;
      shift_cfg_q <= (cfg_agc_shift > 4'd8) ? 4'd8 : cfg_agc_shift;
      clip_limit_q <= cfg_agc_clip_limit;
      hold_q <= agc_hold;
    end
  end

  // time base and epoch
  always_ff @(posedge clk_d2) begin
    if (d2_reset) begin
      time_base <= '0;
      epoch_seen <= 1'b0;
      epoch_stamp <= '0;
    end else begin
      time_base <= time_base + 32'd1;
      epoch_seen <= epoch_pulse;
      if (epoch_pulse && !epoch_seen) begin
        epoch_stamp <= time_base;
      end
    end
  end

  // a registered sample was on the port one cycle earlier, and its stamp is
  // the time base of that cycle
  assign sample_time = time_base - 32'd1;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    nls_ingress_stream u_stream (
      .clk_d2        (clk_d2),
      .d2_reset      (d2_reset),
      .sample_valid  (valid_q[s]),
      .sample        (data_q[32*s +: 32]),
      .enable        (enable_q[s]),
      .agc_enable    (agc_enable_q),
      .shift_cfg     (shift_cfg_q),
      .clip_limit    (clip_limit_q),
      .hold          (hold_q),
      .sample_time   (sample_time),
      .wr_valid      (wr_valid[s]),
      .wr_addr       (wr_addr[s]),
      .wr_data       (wr_data[s]),
      .stamp         (stream_stamp[s]),
      .running       (stream_running[s]),
      .write_pointer (write_pointer[s]),
      .agc_shift     (agc_shift[s])
    );
  end

endmodule
