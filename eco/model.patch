diff -ruN a/model/tracker.py b/model/tracker.py
--- a/model/tracker.py
+++ b/model/tracker.py
@@ -9,7 +9,10 @@
 BANK_WORDS = 144
 NOISE_WORDS = 12
 RING_SLOTS = 8
-VERSION = 0x00E40001
+VERSION = 0x00E40002
+
+# ERRORS fields hold at this value, FRAMES fields wrap at 16 bits
+COUNT_LIMIT = 0xFFFF
 
 
 class OutputBuffer:
@@ -23,7 +26,7 @@
     def new_frame(self, words, previous_taken=True):
         # a newer frame is dropped whole when the frame on offer is not yet fully taken
         if not previous_taken:
-            self.drops = (self.drops + 1) & 0xFFFF
+            self.drops = min(self.drops + 1, COUNT_LIMIT)
             return False
         self.delivered.append(list(words))
         self.frames_done = (self.frames_done + 1) & 0xFFFF
@@ -105,7 +108,7 @@
         if self.beat == BEATS - 1:
             self.beat = 0
             if not last:
-                self.framing_errors = (self.framing_errors + 1) & 0xFFFF
+                self.framing_errors = min(self.framing_errors + 1, COUNT_LIMIT)
                 self.dropping = True
                 return True
             self.frames_accepted = (self.frames_accepted + 1) & 0xFFFF
@@ -116,7 +119,7 @@
             return True
 
         if last:
-            self.framing_errors = (self.framing_errors + 1) & 0xFFFF
+            self.framing_errors = min(self.framing_errors + 1, COUNT_LIMIT)
             self.beat = 0
             return True
         self.beat += 1
