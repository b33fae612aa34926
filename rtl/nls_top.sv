module nls_top
  import nls_pkg::*;
(
  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_n,

  // ingress
  output logic         clk_d2_out,
  input  logic [127:0] ing_data,
  input  logic [3:0]   ing_valid,

  // correction
  output logic         clk_d4_out,
  output logic [55:0]  corr_word,
  output logic         corr_valid,

  // fabric
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // scan
  input  logic         tck,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic clk_core_root;
  logic clk_d2;
  logic clk_d4;
  logic hclk_root;
  logic core_reset;
  logic d2_reset;
  logic d4_reset;
  logic d2_strobe;
  logic d4_strobe;

  // configuration, CORE registers
  logic [3:0]       cfg_capture_enable;
  logic             cfg_agc_enable;
  logic [3:0]       cfg_agc_shift;
  logic [5:0]       cfg_agc_clip_limit;
  logic             cfg_search_rat;
  logic [12:0]      cfg_search_n0;
  logic [16:0]      cfg_search_count;
  logic [9:0]       cfg_bin_step;
  logic             cfg_ref_active;
  logic [7:0]       cfg_track_enable;
  logic [7:0]       cfg_freq_omit;
  logic [7:0][12:0] cfg_track_centre;
  logic [7:0][1:0]  cfg_track_root;
  logic [7:0][2:0]  cfg_track_bin;
  logic             cfg_loop_enable;
  logic [15:0]      cfg_gain_t;
  logic [15:0]      cfg_gain_f;
  logic [15:0]      cfg_gain_d;
  logic [15:0]      cfg_gain_tf;
  logic [15:0]      cfg_phase_ref;
  logic [1:0][12:0] cfg_symbol_gap;
  logic             cmd_search_start;
  logic             cmd_track_start;
  logic             cmd_track_load;
  logic             cmd_power_clear;
  logic             cmd_loop_reset;

  // ingress to capture, D2
  logic [3:0]       wr_valid;
  logic [3:0][10:0] wr_addr;
  logic [3:0][63:0] wr_data;
  logic [31:0]      time_base;
  logic [3:0][31:0] stream_stamp;
  logic [3:0]       stream_running;
  logic [3:0][12:0] write_pointer;
  logic [3:0][3:0]  agc_shift;
  logic [31:0]      epoch_stamp;

  // capture reads, CORE
  logic             rd_req;
  logic [1:0]       rd_stream;
  logic [10:0]      rd_addr;
  logic             rd_busy;
  logic             rd_valid;
  logic [63:0]      rd_data;

  // passes and results, CORE
  logic             pass_start;
  logic [1:0]       pass_stream;
  logic [12:0]      pass_n0;
  logic [1:0]       pass_ref;
  logic [9:0]       pass_phase_step;
  logic [9:0]       pass_tag;
  logic             pass_ready;
  logic             lanes_busy;
  logic             res_valid;
  logic [4:0]       res_lane;
  logic [12:0]      res_offset;
  logic [9:0]       res_tag;
  logic [23:0]      res_i;
  logic [23:0]      res_q;
  logic             search_busy;
  logic             search_done;
  logic             track_busy;
  logic             track_done;

  // reference writes, CORE
  logic             ref_wr_req;
  logic [7:0]       ref_wr_addr;
  logic [63:0]      ref_wr_data;
  logic             ref_wr_ack;
  logic             ref_wr_err;

  // result reads, CORE
  logic             result_rd_req;
  logic [11:0]      result_rd_addr;
  logic             result_rd_ack;
  logic [31:0]      result_rd_data;

  // observations, CORE to D4
  logic             obs_valid;
  logic             obs_last;
  logic [2:0]       obs_peak;
  logic [20:0]      obs_offset;
  logic [31:0]      obs_power;
  logic [1:0][63:0] obs_pair;
  logic             obs_counted;
  logic [7:0]       round_freq_omit;

  // loop, D4
  logic             freq_valid;
  logic [15:0]      freq_err;
  logic [7:0][12:0] track_centre;
  logic [7:0][1:0]  track_root;
  logic [7:0][2:0]  track_bin;
  logic             agc_hold;
  logic             epoch_pulse;
  logic [31:0]      state_t;
  logic [31:0]      state_f;
  logic [31:0]      state_d;
  logic             loop_update;

  nls_clkrst u_clkrst (
    .clk_core      (clk_core),
    .tck           (tck),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .clk_core_root (clk_core_root),
    .clk_d2        (clk_d2),
    .clk_d4        (clk_d4),
    .core_reset    (core_reset),
    .d2_reset      (d2_reset),
    .d4_reset      (d4_reset),
    .d2_strobe     (d2_strobe),
    .d4_strobe     (d4_strobe)
  );

  // forwarded divided clocks
  assign clk_d2_out = clk_d2;
  assign clk_d4_out = clk_d4;

  nls_clock_mux u_hclk_mux (
    .clk_func    (hclk),
    .clk_test    (tck),
    .select_test (scan_mode),
    .clk_out     (hclk_root)
  );

  nls_ingress u_ingress (
    .clk_d2             (clk_d2),
    .d2_reset           (d2_reset),
    .ing_data           (ing_data),
    .ing_valid          (ing_valid),
    .cfg_capture_enable (cfg_capture_enable),
    .cfg_agc_enable     (cfg_agc_enable),
    .cfg_agc_shift      (cfg_agc_shift),
    .cfg_agc_clip_limit (cfg_agc_clip_limit),
    .agc_hold           (agc_hold),
    .epoch_pulse        (epoch_pulse),
    .wr_valid           (wr_valid),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .time_base          (time_base),
    .stream_stamp       (stream_stamp),
    .stream_running     (stream_running),
    .write_pointer      (write_pointer),
    .agc_shift          (agc_shift),
    .epoch_stamp        (epoch_stamp)
  );

  nls_capture u_capture (
    .clk_core   (clk_core_root),
    .clk_d2     (clk_d2),
    .core_reset (core_reset),
    .d2_strobe  (d2_strobe),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req     (rd_req),
    .rd_stream  (rd_stream),
    .rd_addr    (rd_addr),
    .rd_busy    (rd_busy),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

  nls_lane_array u_lane_array (
    .clk_core        (clk_core_root),
    .core_reset      (core_reset),
    .pass_start      (pass_start),
    .pass_stream     (pass_stream),
    .pass_n0         (pass_n0),
    .pass_ref        (pass_ref),
    .pass_phase_step (pass_phase_step),
    .pass_tag        (pass_tag),
    .pass_ready      (pass_ready),
    .lanes_busy      (lanes_busy),
    .cfg_ref_active  (cfg_ref_active),
    .ref_wr_req      (ref_wr_req),
    .ref_wr_addr     (ref_wr_addr),
    .ref_wr_data     (ref_wr_data),
    .ref_wr_ack      (ref_wr_ack),
    .ref_wr_err      (ref_wr_err),
    .search_busy     (search_busy),
    .track_busy      (track_busy),
    .rd_req          (rd_req),
    .rd_stream       (rd_stream),
    .rd_addr         (rd_addr),
    .rd_busy         (rd_busy),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .res_valid       (res_valid),
    .res_lane        (res_lane),
    .res_offset      (res_offset),
    .res_tag         (res_tag),
    .res_i           (res_i),
    .res_q           (res_q)
  );

  nls_search u_search (
    .clk_core         (clk_core_root),
    .core_reset       (core_reset),
    .cmd_search_start (cmd_search_start),
    .cmd_track_start  (cmd_track_start),
    .cfg_search_rat   (cfg_search_rat),
    .cfg_search_n0    (cfg_search_n0),
    .cfg_search_count (cfg_search_count),
    .cfg_bin_step     (cfg_bin_step),
    .cfg_track_enable (cfg_track_enable),
    .cfg_freq_omit    (cfg_freq_omit),
    .cfg_symbol_gap   (cfg_symbol_gap),
    .track_centre     (track_centre),
    .track_root       (track_root),
    .track_bin        (track_bin),
    .round_freq_omit  (round_freq_omit),
    .pass_start       (pass_start),
    .pass_stream      (pass_stream),
    .pass_n0          (pass_n0),
    .pass_ref         (pass_ref),
    .pass_phase_step  (pass_phase_step),
    .pass_tag         (pass_tag),
    .pass_ready       (pass_ready),
    .lanes_busy       (lanes_busy),
    .search_busy      (search_busy),
    .search_done      (search_done),
    .track_busy       (track_busy),
    .track_done       (track_done)
  );

  nls_power_peak u_power_peak (
    .clk_core         (clk_core_root),
    .core_reset       (core_reset),
    .d4_strobe        (d4_strobe),
    .res_valid        (res_valid),
    .res_lane         (res_lane),
    .res_offset       (res_offset),
    .res_tag          (res_tag),
    .res_i            (res_i),
    .res_q            (res_q),
    .cmd_search_start (cmd_search_start),
    .search_busy      (search_busy),
    .track_busy       (track_busy),
    .cmd_power_clear  (cmd_power_clear),
    .track_done       (track_done),
    .round_freq_omit  (round_freq_omit),
    .rd_req           (result_rd_req),
    .rd_addr          (result_rd_addr),
    .rd_ack           (result_rd_ack),
    .rd_data          (result_rd_data),
    .obs_valid        (obs_valid),
    .obs_last         (obs_last),
    .obs_peak         (obs_peak),
    .obs_offset       (obs_offset),
    .obs_power        (obs_power),
    .obs_pair         (obs_pair),
    .obs_counted      (obs_counted)
  );

  nls_freq_est u_freq_est (
    .clk_d4          (clk_d4),
    .d4_reset        (d4_reset),
    .obs_valid       (obs_valid),
    .obs_last        (obs_last),
    .obs_pair        (obs_pair),
    .obs_counted     (obs_counted),
    .cfg_phase_ref   (cfg_phase_ref),
    .freq_valid      (freq_valid),
    .freq_err        (freq_err)
  );

  nls_joint_loop u_joint_loop (
    .clk_d4           (clk_d4),
    .d4_reset         (d4_reset),
    .obs_valid        (obs_valid),
    .obs_last         (obs_last),
    .obs_peak         (obs_peak),
    .obs_offset       (obs_offset),
    .freq_valid       (freq_valid),
    .freq_err         (freq_err),
    .stream_stamp     (stream_stamp),
    .cfg_loop_enable  (cfg_loop_enable),
    .cfg_gain_t       (cfg_gain_t),
    .cfg_gain_f       (cfg_gain_f),
    .cfg_gain_d       (cfg_gain_d),
    .cfg_gain_tf      (cfg_gain_tf),
    .cmd_track_load   (cmd_track_load),
    .cmd_loop_reset   (cmd_loop_reset),
    .cfg_track_centre (cfg_track_centre),
    .cfg_track_root   (cfg_track_root),
    .cfg_track_bin    (cfg_track_bin),
    .track_centre     (track_centre),
    .track_root       (track_root),
    .track_bin        (track_bin),
    .corr_word        (corr_word),
    .corr_valid       (corr_valid),
    .agc_hold         (agc_hold),
    .epoch_pulse      (epoch_pulse),
    .state_t          (state_t),
    .state_f          (state_f),
    .state_d          (state_d),
    .loop_update      (loop_update)
  );

  nls_ahb u_ahb (
    .hclk               (hclk_root),
    .hresetn            (hresetn),
    .scan_mode          (scan_mode),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .clk_core           (clk_core_root),
    .core_reset         (core_reset),
    .d4_strobe          (d4_strobe),
    .cfg_capture_enable (cfg_capture_enable),
    .cfg_agc_enable     (cfg_agc_enable),
    .cfg_agc_shift      (cfg_agc_shift),
    .cfg_agc_clip_limit (cfg_agc_clip_limit),
    .cfg_search_rat     (cfg_search_rat),
    .cfg_search_n0      (cfg_search_n0),
    .cfg_search_count   (cfg_search_count),
    .cfg_bin_step       (cfg_bin_step),
    .cfg_ref_active     (cfg_ref_active),
    .cfg_track_enable   (cfg_track_enable),
    .cfg_freq_omit      (cfg_freq_omit),
    .cfg_track_centre   (cfg_track_centre),
    .cfg_track_root     (cfg_track_root),
    .cfg_track_bin      (cfg_track_bin),
    .cfg_loop_enable    (cfg_loop_enable),
    .cfg_gain_t         (cfg_gain_t),
    .cfg_gain_f         (cfg_gain_f),
    .cfg_gain_d         (cfg_gain_d),
    .cfg_gain_tf        (cfg_gain_tf),
    .cfg_phase_ref      (cfg_phase_ref),
    .cfg_symbol_gap     (cfg_symbol_gap),
    .cmd_search_start   (cmd_search_start),
    .cmd_track_start    (cmd_track_start),
    .cmd_track_load     (cmd_track_load),
    .cmd_power_clear    (cmd_power_clear),
    .cmd_loop_reset     (cmd_loop_reset),
    .search_busy        (search_busy),
    .search_done        (search_done),
    .track_busy         (track_busy),
    .track_done         (track_done),
    .loop_update        (loop_update),
    .time_base          (time_base),
    .stream_stamp       (stream_stamp),
    .stream_running     (stream_running),
    .write_pointer      (write_pointer),
    .agc_shift          (agc_shift),
    .epoch_stamp        (epoch_stamp),
    .freq_err           (freq_err),
    .state_t            (state_t),
    .state_f            (state_f),
    .state_d            (state_d),
    .track_centre       (track_centre),
    .track_root         (track_root),
    .track_bin          (track_bin),
    .agc_hold           (agc_hold),
    .ref_wr_req         (ref_wr_req),
    .ref_wr_addr        (ref_wr_addr),
    .ref_wr_data        (ref_wr_data),
    .ref_wr_ack         (ref_wr_ack),
    .ref_wr_err         (ref_wr_err),
    .result_rd_req      (result_rd_req),
    .result_rd_addr     (result_rd_addr),
    .result_rd_ack      (result_rd_ack),
    .result_rd_data     (result_rd_data)
  );

  // chains are stitched in the layout; the outputs stand here until then
  assign scan_out = '0;

endmodule
