--- a/rtl/top/oam_port.sv
+++ b/rtl/top/oam_port.sv
@@ -195,9 +195,10 @@
   end
 
   // STAGE 1: READ
-  // A counter write needs no read, and a counter read only its own memory.
+  // A counter write needs no read. A frame counter read also reads the byte
+  // counter, for the pair capture.
   assign frames_read1 = valid1 & (~is_access1 | (~access_write & ~access_kind));
-  assign bytes_read1  = valid1 & (~is_access1 | (~access_write & access_kind));
+  assign bytes_read1  = valid1 & (~is_access1 | ~access_write);
 
   // STAGE 2
   clock_gate u_stage2_gate (
@@ -331,11 +332,54 @@
   assign frames_write3 = valid3 & (~is_access3 | (write3 & ~kind3));
   assign bytes_write3  = valid3 & (~is_access3 | (write3 & kind3));
 
+  // PAIR CAPTURE
+  // A frame counter read takes its leaf's byte count from the same split, with
+  // the bypass. Byte counter reads of that leaf return it until the next frame
+  // counter read of the port, a write of either counter of the leaf, a core
+  // reset or BIST, so that a read launched again after a management reset
+  // returns the same sample.
+  logic        capture_load;
+  logic        capture_clear;
+  logic        capture_enable;
+  logic        capture_clk;
+  logic        capture_valid;
+  logic [7:0]  capture_leaf;
+  logic [31:0] capture_bytes;
+  logic        capture_hit;
+
+  assign capture_load   = valid3 & is_access3 & ~write3 & ~kind3 & ~bist_hold;
+  assign capture_clear  = bist_hold | (valid3 & is_access3 & write3 & (leaf3 == capture_leaf));
+  assign capture_enable = capture_load | capture_clear;
+
+  clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (capture_enable),
+    .test_enable (test_enable),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk or negedge rst_n[1]) begin
+    if (!rst_n[1]) begin
+      capture_valid <= 1'b0;
+      capture_leaf  <= 8'd0;
+      capture_bytes <= 32'd0;
+    end else begin
+      capture_valid <= capture_load;
+      capture_leaf  <= leaf3;
+      capture_bytes <= bytes_base;
+    end
+  end
+
+  assign capture_hit = capture_valid & (capture_leaf == leaf3);
+
   // REPLY REGISTER
   // The reply crosses the die to the register block, so it leaves the strip
-  // from flops, one cycle after the access.
+  // from flops, one cycle after the access. The live count is kept as a net
+  // of its own, so that the captured count is selected after it.
   logic reply_enable;
   logic reply_clk;
+  logic reply_captured;
+  (* keep *) logic [31:0] reply_live;
 
   assign reply_enable = valid3 & is_access3;
 
@@ -354,8 +398,11 @@
     end
   end
 
+  assign reply_live     = access_kind ? bytes_base : frames_base;
+  assign reply_captured = access_kind & capture_hit;
+
   always_ff @(posedge reply_clk) begin
-    access_read_data <= access_kind ? bytes_base : frames_base;
+    access_read_data <= reply_captured ? capture_bytes : reply_live;
   end
 
   // STAGE 4 AND 5: WRITE HISTORY
