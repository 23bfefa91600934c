diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -28,6 +28,7 @@
   input  logic            deskew_invalid,
   input  logic            align_lost,
   input  logic [15:0]     drop_count,
+  output logic            drop_clear,
   input  logic [3:0][4:0] timing_offset,
   output logic            leak_req,
   output logic            leak_write,
@@ -37,7 +38,7 @@
   input  logic [31:0]     leak_rdata
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D45_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h4D45_0101;
 
   // Synchronize the request
   // The synchronizer is not cleared by the core reset. A cleared stage
@@ -290,13 +291,21 @@
     end
   end
 
+  // Clear a counter on a write to it
+  logic invalid_clear;
+
+  assign drop_clear    = register_write && (word == 8'd8);
+  assign invalid_clear = register_write && (word == 8'd9);
+
   // Count invalid samples, saturating
+  // A sample that arrives with the clearing write is counted after the
+  // clear, so that no event is lost.
   logic [15:0] invalid_count;
   logic        invalid_clk;
 
   clock_gate u_invalid_gate (
     .clk      (clk),
-    .enable   (deskew_invalid && (invalid_count != 16'hFFFF)),
+    .enable   (invalid_clear || (deskew_invalid && (invalid_count != 16'hFFFF))),
     .scan_en  (scan_en),
     .gated_clk(invalid_clk)
   );
@@ -304,11 +313,17 @@
   always_ff @(posedge invalid_clk or negedge rst_n) begin
     if (!rst_n) begin
       invalid_count <= '0;
+    end else if (invalid_clear) begin
+      invalid_count <= {15'd0, deskew_invalid};
     end else begin
       invalid_count <= invalid_count + 16'd1;
     end
   end
 
+  // Check that a clear keeps a same-cycle event
+  invalid_clear_keeps_event : assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(invalid_clear) || (invalid_count == {15'd0, $past(deskew_invalid)}));
+
   // Select the read value
   logic [31:0] status_value;
   logic [31:0] timing_value;
diff -ruN a/rtl/molasse_evm.sv b/rtl/molasse_evm.sv
--- a/rtl/molasse_evm.sv
+++ b/rtl/molasse_evm.sv
@@ -103,6 +103,7 @@
   logic        align_lost;
   logic        align_acquired;
   logic [15:0] drop_count;
+  logic        drop_clear;
   logic [3:0][4:0] timing_offset;
   logic        leak_req;
   logic        leak_write;
@@ -469,6 +470,7 @@
     .axis_tvalid   (axis_tvalid),
     .axis_tlast    (axis_tlast),
     .axis_tready   (axis_tready),
+    .drop_clear    (drop_clear),
     .drop_count    (drop_count)
   );
 
@@ -530,6 +532,7 @@
     .deskew_invalid  (deskew_invalid),
     .align_lost      (align_lost),
     .drop_count      (drop_count),
+    .drop_clear      (drop_clear),
     .timing_offset   (timing_offset),
     .leak_req        (leak_req),
     .leak_write      (leak_write),
diff -ruN a/rtl/stream_out.sv b/rtl/stream_out.sv
--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -15,6 +15,7 @@
   output logic        axis_tvalid,
   output logic        axis_tlast,
   input  logic        axis_tready,
+  input  logic        drop_clear,
   output logic [15:0] drop_count
 );
 
@@ -198,7 +199,10 @@
       if (offer) begin
         sequence_number <= sequence_number + 16'd1;
       end
-      if (offer_dropped && drop_count != 16'hffff) begin
+      // A drop in the cycle of a clear is counted after it
+      if (drop_clear) begin
+        drop_count <= {15'd0, offer_dropped};
+      end else if (offer_dropped && drop_count != 16'hffff) begin
         drop_count <= drop_count + 16'd1;
       end
 
@@ -275,4 +279,7 @@
   event_queue_never_overflows : assert property (@(posedge clk) disable iff (!rst_n)
     !event_push || !event_valid[EVENT_SLOTS-1] || event_pop);
 
+  drop_clear_keeps_drop : assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(drop_clear) || (drop_count == {15'd0, $past(offer_dropped)}));
+
 endmodule
