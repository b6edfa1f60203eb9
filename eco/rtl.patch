--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -40,7 +40,7 @@
     localparam OFFSET_ERRORS = 4'h6;
     localparam OFFSET_VERSION = 4'h7;
 
-    localparam VERSION = 32'h00E4_0001;
+    localparam VERSION = 32'h00E4_0002;
 
     reg         enable;
     reg  [1:0]  geom_sel;
@@ -194,6 +194,12 @@
         end
     endgenerate
 
+    // The error counts hold at their largest value. Frame discard comes late
+    // in the cycle, so the held value is formed from the count alone and the
+    // enable only chooses it.
+    wire [15:0] estimates_dropped_next = (estimates_dropped == 16'hFFFF) ? estimates_dropped : estimates_dropped + 16'd1;
+    wire [15:0] framing_errors_next = (framing_errors == 16'hFFFF) ? framing_errors : framing_errors + 16'd1;
+
     // counters
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -209,10 +215,10 @@
                 frames_estimated <= frames_estimated + 16'd1;
             end
             if (est_drop) begin
-                estimates_dropped <= estimates_dropped + 16'd1;
+                estimates_dropped <= estimates_dropped_next;
             end
             if (frame_discard) begin
-                framing_errors <= framing_errors + 16'd1;
+                framing_errors <= framing_errors_next;
             end
         end
     end
