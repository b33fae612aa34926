diff -ruN a/model/nls_model.py b/model/nls_model.py
--- a/model/nls_model.py
+++ b/model/nls_model.py
@@ -471,6 +471,7 @@
     def __init__(self):
         self.reset()
         self.tracked = [(0, 0, 0)] * TRACKED_PEAKS
+        self.sent_word = 0
 
     def reset(self):
         self.state_t = 0
@@ -482,7 +483,7 @@
     def load(self, track_cfg_words):
         self.tracked = [track_fields(word) for word in track_cfg_words]
 
-    def update(self, observations, error_f, gains, stamp_difference):
+    def update(self, observations, error_f, gains, stamp_difference, hold=False):
         gain_t, gain_f, gain_d, gain_tf = [gain & 0xFFFF for gain in gains]
         positions = {observation.peak: observation.position for observation in observations}
 
@@ -505,12 +506,16 @@
         self.state_d = state_d
         self.correction = ((state_t >> 8) << 32) | ((state_f >> 12) << 12) | (state_d >> 20)
 
+        # a held update moves the states but leaves the port's last word
+        if not hold:
+            self.sent_word = self.correction
+
         for observation in observations:
             centre = unsigned(observation.position + 128, POSITION_BITS) >> 8
             _, root, bin_index = self.tracked[observation.peak]
             self.tracked[observation.peak] = (centre, root, bin_index)
         self.agc_hold = True
-        return {"error_t": error_t, "error_d": error_d}
+        return {"error_t": error_t, "error_d": error_d, "sent": not hold}
 
     def track_state_words(self):
         return [track_word(*entry) for entry in self.tracked]
@@ -553,7 +558,7 @@
         update = None
         if self.params["loop_ctrl"] & 1:
             update = self.loop.update(observations, error_f, self.params["gains"],
-                                      self.stamp_difference)
+                                      self.stamp_difference, hold=bool(self.params["loop_ctrl"] & 2))
         return observations, error_f, update
 
 
@@ -749,6 +754,27 @@
     loop.update(zero, -1, (0, 1, 0, 0), 0)
     check("negative frequency error wraps the state", loop.state_f == 2**32 - 1)
 
+    # hold
+    loop.update(zero, 0, (0, 4096, 0, 0), 0)
+    held = loop.update(zero, 5, (0, 4096, 0, 0), 0, hold=True)
+    check("a held update moves the states and keeps the sent word",
+          not held["sent"] and loop.state_f == 0x4FFF and loop.correction == 0x4000
+          and loop.sent_word == 0xFFFFF000)
+    released = loop.update(zero, 7, (0, 4096, 0, 0), 0)
+    check("the first update after a hold sends its word",
+          released["sent"] and loop.state_f == 0xBFFF and loop.sent_word == 0xB000)
+    params = {"ref": 0, "track_enable": 1, "track_cfg": [track_word(start, 2, 2)] * TRACKED_PEAKS,
+              "bin_step": 0, "phase_ref": 0x1234, "loop_ctrl": 3, "gains": (0, 4096, 0, 0)}
+    block = Block(params, [reference_words] * 2, [capture] * STREAMS)
+    block.track_load()
+    _, _, first = block.tracking_round(24)
+    held_state, held_word = block.loop.state_f, block.loop.sent_word
+    params["loop_ctrl"] = 1
+    _, _, second = block.tracking_round(24)
+    check("LOOP_CTRL bit 1 holds the word of a round",
+          not first["sent"] and held_state != 0 and held_word == 0
+          and second["sent"] and block.loop.sent_word == block.loop.correction != 0)
+
     if failures:
         print("selftest FAILED: %d check(s)" % len(failures))
         return 1
