module nls_ingress_stream (
  input  logic        clk_d2,
  input  logic        d2_reset,
  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic        enable,
  input  logic        agc_enable,
  input  logic [3:0]  shift_cfg,
  input  logic [5:0]  clip_limit,
  input  logic        hold,
  input  logic [31:0] sample_time,
  output logic        wr_valid,
  output logic [10:0] wr_addr,
  output logic [63:0] wr_data,
  output logic [31:0] stamp,
  output logic        running,
  output logic [12:0] write_pointer,
  output logic [3:0]  agc_shift
);

  logic              start;
  logic              take;
  logic [2:0]        group_index;
  logic [2:0]        group_count;
  logic              decimate_strobe;
  logic              comb_strobe;
  logic              agc_strobe;
  logic              pack;
  logic [15:0]       decimated_i;
  logic [15:0]       decimated_q;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic              clip_i;
  logic              clip_q;
  logic signed [7:0] sat_i;
  logic signed [7:0] sat_q;
  logic              large_i;
  logic              large_q;
  logic [7:0]        out_i;
  logic [7:0]        out_q;
  logic              out_clip;
  logic              out_large;
  logic [6:0]        clip_count;
  logic              large_seen;
  logic [6:0]        clip_total;
  logic              large_total;
  logic              block_end;
  logic [1:0]        slot;

  // stream start and sample take
  assign start = enable & sample_valid & ~running;
  assign take = enable & sample_valid;
  assign group_index = start ? 3'd0 : group_count;

  // stage strobes are dropped while the stream is disabled, so that nothing
  // of an earlier run is still in flight when the stream restarts
  always_ff @(posedge clk_d2) begin
    if (d2_reset) begin
      running <= 1'b0;
      stamp <= '0;
      group_count <= '0;
      decimate_strobe <= 1'b0;
      comb_strobe <= 1'b0;
      agc_strobe <= 1'b0;
    end else begin
      if (!enable) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
      if (start) begin
        stamp <= sample_time;
      end
      if (take) begin
        group_count <= group_index + 3'd1;
      end
      decimate_strobe <= take & (group_index == 3'd7);
      comb_strobe <= decimate_strobe & enable;
      agc_strobe <= comb_strobe & enable;
    end
  end

  // decimation
  nls_ingress_cic u_cic_i (
    .clk_d2     (clk_d2),
    .clear      (start),
    .integrate  (take),
    .comb_first (decimate_strobe),
    .comb_last  (comb_strobe),
    .sample     (sample[15:0]),
    .decimated  (decimated_i)
  );

  nls_ingress_cic u_cic_q (
    .clk_d2     (clk_d2),
    .clear      (start),
    .integrate  (take),
    .comb_first (decimate_strobe),
    .comb_last  (comb_strobe),
    .sample     (sample[31:16]),
    .decimated  (decimated_q)
  );

  // scale and saturate
  assign scaled_i = $signed(decimated_i) >>> agc_shift;
  assign scaled_q = $signed(decimated_q) >>> agc_shift;
  assign clip_i = (scaled_i > 16'sd127) || (scaled_i < -16'sd128);
  assign clip_q = (scaled_q > 16'sd127) || (scaled_q < -16'sd128);
  assign sat_i = clip_i ? (scaled_i[15] ? -8'sd128 : 8'sd127) : scaled_i[7:0];
  assign sat_q = clip_q ? (scaled_q[15] ? -8'sd128 : 8'sd127) : scaled_q[7:0];
  assign large_i = (sat_i >= 8'sd32) || (sat_i <= -8'sd32);
  assign large_q = (sat_q >= 8'sd32) || (sat_q <= -8'sd32);

  always_ff @(posedge clk_d2) begin
    if (comb_strobe) begin
      out_i <= sat_i;
      out_q <= sat_q;
      out_clip <= clip_i | clip_q;
      out_large <= large_i | large_q;
    end
  end

  // block statistics
  assign pack = agc_strobe & enable;
  assign slot = write_pointer[1:0];
  assign block_end = write_pointer[5:0] == 6'd63;
  assign clip_total = clip_count + {6'd0, out_clip};
  assign large_total = large_seen | out_large;

  // packing and write pulse
  always_ff @(posedge clk_d2) begin
    if (d2_reset) begin
      write_pointer <= '0;
      wr_valid <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      clip_count <= '0;
      large_seen <= 1'b0;
    end else begin
      wr_valid <= pack & (slot == 2'd3);
      if (start) begin
        write_pointer <= '0;
        clip_count <= '0;
        large_seen <= 1'b0;
      end else if (pack) begin
        write_pointer <= write_pointer + 13'd1;
        case (slot)
          2'd0: wr_data[15:0] <= {out_q, out_i};
          2'd1: wr_data[31:16] <= {out_q, out_i};
          2'd2: wr_data[47:32] <= {out_q, out_i};
          default: wr_data[63:48] <= {out_q, out_i};
        endcase
        if (slot == 2'd3) begin
          wr_addr <= write_pointer[12:2];
        end
        if (block_end) begin
          clip_count <= '0;
          large_seen <= 1'b0;
        end else begin
          clip_count <= clip_total;
          large_seen <= large_total;
        end
      end
    end
  end

  // shift adaptation
  always_ff @(posedge clk_d2) begin
    if (d2_reset) begin
      agc_shift <= '0;
    end else if (!agc_enable || start) begin
      agc_shift <= shift_cfg;
    end else if (pack && block_end && !hold) begin
      if (clip_total > {1'b0, clip_limit}) begin
        if (agc_shift < 4'd8) begin
          agc_shift <= agc_shift + 4'd1;
        end
      end else if (!large_total) begin
        if (agc_shift > 4'd0) begin
          agc_shift <= agc_shift - 4'd1;
        end
      end
    end
  end

endmodule
