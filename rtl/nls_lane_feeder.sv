module nls_lane_feeder
  import nls_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    core_reset,

  // shadow line of the queued pass
  input  logic                    shadow_start,
  input  logic [1:0]              shadow_stream,
  input  logic [12:0]             shadow_n0,
  input  logic                    shadow_take,
  input  logic                    shadow_release,
  output logic                    shadow_free,
  output logic                    shadow_full,
  output logic [LANES-1:0][15:0]  shadow_line,

  // samples shifted in during a pass
  input  logic                    feed_start,
  input  logic [1:0]              feed_stream,
  input  logic [12:0]             feed_n0,
  output logic                    feed_idle,
  input  logic                    feed_reserve,
  output logic                    feed_ready,
  input  logic                    feed_pop,
  output logic [15:0]             feed_sample,

  // capture buffer reads
  output logic                    rd_req,
  output logic [1:0]              rd_stream,
  output logic [10:0]             rd_addr,
  input  logic                    rd_busy,
  input  logic                    rd_valid,
  input  logic [63:0]             rd_data
);

  localparam int SHADOW_WORDS = (LANES + 6) / 4;
  localparam int FEED_SAMPLES = TAPS - 1;
  localparam int DEPTH = 32;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int TAGS = 4;
  localparam int SHADOW_BITS = $clog2(SHADOW_WORDS + 1);

  typedef enum logic [1:0] {
    SHADOW_FREE,
    SHADOW_FETCH,
    SHADOW_FULL,
    SHADOW_LOADING
  } shadow_state_t;

  typedef struct packed {
    logic       shadow;
    logic [2:0] index;
    logic [2:0] count;
  } tag_t;

  shadow_state_t                       shadow_state;
  logic [1:0]                          shadow_stream_q;
  logic [10:0]                         shadow_base;
  logic [1:0]                          shadow_offset;
  logic [SHADOW_BITS-1:0]              shadow_requested;
  logic [SHADOW_BITS-1:0]              shadow_received;
  logic [SHADOW_WORDS-1:0][63:0]       shadow_words;
  logic [4*SHADOW_WORDS-1:0][15:0]     shadow_samples;

  logic [12:0]                         feed_first;
  logic [1:0]                          feed_stream_q;
  logic [10:0]                         feed_addr;
  logic [1:0]                          feed_offset;
  logic [7:0]                          feed_left;
  logic [2:0]                          feed_count;

  logic [DEPTH-1:0][15:0]              fifo;
  logic [POINTER_BITS-1:0]             write_pointer;
  logic [POINTER_BITS-1:0]             read_pointer;
  logic [POINTER_BITS:0]               allocated;
  logic [POINTER_BITS:0]               credit;

  logic [TAGS-1:0]                     tag_queue_shadow;
  logic [TAGS-1:0][2:0]                tag_queue_index;
  logic [TAGS-1:0][2:0]                tag_queue_count;
  logic [1:0]                          tag_head;
  logic [1:0]                          tag_tail;
  logic [2:0]                          tag_used;
  tag_t                                tag_new;
  tag_t                                tag_out;

  logic                                feed_want;
  logic                                shadow_want;
  logic                                issue_feed;
  logic                                issue_shadow;
  logic                                returned_feed;
  logic                                returned_shadow;
  logic [3:0][1:0]                     returned_position;
  logic [3:0][15:0]                    returned_samples;

  // request choice, feed first
  assign feed_count = (feed_left < 8'(4 - feed_offset)) ? feed_left[2:0] : 3'(4 - feed_offset);
  assign feed_want = (feed_left != '0) & (allocated <= (POINTER_BITS+1)'(DEPTH - 4));
  assign shadow_want = (shadow_state == SHADOW_FETCH) & (shadow_requested != SHADOW_BITS'(SHADOW_WORDS));
  assign issue_feed = ~rd_req & (tag_used != 3'(TAGS)) & feed_want;
  assign issue_shadow = ~rd_req & (tag_used != 3'(TAGS)) & ~feed_want & shadow_want;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rd_req <= 1'b0;
      rd_stream <= '0;
      rd_addr <= '0;
    end else if (issue_feed) begin
      rd_req <= 1'b1;
      rd_stream <= feed_stream_q;
      rd_addr <= feed_addr;
    end else if (issue_shadow) begin
      rd_req <= 1'b1;
      rd_stream <= shadow_stream_q;
      rd_addr <= shadow_base + 11'(shadow_requested);
    end else if (~rd_busy) begin
      rd_req <= 1'b0;
    end
  end

  // tags of requests in flight
  always_comb begin
    tag_new.shadow = issue_shadow;
    tag_new.index = issue_shadow ? 3'(shadow_requested) : {1'b0, feed_offset};
    tag_new.count = feed_count;
    tag_out.shadow = tag_queue_shadow[tag_head];
    tag_out.index = tag_queue_index[tag_head];
    tag_out.count = tag_queue_count[tag_head];
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_used <= '0;
      tag_queue_shadow <= '0;
    end else begin
      if (issue_feed | issue_shadow) begin
        tag_queue_shadow[tag_tail] <= tag_new.shadow;
        tag_tail <= tag_tail + 2'd1;
      end
      if (rd_valid) begin
        tag_head <= tag_head + 2'd1;
      end
      tag_used <= tag_used + 3'(issue_feed | issue_shadow) - 3'(rd_valid);
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_feed | issue_shadow) begin
      tag_queue_index[tag_tail] <= tag_new.index;
      tag_queue_count[tag_tail] <= tag_new.count;
    end
  end

  assign returned_feed = rd_valid & ~tag_out.shadow;
  assign returned_shadow = rd_valid & tag_out.shadow;

  // feed fetch
  assign feed_first = feed_n0 + 13'(LANES);
  assign feed_idle = feed_left == '0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      feed_left <= '0;
    end else if (feed_start) begin
      feed_left <= 8'(FEED_SAMPLES);
    end else if (issue_feed) begin
      feed_left <= feed_left - 8'(feed_count);
    end
  end

  always_ff @(posedge clk_core) begin
    if (feed_start) begin
      feed_stream_q <= feed_stream;
      feed_addr <= feed_first[12:2];
      feed_offset <= feed_first[1:0];
    end else if (issue_feed) begin
      feed_addr <= feed_addr + 11'd1;
      feed_offset <= '0;
    end
  end

  // sample fifo
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      returned_position[slot] = 2'(slot) + tag_out.index[1:0];
      returned_samples[slot] = rd_data[16*returned_position[slot] +: 16];
    end
  end

  always_ff @(posedge clk_core) begin
    if (returned_feed) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (3'(slot) < tag_out.count) begin
          fifo[write_pointer + POINTER_BITS'(slot)] <= returned_samples[slot];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      allocated <= '0;
      credit <= '0;
    end else begin
      if (returned_feed) begin
        write_pointer <= write_pointer + POINTER_BITS'(tag_out.count);
      end
      if (feed_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      allocated <= allocated + (issue_feed ? (POINTER_BITS+1)'(feed_count) : '0) - (POINTER_BITS+1)'(feed_pop);
      credit <= credit + (returned_feed ? (POINTER_BITS+1)'(tag_out.count) : '0) - (POINTER_BITS+1)'(feed_reserve);
    end
  end

  assign feed_ready = credit != '0;
  assign feed_sample = fifo[read_pointer];

  // shadow line
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      shadow_state <= SHADOW_FREE;
      shadow_requested <= '0;
      shadow_received <= '0;
    end else begin
      case (shadow_state)
        SHADOW_FREE: begin
          if (shadow_start) begin
            shadow_state <= SHADOW_FETCH;
            shadow_requested <= '0;
            shadow_received <= '0;
          end
        end
        SHADOW_FETCH: begin
          if (issue_shadow) begin
            shadow_requested <= shadow_requested + 1'b1;
          end
          if (returned_shadow) begin
            shadow_received <= shadow_received + 1'b1;
            if (shadow_received == SHADOW_BITS'(SHADOW_WORDS - 1)) begin
              shadow_state <= SHADOW_FULL;
            end
          end
        end
        SHADOW_FULL: begin
          if (shadow_take) begin
            shadow_state <= SHADOW_LOADING;
          end
        end
        default: begin
          if (shadow_release) begin
            shadow_state <= SHADOW_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (shadow_start & (shadow_state == SHADOW_FREE)) begin
      shadow_stream_q <= shadow_stream;
      shadow_base <= shadow_n0[12:2];
      shadow_offset <= shadow_n0[1:0];
    end
    if (returned_shadow) begin
      shadow_words[tag_out.index] <= rd_data;
    end
  end

  assign shadow_free = shadow_state == SHADOW_FREE;
  assign shadow_full = shadow_state == SHADOW_FULL;
  assign shadow_samples = shadow_words;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shadow_line[lane] = shadow_samples[lane + 32'(shadow_offset)];
    end
  end

endmodule
