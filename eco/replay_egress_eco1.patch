--- a/rtl/window_control.sv
+++ b/rtl/window_control.sv
@@ -401,14 +401,31 @@
         end
     end
 
-    assign tx_issue     = issued_valid;
+    // Replay cancel
+    // A replay chosen at the edge at which an ack frees its flit is
+    // cancelled one cycle after the choice, when oldest holds the ack,
+    // before the gearbox or the read register takes it. The scheduler's
+    // own path stays as it is. The flit lies less than one window ahead
+    // of oldest, or once freed at most one window behind it, so the bit
+    // above the index bits of the offset tells the two apart.
+    /* verilator lint_off UNUSEDSIGNAL */
+    logic [11:0] issued_offset;
+    /* verilator lint_on UNUSEDSIGNAL */
+    logic        issued_freed;
+    logic        replay_cancel;
+
+    assign issued_offset = issued_seq - oldest_q;
+    assign issued_freed  = issued_offset[INDEX_BITS];
+    assign replay_cancel = (issued_selective || issued_timer) && issued_freed;
+
+    assign tx_issue     = issued_valid && !replay_cancel;
     assign issue_seq    = issued_seq;
     assign issue_kind   = issued_restart ? KIND_RESTART : KIND_DATA;
     assign issue_replay = issued_selective | issued_timer;
 
     assign ev_tx_new       = issued_new;
-    assign ev_tx_selective = issued_selective;
-    assign ev_tx_timer     = issued_timer;
+    assign ev_tx_selective = issued_selective && !replay_cancel;
+    assign ev_tx_timer     = issued_timer && !replay_cancel;
 
     // ------------------------------------------------------------------
     // NAK bitmap and window masks
