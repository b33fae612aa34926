module nls_lane_array
  import nls_pkg::*;
(
  input  logic clk_core,
  input  logic core_reset,
  input  logic pass_start,
  input  logic [1:0] pass_stream,
  input  logic [12:0] pass_n0,
  input  logic [1:0] pass_ref,
  input  logic [9:0] pass_phase_step,
  input  logic [9:0] pass_tag,
  output logic pass_ready,
  output logic lanes_busy,
  input  logic cfg_ref_active,
  input  logic ref_wr_req,
  input  logic [7:0] ref_wr_addr,
  input  logic [63:0] ref_wr_data,
  output logic ref_wr_ack,
  output logic ref_wr_err,
  input  logic search_busy,
  input  logic track_busy,
  output logic rd_req,
  output logic [1:0] rd_stream,
  output logic [10:0] rd_addr,
  input  logic rd_busy,
  input  logic rd_valid,
  input  logic [63:0] rd_data,
  output logic res_valid,
  output logic [4:0] res_lane,
  output logic [12:0] res_offset,
  output logic [9:0] res_tag,
  output logic [23:0] res_i,
  output logic [23:0] res_q
);

  localparam int STAGES = 9;
  localparam int LAST_TAP = TAPS - 1;

  // passes
  logic                   pass_accept;
  logic [2:0]             pass_count;
  logic                   pass_done;
  logic                   queued_valid;
  logic                   queued_feed;
  logic [1:0]             queued_stream;
  logic [12:0]            queued_n0;
  logic [1:0]             queued_ref;
  logic [9:0]             queued_step;
  logic [9:0]             queued_tag;
  logic                   queued_memory;
  logic                   active_valid;
  logic                   active_feed;
  logic [1:0]             active_stream;
  logic [12:0]            active_n0;
  logic [1:0]             active_ref;
  logic [9:0]             active_step;
  logic [9:0]             active_tag;
  logic                   active_memory;
  logic [6:0]             active_tap;
  logic [9:0]             active_phase;
  logic                   take_next;
  logic                   issue_active;
  logic                   issue_final;
  logic [12:0]            drain_n0;
  logic [9:0]             drain_tag;

  // feeder
  logic                   shadow_start;
  logic                   shadow_release;
  logic                   shadow_free;
  logic                   shadow_full;
  logic [LANES-1:0][15:0] shadow_line;
  logic                   feed_start;
  logic                   feed_pick_active;
  logic                   feed_pick_queued;
  logic                   feed_idle;
  logic                   feed_ready;
  logic                   feed_pop;
  logic [15:0]            feed_sample;

  // tap pipeline
  logic                   issue_valid;
  logic                   issue_first;
  logic                   issue_last;
  logic [6:0]             issue_tap;
  logic [5:0]             issue_index;
  logic [1:0]             issue_ref;
  logic                   issue_memory;
  logic [STAGES:1]        stage_valid;
  logic [STAGES-1:1]      stage_first;
  logic [STAGES:1]        stage_last;

  // reference memories
  logic                   reference_read;
  logic [1:0]             read_ce;
  logic [6:0]             read_addr;
  logic                   write_idle;
  logic                   write_armed;
  logic                   write_memory;
  logic                   write_refused;
  logic                   write_go;
  logic [1:0]             memory_pending;
  logic [1:0]             memory_ce;
  logic [1:0]             memory_we;
  logic [1:0][6:0]        memory_addr;
  logic [1:0][63:0]       memory_rdata;

  // rotator
  logic                   reference_fresh;
  logic                   reference_memory;
  logic [1:0]             reference_slot;
  logic signed [7:0]      rotation_cos;
  logic signed [7:0]      rotation_sin_negated;
  logic [63:0]            reference_word;
  logic [63:0]            reference_held;
  logic signed [7:0]      tap_i;
  logic signed [7:0]      tap_q;
  logic signed [7:0]      tap_cos;
  logic signed [7:0]      tap_sin_negated;
  logic signed [16:0]     rotated_i;
  logic signed [16:0]     rotated_q;
  logic signed [7:0]      rb_i;
  logic                   unused_rotated_low;
  logic signed [7:0]      rb_q;

  // lanes
  logic [LANES-1:0][15:0]         line;
  logic                           result_active;
  logic                           result_load;
  logic                           result_shift;
  logic [LANES:0][ACC_BITS-1:0]   chain_i;
  logic [LANES:0][ACC_BITS-1:0]   chain_q;

  function automatic logic [15:0] rotation_entry(input logic [5:0] index);
    case (index)
      6'd0: rotation_entry = {8'sd127, 8'sd0};
      6'd1: rotation_entry = {8'sd126, 8'sd12};
      6'd2: rotation_entry = {8'sd125, 8'sd25};
      6'd3: rotation_entry = {8'sd122, 8'sd37};
      6'd4: rotation_entry = {8'sd117, 8'sd49};
      6'd5: rotation_entry = {8'sd112, 8'sd60};
      6'd6: rotation_entry = {8'sd106, 8'sd71};
      6'd7: rotation_entry = {8'sd98, 8'sd81};
      6'd8: rotation_entry = {8'sd90, 8'sd90};
      6'd9: rotation_entry = {8'sd81, 8'sd98};
      6'd10: rotation_entry = {8'sd71, 8'sd106};
      6'd11: rotation_entry = {8'sd60, 8'sd112};
      6'd12: rotation_entry = {8'sd49, 8'sd117};
      6'd13: rotation_entry = {8'sd37, 8'sd122};
      6'd14: rotation_entry = {8'sd25, 8'sd125};
      6'd15: rotation_entry = {8'sd12, 8'sd126};
      6'd16: rotation_entry = {8'sd0, 8'sd127};
      6'd17: rotation_entry = {-8'sd12, 8'sd126};
      6'd18: rotation_entry = {-8'sd25, 8'sd125};
      6'd19: rotation_entry = {-8'sd37, 8'sd122};
      6'd20: rotation_entry = {-8'sd49, 8'sd117};
      6'd21: rotation_entry = {-8'sd60, 8'sd112};
      6'd22: rotation_entry = {-8'sd71, 8'sd106};
      6'd23: rotation_entry = {-8'sd81, 8'sd98};
      6'd24: rotation_entry = {-8'sd90, 8'sd90};
      6'd25: rotation_entry = {-8'sd98, 8'sd81};
      6'd26: rotation_entry = {-8'sd106, 8'sd71};
      6'd27: rotation_entry = {-8'sd112, 8'sd60};
      6'd28: rotation_entry = {-8'sd117, 8'sd49};
      6'd29: rotation_entry = {-8'sd122, 8'sd37};
      6'd30: rotation_entry = {-8'sd125, 8'sd25};
      6'd31: rotation_entry = {-8'sd126, 8'sd12};
      6'd32: rotation_entry = {-8'sd127, 8'sd0};
      6'd33: rotation_entry = {-8'sd126, -8'sd12};
      6'd34: rotation_entry = {-8'sd125, -8'sd25};
      6'd35: rotation_entry = {-8'sd122, -8'sd37};
      6'd36: rotation_entry = {-8'sd117, -8'sd49};
      6'd37: rotation_entry = {-8'sd112, -8'sd60};
      6'd38: rotation_entry = {-8'sd106, -8'sd71};
      6'd39: rotation_entry = {-8'sd98, -8'sd81};
      6'd40: rotation_entry = {-8'sd90, -8'sd90};
      6'd41: rotation_entry = {-8'sd81, -8'sd98};
      6'd42: rotation_entry = {-8'sd71, -8'sd106};
      6'd43: rotation_entry = {-8'sd60, -8'sd112};
      6'd44: rotation_entry = {-8'sd49, -8'sd117};
      6'd45: rotation_entry = {-8'sd37, -8'sd122};
      6'd46: rotation_entry = {-8'sd25, -8'sd125};
      6'd47: rotation_entry = {-8'sd12, -8'sd126};
      6'd48: rotation_entry = {8'sd0, -8'sd127};
      6'd49: rotation_entry = {8'sd12, -8'sd126};
      6'd50: rotation_entry = {8'sd25, -8'sd125};
      6'd51: rotation_entry = {8'sd37, -8'sd122};
      6'd52: rotation_entry = {8'sd49, -8'sd117};
      6'd53: rotation_entry = {8'sd60, -8'sd112};
      6'd54: rotation_entry = {8'sd71, -8'sd106};
      6'd55: rotation_entry = {8'sd81, -8'sd98};
      6'd56: rotation_entry = {8'sd90, -8'sd90};
      6'd57: rotation_entry = {8'sd98, -8'sd81};
      6'd58: rotation_entry = {8'sd106, -8'sd71};
      6'd59: rotation_entry = {8'sd112, -8'sd60};
      6'd60: rotation_entry = {8'sd117, -8'sd49};
      6'd61: rotation_entry = {8'sd122, -8'sd37};
      6'd62: rotation_entry = {8'sd125, -8'sd25};
      6'd63: rotation_entry = {8'sd126, -8'sd12};
      default: rotation_entry = '0;
    endcase
  endfunction

  function automatic logic signed [7:0] saturate(input logic signed [9:0] scaled);
    if (scaled > 10'sd127) begin
      saturate = 8'sd127;
    end else if (scaled < -10'sd128) begin
      saturate = -8'sd128;
    end else begin
      saturate = scaled[7:0];
    end
  endfunction

  // pass queue
  assign pass_ready = ~queued_valid;
  assign pass_accept = pass_start & ~queued_valid;
  assign take_next = ~active_valid & queued_valid & shadow_full;

  // a tap issues only once its sample is in the fifo, so a late fetch
  // leaves a bubble in the pipeline rather than a stale sample in the line
  assign issue_active = active_valid & feed_ready;
  assign issue_final = issue_active & (active_tap == 7'(LAST_TAP));

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      queued_valid <= 1'b0;
      queued_feed <= 1'b0;
    end else if (pass_accept) begin
      queued_valid <= 1'b1;
      queued_feed <= 1'b0;
    end else begin
      if (take_next) begin
        queued_valid <= 1'b0;
      end
      if (feed_start & feed_pick_queued) begin
        queued_feed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pass_accept) begin
      queued_stream <= pass_stream;
      queued_n0 <= pass_n0;
      queued_ref <= pass_ref;
      queued_step <= pass_phase_step;
      queued_tag <= pass_tag;
      queued_memory <= cfg_ref_active;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      active_valid <= 1'b0;
      active_feed <= 1'b0;
    end else if (take_next) begin
      active_valid <= 1'b1;
      active_feed <= queued_feed | (feed_start & feed_pick_queued);
    end else begin
      if (issue_final) begin
        active_valid <= 1'b0;
      end
      if (feed_start & feed_pick_active) begin
        active_feed <= 1'b1;
      end
    end
  end

  // tap 0 is issued from the queue, so the active pass holds taps 1 to 127
  always_ff @(posedge clk_core) begin
    if (take_next) begin
      active_stream <= queued_stream;
      active_n0 <= queued_n0;
      active_ref <= queued_ref;
      active_step <= queued_step;
      active_tag <= queued_tag;
      active_memory <= queued_memory;
      active_tap <= 7'd1;
      active_phase <= queued_step;
    end else if (issue_active) begin
      active_tap <= active_tap + 7'd1;
      active_phase <= active_phase + active_step;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_final) begin
      drain_n0 <= active_n0;
      drain_tag <= active_tag;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count + 3'(pass_accept) - 3'(pass_done);
    end
  end

  assign lanes_busy = pass_count != '0;

  // sample feeder
  assign shadow_start = shadow_free & queued_valid;
  assign feed_pick_active = active_valid & ~active_feed;
  assign feed_pick_queued = ~feed_pick_active & queued_valid & ~queued_feed;
  assign feed_start = feed_idle & (feed_pick_active | feed_pick_queued);
  assign shadow_release = stage_valid[5] & stage_first[5];
  assign feed_pop = stage_valid[5] & ~stage_first[5];

  nls_lane_feeder u_feeder (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .shadow_start   (shadow_start),
    .shadow_stream  (queued_stream),
    .shadow_n0      (queued_n0),
    .shadow_take    (take_next),
    .shadow_release (shadow_release),
    .shadow_free    (shadow_free),
    .shadow_full    (shadow_full),
    .shadow_line    (shadow_line),
    .feed_start     (feed_start),
    .feed_stream    (feed_pick_active ? active_stream : queued_stream),
    .feed_n0        (feed_pick_active ? active_n0 : queued_n0),
    .feed_idle      (feed_idle),
    .feed_reserve   (issue_active),
    .feed_ready     (feed_ready),
    .feed_pop       (feed_pop),
    .feed_sample    (feed_sample),
    .rd_req         (rd_req),
    .rd_stream      (rd_stream),
    .rd_addr        (rd_addr),
    .rd_busy        (rd_busy),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  // tap issue
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= take_next | issue_active;
    end
  end

  always_ff @(posedge clk_core) begin
    issue_first <= take_next;
    issue_last <= ~take_next & (active_tap == 7'(LAST_TAP));
    issue_tap <= take_next ? '0 : active_tap;
    issue_index <= take_next ? '0 : active_phase[9:4];
    issue_ref <= take_next ? queued_ref : active_ref;
    issue_memory <= take_next ? queued_memory : active_memory;
  end

  // tap control along the pipeline
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    stage_first <= {stage_first[STAGES-2:1], issue_first};
    stage_last <= {stage_last[STAGES-1:1], issue_last};
  end

  // reference reads, one word every four taps
  assign reference_read = issue_valid & (issue_tap[1:0] == 2'd0);
  assign read_addr = {issue_ref, issue_tap[6:2]};

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      read_ce[memory] = reference_read & (issue_memory == 1'(memory));
    end
  end

  // memories still to be read by a queued, running or issued pass
  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      memory_pending[memory] = (queued_valid & (queued_memory == 1'(memory)))
                             | (active_valid & (active_memory == 1'(memory)))
                             | (issue_valid & (issue_memory == 1'(memory)));
    end
  end

  // reference writes
  // A write to REF's memory is refused while a search or round runs, and a
  // write to the other memory waits until no pass that started on it is
  // left, since REF may have moved during the pass. New passes take REF's
  // memory and REF cannot change before the write is answered, so the wait
  // ends.
  assign write_refused = (ref_wr_addr[7] == cfg_ref_active) & (search_busy | track_busy);
  assign write_go = write_armed & ~memory_pending[write_memory];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_idle <= 1'b1;
      write_armed <= 1'b0;
      ref_wr_ack <= 1'b0;
      ref_wr_err <= 1'b0;
    end else begin
      ref_wr_ack <= write_go;
      ref_wr_err <= write_idle & ref_wr_req & write_refused;
      if (write_idle) begin
        write_idle <= ~ref_wr_req;
        write_armed <= ref_wr_req & ~write_refused;
      end else if (write_armed) begin
        write_armed <= ~write_go;
      end else begin
        write_idle <= ~ref_wr_req;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_idle) begin
      write_memory <= ref_wr_addr[7];
    end
  end

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      memory_we[memory] = write_go & (write_memory == 1'(memory));
      memory_ce[memory] = read_ce[memory] | memory_we[memory];
      memory_addr[memory] = memory_we[memory] ? ref_wr_addr[6:0] : read_addr;
    end
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_ref
    nls_sram_128x64 u_ref (
      .clk   (clk_core),
      .ce    (memory_ce[memory]),
      .we    (memory_we[memory]),
      .addr  (memory_addr[memory]),
      .wdata (ref_wr_data),
      .rdata (memory_rdata[memory])
    );
  end

  // rotator table
  always_ff @(posedge clk_core) begin
    reference_fresh <= reference_read;
    reference_memory <= issue_memory;
    reference_slot <= issue_tap[1:0];
    rotation_cos <= rotation_entry(issue_index)[15:8];
    rotation_sin_negated <= -rotation_entry(issue_index)[7:0];
  end

  // reference tap
  assign reference_word = reference_fresh ? memory_rdata[reference_memory] : reference_held;

  always_ff @(posedge clk_core) begin
    reference_held <= reference_word;
    tap_i <= reference_word[16*reference_slot +: 8];
    tap_q <= reference_word[16*reference_slot + 8 +: 8];
    tap_cos <= rotation_cos;
    tap_sin_negated <= rotation_sin_negated;
  end

  // r (C + jS) as r conj(C - jS)
  nls_lane_cmul u_rotator (
    .clk       (clk_core),
    .a_i       (tap_i),
    .a_q       (tap_q),
    .b_i       (tap_cos),
    .b_q       (tap_sin_negated),
    .product_i (rotated_i),
    .product_q (rotated_q)
  );

  // the low bits fall to the >>> 7
  assign unused_rotated_low = ^{rotated_i[6:0], rotated_q[6:0]};

  always_ff @(posedge clk_core) begin
    rb_i <= saturate(rotated_i[16:7]);
    rb_q <= saturate(rotated_q[16:7]);
  end

  // delay line
  always_ff @(posedge clk_core) begin
    if (shadow_release) begin
      line <= shadow_line;
    end else if (feed_pop) begin
      line <= {feed_sample, line[LANES-1:1]};
    end
  end

  // lanes
  assign chain_i[LANES] = '0;
  assign chain_q[LANES] = '0;
  assign result_load = stage_valid[9] & stage_last[9];
  assign result_shift = result_active;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nls_lane_mac u_mac (
      .clk          (clk_core),
      .sample       (line[lane]),
      .ref_i        (rb_i),
      .ref_q        (rb_q),
      .sum_valid    (stage_valid[7]),
      .sum_first    (stage_first[7]),
      .result_load  (result_load),
      .result_shift (result_shift),
      .next_i       (chain_i[lane+1]),
      .next_q       (chain_q[lane+1]),
      .result_i     (chain_i[lane]),
      .result_q     (chain_q[lane])
    );
  end

  // results, lane 0 first
  assign pass_done = result_active & (res_lane == 5'(LANES - 1));

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      result_active <= 1'b0;
      res_lane <= '0;
      res_offset <= '0;
      res_tag <= '0;
    end else if (result_load) begin
      result_active <= 1'b1;
      res_lane <= '0;
      res_offset <= drain_n0;
      res_tag <= drain_tag;
    end else if (result_active) begin
      result_active <= ~pass_done;
      res_lane <= res_lane + 5'd1;
      res_offset <= res_offset + 13'd1;
    end
  end

  assign res_valid = result_active;
  assign res_i = result_active ? chain_i[0] : '0;
  assign res_q = result_active ? chain_q[0] : '0;

endmodule
