module nls_search
  import nls_pkg::*;
(
  input  logic clk_core,
  input  logic core_reset,
  input  logic cmd_search_start,
  input  logic cmd_track_start,
  input  logic cfg_search_rat,
  input  logic [12:0] cfg_search_n0,
  input  logic [16:0] cfg_search_count,
  input  logic [9:0] cfg_bin_step,
  input  logic [7:0] cfg_track_enable,
  input  logic [7:0] cfg_freq_omit,
  input  logic [1:0][12:0] cfg_symbol_gap,
  input  logic [7:0][12:0] track_centre,
  input  logic [7:0][1:0] track_root,
  input  logic [7:0][2:0] track_bin,
  output logic [7:0] round_freq_omit,
  output logic pass_start,
  output logic [1:0] pass_stream,
  output logic [12:0] pass_n0,
  output logic [1:0] pass_ref,
  output logic [9:0] pass_phase_step,
  output logic [9:0] pass_tag,
  input  logic pass_ready,
  input  logic lanes_busy,
  output logic search_busy,
  output logic search_done,
  output logic track_busy,
  output logic track_done
);

  localparam int TRACK_PASSES = (WINDOW + LANES - 1) / LANES;
  localparam logic [12:0] LANE_STEP = 13'(LANES);
  localparam logic [12:0] HALF_WINDOW = 13'(WINDOW / 2);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ISSUE,
    DRAIN
  } state_t;

  state_t      state;
  logic        tracking;
  logic        pass_pending;
  logic        pass_taken;
  logic        last_pass;
  logic        busy_seen;
  logic        start_search;
  logic        start_track;

  // latched settings
  logic        search_rat;
  logic [16:0] search_count;
  logic [9:0]  bin_step;
  logic [7:0][12:0] round_centre;
  logic [7:0][1:0]  round_root;
  logic [7:0][2:0]  round_bin;
  logic [1:0][12:0] round_gap;

  // search position
  logic [16:0] block_offset;
  logic [12:0] block_n0;
  logic [4:0]  hypothesis;
  logic [2:0]  search_bin;
  logic [1:0]  search_root;
  logic        search_antenna;
  logic        last_hypothesis;
  logic [16:0] next_block_offset;

  // tracking position
  logic [7:0]  peaks_left;
  logic [2:0]  peak;
  logic [1:0]  slot;
  logic [3:0]  pass_index;
  logic [12:0] window_offset;
  logic        last_slot_pass;
  logic        last_peak;
  logic [7:0]  peak_mask;

  // pass parameters
  logic [2:0]  next_bin;
  logic [9:0]  next_phase_step;
  logic [1:0]  next_stream;
  logic [12:0] next_n0;
  logic [1:0]  next_ref;
  logic [9:0]  next_tag;

  assign start_search = cmd_search_start & ~search_busy & ~track_busy;
  assign start_track = cmd_track_start & ~cmd_search_start & ~search_busy & ~track_busy;

  assign pass_start = pass_pending & pass_ready;
  assign pass_taken = pass_start;

  // lowest enabled peak still to run
  always_comb begin
    peak = 3'd0;
    for (int t = PEAKS - 1; t >= 0; t--) begin
      if (peaks_left[t]) begin
        peak = 3'(t);
      end
    end
  end

  always_comb begin
    peak_mask = '0;
    peak_mask[peak] = 1'b1;
  end

  assign last_peak = (peaks_left & ~peak_mask) == '0;
  assign last_slot_pass = pass_index == 4'(TRACK_PASSES - 1);
  assign last_hypothesis = hypothesis == 5'(HYPOTHESES - 1);
  assign next_block_offset = block_offset + 17'(LANES);

  always_comb begin
    if (tracking) begin
      last_pass = last_peak & (slot == 2'd3) & last_slot_pass;
    end else begin
      last_pass = last_hypothesis & (next_block_offset >= search_count);
    end
  end

  // next pass parameters
  always_comb begin
    if (tracking) begin
      next_bin = round_bin[peak];
      next_stream = {peak[2], slot[1]};
      next_n0 = round_centre[peak] - HALF_WINDOW + window_offset;
      next_ref = slot[0] ? 2'd3 : round_root[peak];
      next_tag = {1'b1, peak, slot, pass_index};
    end else begin
      next_bin = search_bin;
      next_stream = {search_rat, search_antenna};
      next_n0 = block_n0;
      next_ref = search_root;
      next_tag = {5'd0, hypothesis};
    end
  end

  nls_search_phase u_phase (
    .bin        (next_bin),
    .bin_step   (bin_step),
    .phase_step (next_phase_step)
  );

  // sequencer
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state <= IDLE;
      tracking <= 1'b0;
      pass_pending <= 1'b0;
      busy_seen <= 1'b0;
      search_busy <= 1'b0;
      track_busy <= 1'b0;
      search_done <= 1'b0;
      track_done <= 1'b0;
    end else begin
      search_done <= 1'b0;
      track_done <= 1'b0;

      case (state)
        IDLE: begin
          if (start_search) begin
            tracking <= 1'b0;
            search_busy <= 1'b1;
            state <= SETUP;
          end else if (start_track) begin
            tracking <= 1'b1;
            track_busy <= 1'b1;
            state <= SETUP;
          end
        end

        // a search without offsets or a round without peaks issues nothing
        SETUP: begin
          if (tracking ? (peaks_left == '0) : (search_count == '0)) begin
            busy_seen <= 1'b1;
            state <= DRAIN;
          end else begin
            pass_pending <= 1'b1;
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (pass_taken) begin
            pass_pending <= 1'b0;
            busy_seen <= 1'b0;
            state <= last_pass ? DRAIN : SETUP;
          end
        end

        // the last result has gone once lanes_busy falls after the last pass
        DRAIN: begin
          if (lanes_busy) begin
            busy_seen <= 1'b1;
          end
          if (busy_seen & ~lanes_busy) begin
            search_busy <= 1'b0;
            track_busy <= 1'b0;
            search_done <= ~tracking;
            track_done <= tracking;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // settings taken at the start
  always_ff @(posedge clk_core) begin
    if (start_search | start_track) begin
      search_rat <= cfg_search_rat;
      search_count <= cfg_search_count;
      bin_step <= cfg_bin_step;
    end
    if (start_track) begin
      round_centre <= track_centre;
      round_root <= track_root;
      round_bin <= track_bin;
      round_gap <= cfg_symbol_gap;
      round_freq_omit <= cfg_freq_omit;
    end
  end

  // search counters
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      block_offset <= '0;
      block_n0 <= '0;
      hypothesis <= '0;
      search_bin <= '0;
      search_root <= '0;
      search_antenna <= 1'b0;
    end else if (start_search) begin
      block_offset <= '0;
      block_n0 <= cfg_search_n0;
      hypothesis <= '0;
      search_bin <= '0;
      search_root <= '0;
      search_antenna <= 1'b0;
    end else if (pass_taken & ~tracking) begin
      if (last_hypothesis) begin
        hypothesis <= '0;
        block_offset <= next_block_offset;
        block_n0 <= block_n0 + LANE_STEP;
      end else begin
        hypothesis <= hypothesis + 5'd1;
      end
      if (search_bin == 3'(BINS - 1)) begin
        search_bin <= '0;
        if (search_root == 2'(ROOTS - 1)) begin
          search_root <= '0;
          search_antenna <= ~search_antenna;
        end else begin
          search_root <= search_root + 2'd1;
        end
      end else begin
        search_bin <= search_bin + 3'd1;
      end
    end
  end

  // tracking counters
  // The reference-3 slots start their window one symbol gap after the
  // root's. The gap is loaded into the window offset as such a slot begins,
  // so that the issue path keeps its single add.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      peaks_left <= '0;
      slot <= '0;
      pass_index <= '0;
      window_offset <= '0;
    end else if (start_track) begin
      peaks_left <= cfg_track_enable;
      slot <= '0;
      pass_index <= '0;
      window_offset <= '0;
    end else if (pass_taken & tracking) begin
      if (last_slot_pass) begin
        pass_index <= '0;
        window_offset <= slot[0] ? 13'd0 : round_gap[peak[2]];
        slot <= slot + 2'd1;
        if (slot == 2'd3) begin
          peaks_left <= peaks_left & ~peak_mask;
        end
      end else begin
        pass_index <= pass_index + 4'd1;
        window_offset <= window_offset + LANE_STEP;
      end
    end
  end

  // pass registers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pass_stream <= '0;
      pass_n0 <= '0;
      pass_ref <= '0;
      pass_phase_step <= '0;
      pass_tag <= '0;
    end else if (state == SETUP) begin
      pass_stream <= next_stream;
      pass_n0 <= next_n0;
      pass_ref <= next_ref;
      pass_phase_step <= next_phase_step;
      pass_tag <= next_tag;
    end
  end

endmodule
