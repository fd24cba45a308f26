diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index 1d27a5e..6f69b0c 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -70,7 +70,14 @@ module control_registers (
     localparam logic [7:0] ADDR_NRX_DUPLICATES        = 8'h15;
     localparam logic [7:0] ADDR_RESTARTS              = 8'h16;
 
-    localparam logic [31:0] BLOCK_ID               = 32'h5245_0001;
+    // BLOCK_ID is the block code and a revision. The read multiplexer
+    // gives the base layers' revision, and the answer stage puts in the
+    // metal revision, which the layout takes from tie cells and spares
+    // so that a metal-only change can set any of its bits.
+    localparam logic [15:0] BLOCK_CODE             = 16'h5245;
+    localparam logic [7:0]  BASE_REVISION          = 8'h01;
+    localparam logic [7:0]  METAL_REVISION         = 8'h02;
+    localparam logic [31:0] BLOCK_ID               = {BLOCK_CODE, 8'h00, BASE_REVISION};
     localparam logic [15:0] REPLAY_TIMEOUT_DEFAULT = 16'h0800;
 
     localparam int CORE_COUNTERS = 8;
@@ -283,6 +290,17 @@ module control_registers (
     end
 
     // Answer
+    // access_addr still holds the access's address at the answer stage,
+    // since a new request reaches the core at most once a clk_ring cycle.
+    logic [31:0] answer_value;
+
+    always_comb begin
+        answer_value = result_value;
+        if (access_addr == ADDR_BLOCK_ID) begin
+            answer_value[7:0] = METAL_REVISION;
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (channel_reset) begin
             result_valid <= 1'b0;
@@ -298,7 +316,7 @@ module control_registers (
             end
             if (result_valid) begin
                 ack_toggle <= request_taken;
-                ack_rdata  <= result_gray ? {16'd0, gray_to_binary(result_value[15:0])} : result_value;
+                ack_rdata  <= result_gray ? {16'd0, gray_to_binary(result_value[15:0])} : answer_value;
             end
         end
     end
