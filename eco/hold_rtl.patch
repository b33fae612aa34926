diff -ruN a/rtl/nls_ahb.sv b/rtl/nls_ahb.sv
--- a/rtl/nls_ahb.sv
+++ b/rtl/nls_ahb.sv
@@ -33,6 +33,7 @@
   output logic [7:0][1:0] cfg_track_root,
   output logic [7:0][2:0] cfg_track_bin,
   output logic cfg_loop_enable,
+  output logic cfg_loop_hold,
   output logic [15:0] cfg_gain_t,
   output logic [15:0] cfg_gain_f,
   output logic [15:0] cfg_gain_d,
@@ -144,6 +145,7 @@
     .cfg_track_root     (cfg_track_root),
     .cfg_track_bin      (cfg_track_bin),
     .cfg_loop_enable    (cfg_loop_enable),
+    .cfg_loop_hold      (cfg_loop_hold),
     .cfg_gain_t         (cfg_gain_t),
     .cfg_gain_f         (cfg_gain_f),
     .cfg_gain_d         (cfg_gain_d),
diff -ruN a/rtl/nls_ahb_regs.sv b/rtl/nls_ahb_regs.sv
--- a/rtl/nls_ahb_regs.sv
+++ b/rtl/nls_ahb_regs.sv
@@ -31,6 +31,7 @@
   output logic [7:0][1:0]  cfg_track_root,
   output logic [7:0][2:0]  cfg_track_bin,
   output logic             cfg_loop_enable,
+  output logic             cfg_loop_hold,
   output logic [15:0]      cfg_gain_t,
   output logic [15:0]      cfg_gain_f,
   output logic [15:0]      cfg_gain_d,
@@ -180,7 +181,7 @@
           read_word[17:16] = cfg_track_root[request_addr[4:2]];
           read_word[22:20] = cfg_track_bin[request_addr[4:2]];
         end
-        5'h10: read_word[0] = cfg_loop_enable;
+        5'h10: read_word[1:0] = {cfg_loop_hold, cfg_loop_enable};
         5'h11: read_word[15:0] = cfg_gain_t;
         5'h12: read_word[15:0] = cfg_gain_f;
         5'h13: read_word[15:0] = cfg_gain_d;
@@ -429,8 +430,10 @@
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
       cfg_loop_enable <= 1'b0;
+      cfg_loop_hold <= 1'b0;
     end else if (write_enable[16]) begin
       cfg_loop_enable <= request_wdata[0];
+      cfg_loop_hold <= request_wdata[1];
     end
   end
 
diff -ruN a/rtl/nls_joint_loop.sv b/rtl/nls_joint_loop.sv
--- a/rtl/nls_joint_loop.sv
+++ b/rtl/nls_joint_loop.sv
@@ -11,6 +11,7 @@
   input  logic [15:0] freq_err,
   input  logic [3:0][31:0] stream_stamp,
   input  logic cfg_loop_enable,
+  input  logic cfg_loop_hold,
   input  logic [15:0] cfg_gain_t,
   input  logic [15:0] cfg_gain_f,
   input  logic [15:0] cfg_gain_d,
@@ -196,8 +197,10 @@
         state_f <= next_f;
         state_d <= next_d;
         agc_hold <= 1'b1;
-        corr_word <= {next_t[31:8], next_f[31:12], next_d[31:20]};
-        corr_valid <= 1'b1;
+        if (!cfg_loop_hold) begin
+          corr_word <= {next_t[31:8], next_f[31:12], next_d[31:20]};
+          corr_valid <= 1'b1;
+        end
         epoch_pulse <= 1'b1;
         loop_update <= 1'b1;
       end
diff -ruN a/rtl/nls_top.sv b/rtl/nls_top.sv
--- a/rtl/nls_top.sv
+++ b/rtl/nls_top.sv
@@ -65,6 +65,7 @@
   logic [7:0][1:0]  cfg_track_root;
   logic [7:0][2:0]  cfg_track_bin;
   logic             cfg_loop_enable;
+  logic             cfg_loop_hold;
   logic [15:0]      cfg_gain_t;
   logic [15:0]      cfg_gain_f;
   logic [15:0]      cfg_gain_d;
@@ -331,6 +332,7 @@
     .freq_err         (freq_err),
     .stream_stamp     (stream_stamp),
     .cfg_loop_enable  (cfg_loop_enable),
+    .cfg_loop_hold    (cfg_loop_hold),
     .cfg_gain_t       (cfg_gain_t),
     .cfg_gain_f       (cfg_gain_f),
     .cfg_gain_d       (cfg_gain_d),
@@ -386,6 +388,7 @@
     .cfg_track_root     (cfg_track_root),
     .cfg_track_bin      (cfg_track_bin),
     .cfg_loop_enable    (cfg_loop_enable),
+    .cfg_loop_hold      (cfg_loop_hold),
     .cfg_gain_t         (cfg_gain_t),
     .cfg_gain_f         (cfg_gain_f),
     .cfg_gain_d         (cfg_gain_d),
