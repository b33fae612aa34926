diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=handshake +lanes=17 +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
       "+test=handshake +lanes=17 +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=ahb +lanes=17",
-      "+test=pipeline +lanes=17"
+      "+test=pipeline +lanes=17",
+      "+test=hold +lanes=17"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/tb/nls_tb.sv b/tb/nls_tb.sv
--- a/tb/nls_tb.sv
+++ b/tb/nls_tb.sv
@@ -48,7 +48,7 @@
     32'h003F0F1F, 32'h00011FFF, 32'h0001FFFF, 32'h000003FF, 32'h00000001, 32'h0000FFFF,
     32'h00731FFF, 32'h00731FFF, 32'h00731FFF, 32'h00731FFF,
     32'h00731FFF, 32'h00731FFF, 32'h00731FFF, 32'h00731FFF,
-    32'h00000001, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF
+    32'h00000003, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF
   };
 
   localparam logic [2:0] BAD_SIZES [4] = '{3'd0, 3'd1, 3'd3, 3'd4};
@@ -555,6 +555,8 @@
     int          waits;
     int          error_waits;
     int          slave_busy;
+    realtime     start_time;
+    realtime     end_time;
   } pipe_result_t;
 
   pipe_transfer_t pipe_batch [$];
@@ -594,7 +596,8 @@
       begin : serve
         pipe_results.delete();
         foreach (pipe_batch[i]) begin
-          pipe_results.push_back('{issued: 0, done: 0, error: 0, rdata: '0, waits: 0, error_waits: 0, slave_busy: 0});
+          pipe_results.push_back('{issued: 0, done: 0, error: 0, rdata: '0, waits: 0, error_waits: 0, slave_busy: 0,
+                                   start_time: 0.0, end_time: 0.0});
         end
         ahb_slot();
         if (hresetn !== 1'b1 || pipe_batch.size() == 0) begin
@@ -603,6 +606,7 @@
         address = 0;
         data = -1;
         next = 1;
+        pipe_results[0].start_time = $realtime;
         pipe_address(address);
         ahb_hwdata = HWDATA_FILLER;
         forever begin
@@ -659,6 +663,7 @@
             pipe_results[data].done = 1;
             pipe_results[data].error = resp;
             pipe_results[data].rdata = rdata;
+            pipe_results[data].end_time = $realtime;
           end
           data = address;
           if (data >= 0) begin
@@ -667,6 +672,9 @@
           address = next < pipe_batch.size() ? next : -1;
           next++;
           #(0.2);
+          if (address >= 0) begin
+            pipe_results[address].start_time = $realtime;
+          end
           pipe_address(address);
           ahb_hwdata = data >= 0 && pipe_batch[data].write ? pipe_batch[data].wdata : HWDATA_FILLER;
           other_active = data >= 0 && pipe_batch[data].outcome == OTHER_SLAVE;
@@ -1258,9 +1266,13 @@
     end
   endtask
 
-  task automatic case_tracking(input string name);
+  // rounds whose bit is set in held run with HOLD
+  task automatic case_tracking(input string name, input logic [15:0] held);
     logic [31:0] data;
+    logic [31:0] stamp_before;
     logic [55:0] expected_word;
+    logic [55:0] sent_word;
+    bit          round_held;
     int          rounds;
     int          base;
     int          updates;
@@ -1274,6 +1286,7 @@
     loop_on = params[14][0];
     enabled = params[5][7:0];
     peaks = $countones(enabled);
+    sent_word = '0;
     ahb_write(IRQ_CAUSE, 32'h7);
     ahb_write(IRQ_ENABLE, 32'h2);
     ahb_write(CTRL, 32'h0C);
@@ -1281,6 +1294,17 @@
     for (int r = 0; r < rounds; r++) begin
       base = r * ROUND_WORDS;
       updates = corr_updates;
+      round_held = loop_on && held[r];
+      if (held != 0) begin
+        ahb_write(LOOP_CTRL, params[14] | 32'(held[r]) << 1);
+        if (r > 0 && held[r - 1] && !held[r]) begin
+          wait_core_cycles(200);
+          if (corr_updates != updates) begin
+            fail($sformatf("%s round %0d: a held update sent at the release", name, r));
+          end
+        end
+      end
+      ahb_read(EPOCH_STAMP, stamp_before);
       ahb_write(CTRL, 32'h2);
       if (has_previous && r == rounds - 1) begin
         read_during_round(name, enabled);
@@ -1293,7 +1317,18 @@
 
       // loop update
       limit = 4000;
-      if (loop_on) begin
+      if (round_held) begin
+        data = '0;
+        while (data[2] !== 1'b1 && limit > 0) begin
+          ahb_read(IRQ_CAUSE, data);
+          limit -= 40;
+        end
+        wait_core_cycles(400);
+        if (data[2] !== 1'b1 || corr_updates != updates) begin
+          fail($sformatf("%s round %0d: IRQ_CAUSE %h and %0d words on corr_valid for a held update", name, r, data,
+                         corr_updates - updates));
+        end
+      end else if (loop_on) begin
         while (corr_updates == updates && limit > 0) begin
           @(posedge clk_core);
           limit--;
@@ -1317,8 +1352,11 @@
       check_read(STATE_F, exp_rounds[base + 18], $sformatf("%s round %0d STATE_F", name, r));
       check_read(STATE_D, exp_rounds[base + 19], $sformatf("%s round %0d STATE_D", name, r));
       expected_word = {exp_rounds[base + 20][23:0], exp_rounds[base + 21]};
-      if (loop_on) begin
+      if (round_held) begin
+        check_value($sformatf("%s round %0d corr_word after a held update", name, r), 64'(corr_word), 64'(sent_word));
+      end else if (loop_on) begin
         check_value($sformatf("%s round %0d corr_word at corr_valid", name, r), 64'(corr_last), 64'(expected_word));
+        sent_word = expected_word;
       end else begin
         check_value($sformatf("%s round %0d corr_word", name, r), 64'(corr_word), 64'(expected_word));
       end
@@ -1326,9 +1364,15 @@
         check_read(TRACK_STATE + 16'(4 * t), exp_rounds[base + 22 + t], $sformatf("%s round %0d TRACK_STATE %0d", name, r, t));
       end
       check_read(IRQ_CAUSE, loop_on ? 32'h6 : 32'h2, $sformatf("%s round %0d IRQ_CAUSE", name, r));
+      if (loop_on) begin
+        ahb_read(EPOCH_STAMP, data);
+        if (data === stamp_before) begin
+          fail($sformatf("%s round %0d: EPOCH_STAMP stands at %h", name, r, data));
+        end
+      end
       ahb_write(IRQ_CAUSE, 32'h7);
       check_read(IRQ_CAUSE, 0, $sformatf("%s round %0d IRQ_CAUSE after clearing", name, r));
-      if (corr_updates != updates + int'(loop_on)) begin
+      if (corr_updates != updates + int'(loop_on && !round_held)) begin
         fail($sformatf("%s round %0d: corr_valid again after the update", name, r));
       end
     end
@@ -1345,7 +1389,7 @@
   endtask
 
 
-  task automatic run_case(input string name, input bit figures);
+  task automatic run_case(input string name, input bit figures, input logic [15:0] held = '0);
     bit ok;
     load_case(name, ok);
     if (!ok) begin
@@ -1368,7 +1412,7 @@
       case_search(name, figures);
     end
     if (params[23][1]) begin
-      case_tracking(name);
+      case_tracking(name, held);
     end
   endtask
 
@@ -1550,13 +1594,13 @@
   // synthetic traffic: references, configuration and random samples
   localparam logic [31:0] TRACK_CENTRE_CFG = 32'h0020_0040;
 
-  task automatic write_synthetic_references();
+  task automatic write_synthetic_references(input int memory = 0);
     for (int w = 0; w < 128; w++) begin
       if (w % 8 == 0) begin
         ahb_write(REF_DATA_LO, 32'h1D2C_3B4A ^ 32'(w * 32'h0107_0503));
         ahb_write(REF_DATA_HI, 32'hE5F4_0312 ^ 32'(w * 32'h0301_0709));
       end
-      ahb_write(REF_WRITE, 32'(w));
+      ahb_write(REF_WRITE, 32'(128 * memory + w));
     end
   endtask
 
@@ -2350,6 +2394,7 @@
     logic [31:0] list_a [16];
     logic [31:0] list_b [16];
     logic [31:0] list_c [16];
+    logic [31:0] list_d [16];
     logic [31:0] data;
     logic [31:0] observation;
     logic [31:0] error_word;
@@ -2412,7 +2457,7 @@
       check_read(TRACK_CFG + 16'(4 * t), data & 32'h0073_1FFF, $sformatf("TRACK_CFG %0d fields", t));
     end
     ahb_write(LOOP_CTRL, 32'hFFFF_FFFF);
-    check_read(LOOP_CTRL, 1, "LOOP_CTRL fields");
+    check_read(LOOP_CTRL, 3, "LOOP_CTRL fields");
     for (int g = 0; g < 5; g++) begin
       ahb_write(GAIN_T + 16'(4 * g), 32'hABCD_0000 | 32'(16'h1234 + 16'(g * 16'h1111)));
       check_read(GAIN_T + 16'(4 * g), 32'(16'h1234 + 16'(g * 16'h1111)), $sformatf("gain or phase word %0d fields", g));
@@ -2544,6 +2589,31 @@
       fail($sformatf("search with a repeated start took %0d CORE cycles, alone %0d", cycles_b, cycles_c));
     end
 
+    // Search D reads memory 1, a copy of memory 0, while REF moves between
+    // the two and words 0 to 7 of memory 1 are written again with their own
+    // values. Passes that started on memory 1 are still reading it when the
+    // writes arrive, and every pass must give the words of search A.
+    write_synthetic_references(1);
+    ahb_write(REF_DATA_LO, 32'h1D2C_3B4A);
+    ahb_write(REF_DATA_HI, 32'hE5F4_0312);
+    ahb_write(REF, 1);
+    ahb_write(IRQ_CAUSE, 32'h7);
+    ahb_write(IRQ_ENABLE, 32'h1);
+    ahb_write(CTRL, 32'h1);
+    for (int i = 0; i < 64 && ahb_irq !== 1'b1; i++) begin
+      pipe_write(REF, 0);
+      pipe_write(REF_WRITE, 32'(128 + i % 8));
+      pipe_write(REF, 1);
+      pipe_run($sformatf("memory 1 written during search D, word %0d", i % 8));
+    end
+    wait_irq(2 * search_cycles(1, 12) + 20000, "search D", seen);
+    ahb_write(IRQ_CAUSE, 32'h1);
+    ahb_write(REF, 0);
+    check_peak_list(0, 1, "search D", list_d);
+    for (int i = 0; i < 16; i++) begin
+      check_value($sformatf("search D peak word %0d against search A", i), 64'(list_d[i]), 64'(list_a[i]));
+    end
+
     // track load, then a round with a search start inside it
     ahb_write(CTRL, 32'h04);
     wait_core_cycles(32);
@@ -3353,6 +3423,304 @@
   endtask
 
 
+  // HOLD: the joint loop updates as usual and only the correction port holds
+  localparam real HOLD_BAND_OLD = 4.4;
+  localparam real HOLD_BAND_NEW = 1.5;
+
+  // Windows of the update's edge before the end of the write, in D4 cycles:
+  // far and within a cycle before the band, the band's upper and lower
+  // halves, within a cycle after the band and far after it. The round and
+  // the write each land on their own clock, so a write aimed at a window's
+  // centre can fall up to about a cycle off, and each window is aimed at
+  // again until it holds two updates.
+  localparam int  HOLD_WINDOWS = 6;
+  localparam int  HOLD_WINDOW_HITS = 2;
+  localparam int  HOLD_SWEEP_LIMIT = 30;
+  localparam real HOLD_WINDOW_TOP [HOLD_WINDOWS] = '{100.0, 5.4, 4.4, 2.95, 1.5, 0.5};
+  localparam real HOLD_WINDOW_AIM [HOLD_WINDOWS] = '{6.4, 4.9, 3.7, 2.2, 1.0, -0.5};
+
+  function automatic int hold_window(input real lead);
+    for (int w = HOLD_WINDOWS - 1; w > 0; w--) begin
+      if (lead < HOLD_WINDOW_TOP[w]) begin
+        return w;
+      end
+    end
+    return 0;
+  endfunction
+
+  realtime     d4_rise_time;
+  realtime     corr_edge;
+  logic [55:0] hold_sent;
+  logic [95:0] hold_states;
+  bit          hold_reference;
+  realtime     hold_reference_edge;
+  logic [31:0] hold_reference_stamp;
+  realtime     hold_round_time;
+  realtime     hold_write_time;
+  realtime     hold_start_end;
+
+  initial begin
+    d4_rise_time = 0.0;
+    corr_edge = 0.0;
+  end
+
+  always @(posedge clk_d4_out) begin
+    d4_rise_time = $realtime;
+  end
+
+  always @(negedge clk_d4_out) begin
+    if (corr_valid === 1'b1) begin
+      corr_edge = d4_rise_time;
+    end
+  end
+
+  // LOOP_CTRL and the round start in one pipelined batch
+  task automatic hold_round_start(input string what, input logic [31:0] loop_ctrl);
+    pipe_write(LOOP_CTRL, loop_ctrl);
+    pipe_read(LOOP_CTRL, loop_ctrl & 32'h3);
+    pipe_write(IRQ_CAUSE, 32'h7);
+    pipe_write(IRQ_ENABLE, 32'h4);
+    pipe_write(CTRL, 32'h2);
+    pipe_run(what);
+    hold_write_time = pipe_results[0].end_time - pipe_results[0].start_time;
+    hold_start_end = pipe_results[4].end_time;
+  endtask
+
+  // The round's update is judged from the port and the registers. A held
+  // update has no port edge, so its edge is placed by EPOCH_STAMP, which
+  // counts D2 cycles, from the edge and stamp of a sent update.
+  task automatic hold_round_finish(input string what, input int updates, input logic [31:0] stamp_before,
+                                   output bit held, output realtime update_edge);
+    bit          seen;
+    logic [31:0] data;
+    logic [31:0] stamp;
+    logic [95:0] states;
+    realtime     placed;
+    wait_irq(2 * 4 * 6 * 128 + 20000, what, seen);
+    wait_core_cycles(64);
+    check_read(IRQ_CAUSE, 32'h6, {what, ": IRQ_CAUSE"});
+    ahb_read(EPOCH_STAMP, stamp);
+    if (stamp === stamp_before) begin
+      fail($sformatf("%s: EPOCH_STAMP stands at %h", what, stamp));
+    end
+    ahb_read(STATE_T, states[95:64]);
+    ahb_read(STATE_F, states[63:32]);
+    ahb_read(STATE_D, states[31:0]);
+    held = corr_updates == updates;
+    placed = hold_reference_edge + real'($signed(stamp - hold_reference_stamp)) * 4.0 * core_half;
+    update_edge = placed;
+    if (corr_updates > updates + 1) begin
+      fail($sformatf("%s: %0d words on corr_valid for one update", what, corr_updates - updates));
+    end
+    if (held) begin
+      check_value({what, ": corr_word of a held update"}, 64'(corr_word), 64'(hold_sent));
+      if (states === hold_states) begin
+        fail($sformatf("%s: the held update left the states at %h", what, states));
+      end
+    end else begin
+      check_value({what, ": corr_word against the loop states"}, 64'(corr_last),
+                  64'({states[95:72], states[63:44], states[31:20]}));
+      hold_sent = corr_last;
+      update_edge = corr_edge;
+      if (hold_reference && (placed > corr_edge + 0.001 || placed < corr_edge - 0.001)) begin
+        fail($sformatf("%s: EPOCH_STAMP places the update at %0.3f ns, corr_valid rose at %0.3f ns", what, placed,
+                       corr_edge));
+      end
+      hold_reference = 1;
+      hold_reference_edge = corr_edge;
+      hold_reference_stamp = stamp;
+    end
+    hold_states = states;
+    ahb_write(IRQ_CAUSE, 32'h7);
+  endtask
+
+  task automatic hold_round(input string what, input logic [31:0] loop_ctrl, input bit expect_held);
+    int          updates;
+    logic [31:0] stamp;
+    bit          held;
+    realtime     update_edge;
+    updates = corr_updates;
+    ahb_read(EPOCH_STAMP, stamp);
+    hold_round_start(what, loop_ctrl);
+    hold_round_finish(what, updates, stamp, held, update_edge);
+    if (held != expect_held) begin
+      fail($sformatf("%s: update %s with LOOP_CTRL %h", what, held ? "held" : "sent", loop_ctrl));
+    end
+    if (!held) begin
+      hold_round_time = update_edge - hold_start_end;
+    end
+  endtask
+
+  // release: no word until the next update
+  task automatic hold_release(input string what);
+    int updates;
+    updates = corr_updates;
+    pipe_write(LOOP_CTRL, 32'h1);
+    pipe_read(LOOP_CTRL, 32'h1);
+    pipe_run(what);
+    wait_core_cycles(400);
+    if (corr_updates != updates) begin
+      fail($sformatf("%s: a held update sent at the release", what));
+    end
+  endtask
+
+  // A HOLD write that ends about lead_target D4 cycles after an update's
+  // edge. The round starts after a gap of some HCLK cycles, which moves the
+  // phase of its update against HCLK from one point to the next.
+  task automatic hold_sweep_point(input bit old_hold, input real lead_target, input int gap, output real lead,
+                                  output bit held);
+    string       what;
+    int          updates;
+    logic [31:0] stamp;
+    logic [31:0] new_ctrl;
+    realtime     start;
+    realtime     update_edge;
+    what = $sformatf("HOLD %0d to %0d, target %0.1f D4 cycles", old_hold, !old_hold, lead_target);
+    new_ctrl = 32'h1 | 32'(!old_hold) << 1;
+    updates = corr_updates;
+    ahb_read(EPOCH_STAMP, stamp);
+    repeat (gap) @(posedge hclk);
+    hold_round_start(what, 32'h1 | 32'(old_hold) << 1);
+    start = hold_start_end + hold_round_time + lead_target * 8.0 * core_half - hold_write_time - 1.25;
+    if (start > $realtime) begin
+      #(start - $realtime);
+    end
+    pipe_write(LOOP_CTRL, new_ctrl);
+    pipe_read(LOOP_CTRL, new_ctrl);
+    pipe_run(what);
+    start = pipe_results[0].end_time;
+    hold_round_finish(what, updates, stamp, held, update_edge);
+    lead = (start - update_edge) / (8.0 * core_half);
+    $display("HOLD %0d to %0d: update %0.2f D4 cycles before the end of the write, %s", old_hold, !old_hold, lead,
+             held ? "held" : "sent");
+    if (lead > HOLD_BAND_OLD && held != old_hold) begin
+      fail($sformatf("%s: update %0.2f D4 cycles before the end of the write obeyed the new HOLD", what, lead));
+    end
+    if (lead < HOLD_BAND_NEW && held == old_hold) begin
+      fail($sformatf("%s: update %0.2f D4 cycles before the end of the write obeyed the old HOLD", what, lead));
+    end
+  endtask
+
+  task automatic test_hold();
+    logic [31:0] data;
+    real         lead;
+    bit          held;
+    int          hits [HOLD_WINDOWS];
+    int          window;
+    int          band_old;
+    int          band_new;
+
+    // model words across a held round and its release
+    run_case("track_left", 0, 16'h1);
+
+    // read-back
+    pipe_write(LOOP_CTRL, 32'hFFFF_FFFE);
+    pipe_read(LOOP_CTRL, 32'h2);
+    pipe_write(LOOP_CTRL, 32'h3);
+    pipe_read(LOOP_CTRL, 32'h3);
+    pipe_write(LOOP_CTRL, 32'hFFFF_FFFD);
+    pipe_read(LOOP_CTRL, 32'h1);
+    pipe_write(LOOP_CTRL, 32'h2);
+    pipe_write(LOOP_CTRL, 32'h1);
+    pipe_read(LOOP_CTRL, 32'h1);
+    pipe_run("LOOP_CTRL read-back");
+
+    // synthetic rounds, the first without HOLD for the reference edge
+    configure_synthetic();
+    fill_buffers();
+    ing_mode = 0;
+    ahb_write(CTRL, 32'h0C);
+    hold_sent = corr_last;
+    hold_states = '0;
+    hold_reference = 0;
+    hold_round("round without HOLD", 32'h1, 0);
+    hold_round("first held round", 32'h3, 1);
+    hold_round("second held round", 32'h3, 1);
+    hold_release("release after two held rounds");
+    hold_round("round after the release", 32'h1, 0);
+
+    // a loop reset keeps HOLD
+    pipe_write(LOOP_CTRL, 32'h3);
+    pipe_write(CTRL, 32'h10);
+    pipe_read(LOOP_CTRL, 32'h3);
+    pipe_run("loop reset with HOLD");
+    wait_core_cycles(32);
+    check_read(STATE_T, 0, "STATE_T after a loop reset with HOLD");
+    check_read(STATE_F, 0, "STATE_F after a loop reset with HOLD");
+    check_read(STATE_D, 0, "STATE_D after a loop reset with HOLD");
+    hold_states = '0;
+    hold_round("held round after a loop reset", 32'h3, 1);
+    hold_release("release after a loop reset");
+    hold_round("round after a loop reset and the release", 32'h1, 0);
+
+    // TRACK_CFG written after a track load leaves the tracked peaks as loaded
+    ahb_read(TRACK_STATE, data);
+    pipe_write(TRACK_CFG, 32'h0043_1234);
+    pipe_write(TRACK_CFG + 16'hC, 32'h0031_0ABC);
+    pipe_read(TRACK_STATE, data);
+    pipe_read(TRACK_STATE + 16'hC, 0);
+    pipe_run("TRACK_CFG after a track load");
+    wait_core_cycles(32);
+    check_read(TRACK_STATE, data, "TRACK_STATE 0 after TRACK_CFG 0 changed");
+    check_read(TRACK_STATE + 16'hC, 0, "TRACK_STATE 3 after TRACK_CFG 3 changed");
+    ahb_write(TRACK_CFG, TRACK_CENTRE_CFG);
+    ahb_write(TRACK_CFG + 16'hC, 0);
+
+    // HOLD written across the band, in both directions
+    for (int direction = 0; direction < 2; direction++) begin
+      hits = '{default: 0};
+      band_old = 0;
+      band_new = 0;
+      for (int point = 0; point < HOLD_SWEEP_LIMIT; point++) begin
+        window = 0;
+        for (int w = 1; w < HOLD_WINDOWS; w++) begin
+          if (hits[w] < hits[window]) begin
+            window = w;
+          end
+        end
+        if (hits[window] >= HOLD_WINDOW_HITS) begin
+          break;
+        end
+        hold_sweep_point(direction == 1, HOLD_WINDOW_AIM[window], point % 5, lead, held);
+        hits[hold_window(lead)]++;
+        if (lead >= HOLD_BAND_NEW && lead <= HOLD_BAND_OLD) begin
+          if (held == (direction == 1)) begin
+            band_old++;
+          end else begin
+            band_new++;
+          end
+        end
+      end
+      $display("HOLD %0d to %0d: updates in the windows %0d %0d %0d %0d %0d %0d, %0d inside the band obeying the old value and %0d the new",
+               direction, 1 - direction, hits[0], hits[1], hits[2], hits[3], hits[4], hits[5], band_old, band_new);
+      foreach (hits[w]) begin
+        if (hits[w] < HOLD_WINDOW_HITS) begin
+          fail($sformatf("HOLD %0d to %0d: %0d of %0d updates in window %0d after %0d rounds", direction, 1 - direction,
+                         hits[w], HOLD_WINDOW_HITS, w, HOLD_SWEEP_LIMIT));
+        end
+      end
+    end
+    hold_release("release after the sweep");
+
+    // a CORE group reset clears HOLD and the word
+    pipe_write(LOOP_CTRL, 32'h3);
+    pipe_read(LOOP_CTRL, 32'h3);
+    pipe_run("HOLD before rst_n");
+    core_reset_event(64, 0, "rst_n with HOLD set");
+    check_read(LOOP_CTRL, 0, "LOOP_CTRL after rst_n");
+    configure_synthetic();
+    fill_buffers();
+    ing_mode = 0;
+    ahb_write(CTRL, 32'h0C);
+    hold_sent = '0;
+    hold_states = '0;
+    hold_reference = 0;
+    hold_round("held round after rst_n", 32'h3, 1);
+    hold_release("release after rst_n");
+    hold_round("round after rst_n and the release", 32'h1, 0);
+  endtask
+
+
   // run
   initial begin
     clk_core = 0;
@@ -3407,6 +3775,7 @@
       "track": watchdog_ns = 8.0e5;
       "wrap": watchdog_ns = 6.0e5;
       "clocks": watchdog_ns = 2.0e4;
+      "hold": watchdog_ns = 4.0e5;
       default: watchdog_ns = 2.0e5;
     endcase
     $display("test %s, CORE period %0.3f ns, seed %0d, lanes %0d", test, 2.0 * core_half, seed, lanes);
@@ -3472,6 +3841,7 @@
       "handshake": test_handshake();
       "ahb": test_ahb();
       "pipeline": test_pipeline();
+      "hold": test_hold();
       default: fail($sformatf("unknown test %s", test));
     endcase
     wait_core_cycles(16);
