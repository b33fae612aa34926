module nls_ahb_regs
  import nls_pkg::*;
(
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             d4_strobe,
  input  logic             hresetn,
  input  logic             scan_mode,
  input  logic             request,
  input  logic [15:2]      request_addr,
  input  logic             request_write,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      acknowledge_rdata,
  output logic             acknowledge_error,
  output logic             search_busy_held,
  output logic             track_busy_held,
  output logic [2:0]       irq_cause,
  output logic [3:0]       cfg_capture_enable,
  output logic             cfg_agc_enable,
  output logic [3:0]       cfg_agc_shift,
  output logic [5:0]       cfg_agc_clip_limit,
  output logic             cfg_search_rat,
  output logic [12:0]      cfg_search_n0,
  output logic [16:0]      cfg_search_count,
  output logic [9:0]       cfg_bin_step,
  output logic             cfg_ref_active,
  output logic [7:0]       cfg_track_enable,
  output logic [7:0]       cfg_freq_omit,
  output logic [7:0][12:0] cfg_track_centre,
  output logic [7:0][1:0]  cfg_track_root,
  output logic [7:0][2:0]  cfg_track_bin,
  output logic             cfg_loop_enable,
  output logic [15:0]      cfg_gain_t,
  output logic [15:0]      cfg_gain_f,
  output logic [15:0]      cfg_gain_d,
  output logic [15:0]      cfg_gain_tf,
  output logic [15:0]      cfg_phase_ref,
  output logic [1:0][12:0] cfg_symbol_gap,
  output logic             cmd_search_start,
  output logic             cmd_track_start,
  output logic             cmd_track_load,
  output logic             cmd_power_clear,
  output logic             cmd_loop_reset,
  input  logic             search_busy,
  input  logic             search_done,
  input  logic             track_busy,
  input  logic             track_done,
  input  logic             loop_update,
  input  logic [31:0]      time_base,
  input  logic [3:0][31:0] stream_stamp,
  input  logic [3:0]       stream_running,
  input  logic [3:0][12:0] write_pointer,
  input  logic [3:0][3:0]  agc_shift,
  input  logic [31:0]      epoch_stamp,
  input  logic [15:0]      freq_err,
  input  logic [31:0]      state_t,
  input  logic [31:0]      state_f,
  input  logic [31:0]      state_d,
  input  logic [7:0][12:0] track_centre,
  input  logic [7:0][1:0]  track_root,
  input  logic [7:0][2:0]  track_bin,
  input  logic             agc_hold,
  output logic             ref_wr_req,
  output logic [7:0]       ref_wr_addr,
  output logic [63:0]      ref_wr_data,
  input  logic             ref_wr_ack,
  input  logic             ref_wr_err,
  output logic             result_rd_req,
  output logic [11:0]      result_rd_addr,
  input  logic             result_rd_ack,
  input  logic [31:0]      result_rd_data
);

  typedef enum logic [1:0] {
    WAIT_DROP,
    IDLE,
    FORWARD,
    ACKNOWLEDGED
  } handshake_phase;

  handshake_phase phase;

  logic             request_seen;
  logic             request_sync;
  logic             host_reset_sync;
  logic             host_in_reset;
  logic             abandoned;
  logic             take;
  logic             write_ready;
  logic             write_go;
  logic [25:0]      write_target;
  logic [25:0]      write_select;
  logic [25:0]      write_enable;
  logic             forward_start;
  logic             forward_done;
  logic             direct_acknowledge;
  logic             forward_acknowledge;

  logic             page_config;
  logic             page_status;
  logic             page_reference;
  logic             page_result;
  logic             mapped;
  logic [31:0]      read_word;
  logic [11:0]      result_index;

  logic             write_ctrl;
  logic             write_irq_cause;
  logic             write_ref_write;
  logic [2:0]       cause_clear;
  logic             loop_update_held;
  logic             loop_update_last;
  logic             loop_update_rise;
  logic [1:0]       search_start_due;
  logic [1:0]       track_start_due;
  logic             track_start_next;

  logic [31:0]      ref_data_lo;
  logic [31:0]      ref_data_hi;

  // levels from the HCLK side
  nls_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  nls_sync u_host_reset_sync (
    .clk (clk_core),
    .d   (hresetn),
    .q   (host_reset_sync)
  );

  assign host_in_reset = ~host_reset_sync & ~scan_mode;

  // registered once more, so that the wide loads below start from a flop
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync & ~host_in_reset;
    end
  end

  // address decode on the held request
  assign page_config = request_addr[15:8] == 8'h01 && request_addr[7] == 1'b0;
  assign page_status = request_addr[15:8] == 8'h01 && request_addr[7] == 1'b1;
  assign page_reference = request_addr[15:8] == 8'h02;
  assign page_result = request_addr[15:12] != 4'h0 && request_addr[15:12] <= 4'h4;
  assign result_index = {request_addr[13:12] - 2'd1, request_addr[11:2]};

  always_comb begin
    mapped = 1'b0;
    read_word = '0;

    if (page_config) begin
      mapped = request_addr[6:2] <= 5'h16;
      case (request_addr[6:2]) inside
        5'h01: read_word[2:0] = irq_cause;
        5'h02: begin
          read_word[3:0] = cfg_capture_enable;
          read_word[4] = cfg_agc_enable;
          read_word[11:8] = cfg_agc_shift;
          read_word[21:16] = cfg_agc_clip_limit;
        end
        5'h03: begin
          read_word[12:0] = cfg_search_n0;
          read_word[16] = cfg_search_rat;
        end
        5'h04: read_word[16:0] = cfg_search_count;
        5'h05: read_word[9:0] = cfg_bin_step;
        5'h06: read_word[0] = cfg_ref_active;
        5'h07: begin
          read_word[7:0] = cfg_track_enable;
          read_word[15:8] = cfg_freq_omit;
        end
        [5'h08:5'h0F]: begin
          read_word[12:0] = cfg_track_centre[request_addr[4:2]];
          read_word[17:16] = cfg_track_root[request_addr[4:2]];
          read_word[22:20] = cfg_track_bin[request_addr[4:2]];
        end
        5'h10: read_word[0] = cfg_loop_enable;
        5'h11: read_word[15:0] = cfg_gain_t;
        5'h12: read_word[15:0] = cfg_gain_f;
        5'h13: read_word[15:0] = cfg_gain_d;
        5'h14: read_word[15:0] = cfg_gain_tf;
        5'h15: read_word[15:0] = cfg_phase_ref;
        5'h16: begin
          read_word[12:0] = cfg_symbol_gap[0];
          read_word[28:16] = cfg_symbol_gap[1];
        end
        default: read_word = '0;
      endcase
    end

    if (page_status) begin
      mapped = request_addr[6:2] <= 5'h18 && request_addr[6:2] != 5'h07;
      case (request_addr[6:2]) inside
        5'h00: begin
          read_word[2:0] = {agc_hold, track_busy_held, search_busy_held};
          read_word[12:8] = 5'(LANES);
        end
        5'h01: read_word = time_base;
        [5'h02:5'h05]: read_word = stream_stamp[request_addr[3:2] - 2'd2];
        5'h06: read_word[3:0] = stream_running;
        [5'h08:5'h0B]: begin
          read_word[12:0] = write_pointer[request_addr[3:2]];
          read_word[19:16] = agc_shift[request_addr[3:2]];
        end
        5'h0C: read_word = epoch_stamp;
        5'h0D: read_word[15:0] = freq_err;
        5'h0E: read_word = state_t;
        5'h0F: read_word = state_f;
        5'h10: read_word = state_d;
        [5'h11:5'h18]: begin
          read_word[12:0] = track_centre[request_addr[4:2] - 3'd1];
          read_word[17:16] = track_root[request_addr[4:2] - 3'd1];
          read_word[22:20] = track_bin[request_addr[4:2] - 3'd1];
        end
        default: read_word = '0;
      endcase
    end

    if (page_reference) begin
      mapped = request_addr[7:2] <= 6'h02;
      case (request_addr[7:2])
        6'h00: read_word = ref_data_lo;
        6'h01: read_word = ref_data_hi;
        default: read_word = '0;
      endcase
    end

    if (page_result) begin
      mapped = 1'b1;
    end
  end

  // write targets
  // The target is decoded ahead from the held address, so that only the
  // late D4 strobe gates the wide register enables.
  always_comb begin
    write_target = '0;
    if (page_config && mapped) begin
      write_target[request_addr[6:2]] = 1'b1;
    end
    if (page_reference && mapped) begin
      write_target[5'd23 + {3'd0, request_addr[3:2]}] = 1'b1;
    end
  end

  // loaded only while the synchronized request is up, so the held address
  // is never sampled as it changes
  always_ff @(posedge clk_core) begin
    if (request_seen) begin
      write_select <= write_target;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= phase == IDLE && request_seen && request_write;
    end
  end

  // handshake
  // A register access is done in the cycle it is taken. A result read or
  // reference write is forwarded and always finished, but its acknowledge
  // is kept down if the request fell meanwhile (HCLK reset), because a
  // late acknowledge could be taken for the next request.
  assign write_go = phase == IDLE && request_seen && request_write && write_ready && d4_strobe;
  assign write_enable = write_select & {26{write_go}};
  assign take = write_go || (phase == IDLE && request_seen && !request_write);
  assign write_ref_write = write_enable[25];
  assign forward_start = (take && page_result && !request_write) || write_ref_write;
  assign direct_acknowledge = take && !forward_start;
  assign forward_done = result_rd_ack | ref_wr_ack | ref_wr_err;
  assign forward_acknowledge = phase == FORWARD && forward_done && !abandoned && request_seen;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      phase <= WAIT_DROP;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      result_rd_req <= 1'b0;
      result_rd_addr <= '0;
      ref_wr_req <= 1'b0;
      ref_wr_addr <= '0;
    end else begin
      case (phase)
        // a request raised before a CORE reset already had its ERROR, so
        // it must fall before the next one is served
        WAIT_DROP: begin
          if (!request_seen) begin
            phase <= IDLE;
          end
        end
        IDLE: begin
          abandoned <= 1'b0;
          if (forward_start) begin
            phase <= FORWARD;
            result_rd_req <= ~request_write;
            result_rd_addr <= result_index;
            ref_wr_req <= request_write;
            ref_wr_addr <= request_wdata[7:0];
          end else if (direct_acknowledge) begin
            phase <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
          end
        end
        FORWARD: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (forward_done) begin
            result_rd_req <= 1'b0;
            ref_wr_req <= 1'b0;
            phase <= forward_acknowledge ? ACKNOWLEDGED : IDLE;
            acknowledge <= forward_acknowledge;
          end
        end
        default: begin
          if (!request_seen) begin
            phase <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // held response, loaded only as the acknowledge rises
  // Read data are loaded for reads alone, which keeps the D4 strobe of the
  // write path off their wide enable.
  always_ff @(posedge clk_core) begin
    if (direct_acknowledge && !request_write) begin
      acknowledge_rdata <= read_word;
    end else if (forward_acknowledge && !request_write) begin
      acknowledge_rdata <= result_rd_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (direct_acknowledge) begin
      acknowledge_error <= request_write ? ~|write_select : ~mapped;
    end else if (forward_acknowledge) begin
      acknowledge_error <= ref_wr_err;
    end
  end

  // register writes, in D4 strobe cycles only
  assign write_ctrl = write_enable[0];
  assign write_irq_cause = write_enable[1];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_capture_enable <= '0;
      cfg_agc_enable <= 1'b0;
      cfg_agc_shift <= '0;
      cfg_agc_clip_limit <= '0;
    end else if (write_enable[2]) begin
      cfg_capture_enable <= request_wdata[3:0];
      cfg_agc_enable <= request_wdata[4];
      cfg_agc_shift <= request_wdata[11:8];
      cfg_agc_clip_limit <= request_wdata[21:16];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_search_n0 <= '0;
      cfg_search_rat <= 1'b0;
    end else if (write_enable[3]) begin
      cfg_search_n0 <= request_wdata[12:0];
      cfg_search_rat <= request_wdata[16];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_search_count <= '0;
    end else if (write_enable[4]) begin
      cfg_search_count <= request_wdata[16:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_bin_step <= '0;
    end else if (write_enable[5]) begin
      cfg_bin_step <= request_wdata[9:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_ref_active <= 1'b0;
    end else if (write_enable[6]) begin
      cfg_ref_active <= request_wdata[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_track_enable <= '0;
      cfg_freq_omit <= '0;
    end else if (write_enable[7]) begin
      cfg_track_enable <= request_wdata[7:0];
      cfg_freq_omit <= request_wdata[15:8];
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_track_cfg
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        cfg_track_centre[t] <= '0;
        cfg_track_root[t] <= '0;
        cfg_track_bin[t] <= '0;
      end else if (write_enable[8 + t]) begin
        cfg_track_centre[t] <= request_wdata[12:0];
        cfg_track_root[t] <= request_wdata[17:16];
        cfg_track_bin[t] <= request_wdata[22:20];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_loop_enable <= 1'b0;
    end else if (write_enable[16]) begin
      cfg_loop_enable <= request_wdata[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_gain_t <= '0;
    end else if (write_enable[17]) begin
      cfg_gain_t <= request_wdata[15:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_gain_f <= '0;
    end else if (write_enable[18]) begin
      cfg_gain_f <= request_wdata[15:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_gain_d <= '0;
    end else if (write_enable[19]) begin
      cfg_gain_d <= request_wdata[15:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_gain_tf <= '0;
    end else if (write_enable[20]) begin
      cfg_gain_tf <= request_wdata[15:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_phase_ref <= '0;
    end else if (write_enable[21]) begin
      cfg_phase_ref <= request_wdata[15:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_symbol_gap <= '0;
    end else if (write_enable[22]) begin
      cfg_symbol_gap[0] <= request_wdata[12:0];
      cfg_symbol_gap[1] <= request_wdata[28:16];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ref_data_lo <= '0;
    end else if (write_enable[23]) begin
      ref_data_lo <= request_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ref_data_hi <= '0;
    end else if (write_enable[24]) begin
      ref_data_hi <= request_wdata;
    end
  end

  assign ref_wr_data = {ref_data_hi, ref_data_lo};

  // commands
  // Writes fall in D4 strobe cycles, so the D4 commands rise at a D4 edge
  // and are cleared at the next one. The joint loop registers them at that
  // edge and acts at the one after, so the starts wait two D4 cycles: a round
  // started with a track load then takes the loaded tracks, and a start
  // follows a loop reset written with it. The round start follows the search
  // start so that the search takes precedence.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cmd_power_clear <= 1'b0;
      cmd_track_load <= 1'b0;
      cmd_loop_reset <= 1'b0;
      search_start_due <= '0;
      track_start_due <= '0;
      cmd_search_start <= 1'b0;
      track_start_next <= 1'b0;
      cmd_track_start <= 1'b0;
    end else begin
      cmd_power_clear <= write_ctrl & request_wdata[3];
      if (d4_strobe) begin
        cmd_track_load <= write_ctrl & request_wdata[2];
        cmd_loop_reset <= write_ctrl & request_wdata[4];
        search_start_due <= {search_start_due[0], write_ctrl & request_wdata[0]};
        track_start_due <= {track_start_due[0], write_ctrl & request_wdata[1]};
      end
      cmd_search_start <= d4_strobe & search_start_due[1];
      track_start_next <= d4_strobe & track_start_due[1];
      cmd_track_start <= track_start_next;
    end
  end

  // status
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      search_busy_held <= 1'b0;
      track_busy_held <= 1'b0;
      loop_update_held <= 1'b0;
      loop_update_last <= 1'b0;
    end else begin
      search_busy_held <= search_busy;
      track_busy_held <= track_busy;
      loop_update_held <= loop_update;
      loop_update_last <= loop_update_held;
    end
  end

  // interrupt causes
  assign loop_update_rise = loop_update_held & ~loop_update_last;
  assign cause_clear = write_irq_cause ? request_wdata[2:0] : 3'd0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      irq_cause <= '0;
    end else begin
      irq_cause <= (irq_cause & ~cause_clear) | {loop_update_rise, track_done, search_done};
    end
  end

endmodule
