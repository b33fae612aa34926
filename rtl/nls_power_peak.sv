module nls_power_peak
  import nls_pkg::*;
(
  input  logic clk_core,
  input  logic core_reset,
  input  logic d4_strobe,
  input  logic res_valid,
  input  logic [4:0] res_lane,
  input  logic [12:0] res_offset,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0] res_tag,
  input  logic [23:0] res_i,
  input  logic [23:0] res_q,
  // verilator lint_on UNUSEDSIGNAL
  input  logic cmd_search_start,
  input  logic search_busy,
  input  logic track_busy,
  input  logic cmd_power_clear,
  input  logic track_done,
  input  logic [7:0] round_freq_omit,
  input  logic rd_req,
  input  logic [11:0] rd_addr,
  output logic rd_ack,
  output logic [31:0] rd_data,
  output logic obs_valid,
  output logic obs_last,
  output logic [2:0] obs_peak,
  output logic [20:0] obs_offset,
  output logic [31:0] obs_power,
  output logic [1:0][63:0] obs_pair,
  output logic obs_counted
);

  logic search_accepted;

  // a start that the search control ignores keeps the list
  assign search_accepted = cmd_search_start & ~search_busy & ~track_busy;

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_WIDTH = 43;
  localparam logic [8:0] CENTRE_INDEX = 9'(WINDOW / 2);

  // input registers
  logic        in_valid;
  logic [9:0]  in_tag;
  logic [4:0]  in_lane;
  logic [12:0] in_offset;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic [8:0]  in_window;
  logic        in_track;
  logic [2:0]  in_peak;
  logic [1:0]  in_slot;
  logic [7:0]  in_peak_bit;
  logic signed [7:0] in_i_high;
  logic signed [7:0] in_q_high;

  // partial squares
  logic        product_valid;
  logic [9:0]  product_tag;
  logic [12:0] product_offset;
  logic [5:0]  product_window;
  logic        product_in_window;
  logic [15:0] high_i;
  logic [15:0] high_q;
  logic signed [15:0] cross_i;
  logic signed [15:0] cross_q;
  logic [15:0] low_i;
  logic [15:0] low_q;
  logic [30:0] power_sum;

  // power
  logic        power_valid;
  logic [9:0]  power_tag;
  logic [12:0] power_offset;
  logic [5:0]  power_window;
  logic        power_in_window;
  logic [30:0] power_value;
  logic        list_insert;
  logic        queue_push;
  logic [QUEUE_WIDTH-1:0] queue_entry;

  // peak list
  logic [7:0][30:0] list_power;
  logic [7:0][12:0] list_offset;
  logic [7:0][4:0]  list_hypothesis;

  // read-modify-write
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic        queue_empty;
  logic        head_clear;
  logic [2:0]  head_peak;
  logic [7:0]  head_cell;
  logic        rmw_read;
  logic        read_valid;
  logic        read_clear;
  logic [2:0]  read_peak;
  logic [7:0]  read_cell;
  logic [30:0] read_power;
  logic        old_valid;
  logic        old_clear;
  logic [2:0]  old_peak;
  logic [7:0]  old_cell;
  logic [30:0] old_power;
  logic [31:0] old_word;
  logic [31:0] prior_word;
  logic [32:0] total;
  logic        write_valid;
  logic [2:0]  write_peak;
  logic [7:0]  write_cell;
  logic [31:0] write_word;
  logic        written_valid;
  logic [2:0]  written_peak;
  logic [7:0]  written_cell;
  logic [31:0] written_word;
  logic        rmw_idle;

  // power memories
  logic [7:0]       memory_ce;
  logic [7:0]       memory_we;
  logic [7:0][7:0]  memory_addr;
  logic [7:0][31:0] memory_rdata;
  logic [7:0]       write_hit;
  logic [7:0]       read_hit;
  logic [7:0]       scan_hit;
  logic [7:0]       fabric_hit;

  // round state
  logic        round_active;
  logic [7:0]  seen;
  logic [7:0]  scan_request;
  logic [7:0]  scanned;
  logic [7:0]  scan_candidates;
  logic [7:0]  clear_pending;
  logic [7:0]  clear_active;
  logic [7:0]  omit_active;
  logic        done_pending;
  logic [7:0][3:0][31:0] centre;
  logic [7:0][12:0] window_base;

  // interpolation
  logic        scan_start;
  logic [2:0]  scan_next;
  logic [2:0]  scan_peak;
  logic        interp_busy;
  logic        interp_read;
  logic [7:0]  interp_cell;
  logic        interp_grant;
  logic        interp_done;
  logic [20:0] interp_position;
  logic [31:0] interp_power;
  logic [7:0][20:0] last_position;
  logic [7:0][31:0] last_power;

  // observations
  logic        emitting;
  logic [7:0]  emit_left;
  logic [2:0]  emit_peak;
  logic [7:0]  emit_bit;

  // result reads
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_MEMORY,
    READ_CAPTURE,
    READ_REGISTER,
    READ_HOLD
  } read_state_t;

  read_state_t read_state;
  logic [11:0] read_address;
  logic        fabric_grant;
  logic [31:0] register_word;

  // input stage
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= res_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    in_tag <= res_tag;
    in_lane <= res_lane;
    in_offset <= res_offset;
    in_i <= res_i[23:8];
    in_q <= res_q[23:8];
  end

  assign in_window = 9'(in_tag[3:0]) * 9'(LANES) + 9'(in_lane);
  assign in_track = in_valid & in_tag[9];
  assign in_peak = in_tag[8:6];
  assign in_slot = in_tag[5:4];
  assign in_i_high = in_i[15:8];
  assign in_q_high = in_q[15:8];

  always_comb begin
    in_peak_bit = '0;
    in_peak_bit[in_peak] = 1'b1;
  end

  // partial squares: x = 256 h + l with h signed and l unsigned
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    product_tag <= in_tag;
    product_offset <= in_offset;
    product_window <= in_window[5:0];
    product_in_window <= in_window < 9'(WINDOW);
    high_i <= 16'(in_i_high * in_i_high);
    high_q <= 16'(in_q_high * in_q_high);
    cross_i <= in_i_high * $signed({1'b0, in_i[7:0]});
    cross_q <= in_q_high * $signed({1'b0, in_q[7:0]});
    low_i <= in_i[7:0] * in_i[7:0];
    low_q <= in_q[7:0] * in_q[7:0];
  end

  // power sum, below 2^30 since the accumulators stay within 2^22
  assign power_sum = 31'({high_i + high_q, 16'd0}
                       + {{7{cross_i[15]}}, cross_i, 9'd0}
                       + {{7{cross_q[15]}}, cross_q, 9'd0}
                       + {16'd0, low_i}
                       + {16'd0, low_q});

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= product_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    power_tag <= product_tag;
    power_offset <= product_offset;
    power_window <= product_window;
    power_in_window <= product_in_window;
    power_value <= power_sum;
  end

  // peak list of the search
  assign list_insert = power_valid & ~power_tag[9];

  nls_power_list u_list (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .clear             (search_accepted),
    .insert_valid      (list_insert),
    .insert_power      (power_value),
    .insert_offset     (power_offset),
    .insert_hypothesis (power_tag[4:0]),
    .entry_power       (list_power),
    .entry_offset      (list_offset),
    .entry_hypothesis  (list_hypothesis)
  );

  // tracking results wait here for their memory
  // each result takes a read and a write of the single memory port, so a
  // burst of LANES results drains at half rate; 16 entries hold the backlog
  // of 28 lanes
  assign queue_push = power_valid & power_tag[9] & power_in_window;
  assign queue_entry = {clear_active[power_tag[8:6]], power_tag[8:6], power_tag[5:4], power_window, power_value};

  nls_power_queue #(
    .WIDTH (QUEUE_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .push       (queue_push),
    .push_data  (queue_entry),
    .pop        (rmw_read),
    .head       (queue_head),
    .empty      (queue_empty)
  );

  assign head_clear = queue_head[42];
  assign head_peak = queue_head[41:39];
  assign head_cell = queue_head[38:31];

  // a pending write has the port, so reads and writes alternate in threes
  assign rmw_read = ~queue_empty & ~write_valid;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      old_valid <= 1'b0;
      write_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      read_valid <= rmw_read;
      old_valid <= read_valid;
      write_valid <= old_valid;
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    read_clear <= head_clear;
    read_peak <= head_peak;
    read_cell <= head_cell;
    read_power <= queue_head[30:0];
    old_clear <= read_clear;
    old_peak <= read_peak;
    old_cell <= read_cell;
    old_power <= read_power;
    old_word <= memory_rdata[read_peak];
    write_peak <= old_peak;
    write_cell <= old_cell;
    written_peak <= write_peak;
    written_cell <= write_cell;
    written_word <= write_word;
  end

  // forward sums that were read before their cell was written
  always_comb begin
    if (write_valid & write_peak == old_peak & write_cell == old_cell) begin
      prior_word = write_word;
    end else if (written_valid & written_peak == old_peak & written_cell == old_cell) begin
      prior_word = written_word;
    end else begin
      prior_word = old_word;
    end
  end

  assign total = {1'b0, prior_word} + {2'b00, old_power};

  always_ff @(posedge clk_core) begin
    if (old_clear) begin
      write_word <= {1'b0, old_power};
    end else if (total[32]) begin
      write_word <= 32'hFFFF_FFFF;
    end else begin
      write_word <= total[31:0];
    end
  end

  assign rmw_idle = ~in_valid & ~product_valid & ~power_valid & queue_empty & ~read_valid & ~old_valid & ~write_valid;

  // memory ports: sums first, then the scan, then fabric reads
  always_comb begin
    for (int t = 0; t < PEAKS; t++) begin
      write_hit[t] = write_valid & write_peak == 3'(t);
      read_hit[t] = rmw_read & head_peak == 3'(t);
      scan_hit[t] = interp_read & scan_peak == 3'(t) & ~write_hit[t] & ~read_hit[t];
      fabric_hit[t] = read_state == READ_MEMORY & read_address[10:8] == 3'(t) & ~write_hit[t] & ~read_hit[t] & ~scan_hit[t];
      memory_ce[t] = write_hit[t] | read_hit[t] | scan_hit[t] | fabric_hit[t];
      memory_we[t] = write_hit[t];
      if (write_hit[t]) begin
        memory_addr[t] = write_cell;
      end else if (read_hit[t]) begin
        memory_addr[t] = head_cell;
      end else if (scan_hit[t]) begin
        memory_addr[t] = interp_cell;
      end else begin
        memory_addr[t] = read_address[7:0];
      end
    end
  end

  assign interp_grant = |scan_hit;
  assign fabric_grant = |fabric_hit;

  for (genvar t = 0; t < PEAKS; t++) begin : g_power
    nls_sram_256x32 u_mem (
      .clk   (clk_core),
      .ce    (memory_ce[t]),
      .we    (memory_we[t]),
      .addr  (memory_addr[t]),
      .wdata (write_word),
      .rdata (memory_rdata[t])
    );
  end

  // centre values and window start of each peak
  // The window start is offset - w of any slot 0 or slot 2 result, which is
  // the centre latched at the round start less 32, so track_centre itself is
  // not needed. Slots 1 and 3 are left out, as their windows lie one symbol
  // gap later.
  always_ff @(posedge clk_core) begin
    if (in_track & in_window == CENTRE_INDEX) begin
      centre[in_peak][in_slot] <= {in_q, in_i};
    end
    if (in_track & ~in_slot[0] & in_window < 9'(WINDOW)) begin
      window_base[in_peak] <= in_offset - 13'(in_window);
    end
  end

  // round bookkeeping
  // the first slot 3 result of a peak shows that its slot 0 and slot 2 sums
  // are complete, so the peak is interpolated while the round goes on; after
  // track_done every peak seen in the round is, and the peaks seen are those
  // enabled at its start
  assign scan_candidates = (scan_request | (seen & {8{done_pending}})) & ~scanned;

  always_comb begin
    scan_next = 3'd0;
    for (int t = PEAKS - 1; t >= 0; t--) begin
      if (scan_candidates[t]) begin
        scan_next = 3'(t);
      end
    end
  end

  assign scan_start = scan_candidates != '0 & ~interp_busy & ~interp_done & rmw_idle;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      round_active <= 1'b0;
      seen <= '0;
      scan_request <= '0;
      scanned <= '0;
      clear_pending <= '0;
      clear_active <= '0;
      omit_active <= '0;
      done_pending <= 1'b0;
      scan_peak <= '0;
    end else begin
      if (in_track & ~round_active) begin
        round_active <= 1'b1;
        clear_active <= clear_pending | {8{cmd_power_clear}};
        omit_active <= round_freq_omit;
        clear_pending <= '0;
      end else if (cmd_power_clear) begin
        clear_pending <= '1;
      end

      if (in_track) begin
        seen <= seen | in_peak_bit;
      end

      if (track_done) begin
        done_pending <= 1'b1;
      end

      if (in_track & in_slot == 2'd3) begin
        scan_request <= scan_request | in_peak_bit;
      end

      if (scan_start) begin
        scanned[scan_next] <= 1'b1;
        scan_peak <= scan_next;
      end

      // the round closes after its last observation
      if (d4_strobe & emitting & emit_left == '0) begin
        round_active <= 1'b0;
        done_pending <= 1'b0;
        seen <= '0;
        scan_request <= '0;
        scanned <= '0;
        if (cmd_power_clear) begin
          clear_pending <= '1;
        end else begin
          clear_pending <= clear_pending | (clear_active & ~seen);
        end
      end
    end
  end

  nls_power_interp u_interp (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .start        (scan_start),
    .base         (window_base[scan_next]),
    .busy         (interp_busy),
    .read_request (interp_read),
    .read_cell    (interp_cell),
    .read_grant   (interp_grant),
    .read_data    (memory_rdata[scan_peak]),
    .done         (interp_done),
    .position     (interp_position),
    .power        (interp_power)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      last_position <= '0;
      last_power <= '0;
    end else if (interp_done) begin
      last_position[scan_peak] <= interp_position;
      last_power[scan_peak] <= interp_power;
    end
  end

  // observations, one a D4 cycle in order of peak
  always_comb begin
    emit_peak = 3'd0;
    for (int t = PEAKS - 1; t >= 0; t--) begin
      if (emit_left[t]) begin
        emit_peak = 3'(t);
      end
    end
  end

  always_comb begin
    emit_bit = '0;
    emit_bit[emit_peak] = 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      emitting <= 1'b0;
      emit_left <= '0;
      obs_valid <= 1'b0;
      obs_last <= 1'b0;
      obs_peak <= '0;
      obs_offset <= '0;
      obs_power <= '0;
      obs_pair <= '0;
      obs_counted <= 1'b0;
    end else begin
      if (~emitting & done_pending & rmw_idle & ~interp_busy & ~interp_done & ~scan_start & (seen & ~scanned) == '0) begin
        emitting <= 1'b1;
        emit_left <= seen;
      end

      if (d4_strobe) begin
        if (emitting & emit_left != '0) begin
          obs_valid <= 1'b1;
          obs_last <= (emit_left & ~emit_bit) == '0;
          obs_peak <= emit_peak;
          obs_offset <= last_position[emit_peak];
          obs_power <= last_power[emit_peak];
          obs_pair <= {centre[emit_peak][3], centre[emit_peak][2], centre[emit_peak][1], centre[emit_peak][0]};
          obs_counted <= ~omit_active[emit_peak];
          emit_left <= emit_left & ~emit_bit;
        end else begin
          obs_valid <= 1'b0;
          obs_last <= 1'b0;
          emitting <= 1'b0;
        end
      end
    end
  end

  // result words
  always_comb begin
    register_word = '0;
    if (read_address[11:10] == 2'b10 & read_address[9:4] == '0) begin
      if (read_address[0]) begin
        register_word = {11'd0, list_hypothesis[read_address[3:1]], 3'd0, list_offset[read_address[3:1]]};
      end else begin
        register_word = {1'b0, list_power[read_address[3:1]]};
      end
    end else if (read_address[11:10] == 2'b11 & read_address[9:4] == '0) begin
      if (read_address[0]) begin
        register_word = last_power[read_address[3:1]];
      end else begin
        register_word = {11'd0, last_position[read_address[3:1]]};
      end
    end
  end

  // result reads, each ended by rd_req falling
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_state <= READ_IDLE;
      read_address <= '0;
      rd_ack <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_ack <= 1'b0;
      case (read_state)
        READ_IDLE: begin
          if (rd_req) begin
            read_address <= rd_addr;
            read_state <= rd_addr[11] ? READ_REGISTER : READ_MEMORY;
          end
        end
        READ_MEMORY: begin
          if (fabric_grant) begin
            read_state <= READ_CAPTURE;
          end
        end
        READ_CAPTURE: begin
          rd_data <= memory_rdata[read_address[10:8]];
          rd_ack <= 1'b1;
          read_state <= READ_HOLD;
        end
        READ_REGISTER: begin
          rd_data <= register_word;
          rd_ack <= 1'b1;
          read_state <= READ_HOLD;
        end
        READ_HOLD: begin
          if (~rd_req) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

endmodule
