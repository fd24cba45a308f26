diff -ru a/rtl/window_control.sv b/rtl/window_control.sv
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
diff -ru a/tb/replay_egress_tb.sv b/tb/replay_egress_tb.sv
--- a/tb/replay_egress_tb.sv
+++ b/tb/replay_egress_tb.sv
@@ -38,6 +38,11 @@
   localparam int         RESTART_CORE_SLACK = 12;
   localparam int         RESTART_LTX_SLACK  = 6;
 
+  // replay freed by an ack: header written by this core edge after the ack, then read within the line cycles
+  localparam int         ACK_WRITE_EDGES    = 6;
+  localparam int         ACK_LTX_SLACK      = 6;
+  localparam int         CROSSING_BEATS     = 64;
+
   // inputs change this long after the edge, clear of the design's clock muxes
   localparam real        DRIVE_DELAY    = 0.1;
 
@@ -256,6 +261,10 @@
   real                 progress_times [$];
   real                 nak_seen_time [0:4095];
   longint              core_cycle;
+  real                 core_edge_time;
+  real                 core_edge_interval;
+  real                 ack_taken_time [0:4095];
+  real                 ack_write_time [0:4095];
   real                 oldest_times [$];
   logic [11:0]         oldest_history [$];
 
@@ -277,6 +286,12 @@
   real                 go_back_until;
   int                  replay_timeout_cycles;
 
+  // line edges, the last 128 of them by line_cycle
+  longint              line_cycle;
+  real                 line_edge_time [0:127];
+  int                  line_beats_before [0:127];
+  int                  line_valid_run;
+
   // line cuts
   bit                  line_cut_pending;
   real                 line_cut_time;
@@ -853,6 +868,10 @@
         if ((i < 0 || message.nak_mask[i]) && acks_model.nak_bits[acks_model.slot(message.nak_base + 12'(i + 1))])
           nak_seen_time[message.nak_base + 12'(i + 1)] = $realtime;
     if (acks_model.oldest != old_oldest) begin
+      for (logic [11:0] s = old_oldest; s != acks_model.oldest; s++) begin
+        ack_taken_time[s] = $realtime;
+        ack_write_time[s] = $realtime + real'(ACK_WRITE_EDGES) * core_edge_interval;
+      end
       acks_model_acked_total += int'(12'(acks_model.oldest - old_oldest));
       record_progress($realtime);
       oldest_times.push_back($realtime);
@@ -878,6 +897,8 @@
     logic        valid;
     logic [63:0] data;
     core_cycle++;
+    core_edge_interval = $realtime - core_edge_time;
+    core_edge_time = $realtime;
     if (sib_ack_valid === 1'b1 && sib_ack_ready === 1'b1) begin
       take_message(message_queue[0].message);
       void'(message_queue.pop_front());
@@ -1044,6 +1065,7 @@
     end else begin
       line_replays++;
       replay_seen_time[seq] = $realtime;
+      check_replay_after_ack(seq, parsed.start_time);
       if (native_of_ext[seq] != index)
         fail($sformatf("replay of %0d carries native %0d, first sent with native %0d", seq, index,
                        native_of_ext[seq]));
@@ -1064,6 +1086,41 @@
     far_end_take(1'b0, seq, index, replay);
   endfunction
 
+  // A replay of a flit freed by an ack taken at core edge N has its header
+  // written into the line crossing by edge N + 6. The crossing cannot be
+  // seen, so the run of valid beats just before the header stands in for
+  // the beats ahead of it. Every beat read between that write and the header
+  // is in the run, so the bound is never tighter than the design's.
+  function automatic void check_replay_after_ack(logic [11:0] seq, real header_time);
+    real write_time;
+    int  cycles;
+    int  ahead;
+    int  position;
+
+    if (ack_taken_time[seq] < 0.0 || ack_taken_time[seq] >= header_time)
+      return;
+    write_time = ack_write_time[seq];
+    cycles = 0;
+    ahead = 0;
+    for (longint cycle = line_cycle; cycle > 0 && cycle > line_cycle - 128; cycle--) begin
+      position = int'(cycle % 128);
+      if (line_edge_time[position] > header_time)
+        continue;
+      if (line_edge_time[position] == header_time)
+        ahead = line_beats_before[position];
+      // an edge at the write itself samples the old pointer
+      if (line_edge_time[position] < write_time + 0.0005)
+        break;
+      cycles++;
+    end
+    if (trace)
+      note($sformatf("replay of %0d: header %0d line cycles after its write bound, %0d beats before it", seq, cycles,
+                     ahead));
+    if (cycles > ACK_LTX_SLACK + ahead)
+      fail($sformatf("replay of %0d freed by the ack taken at %0.3f ns left at %0.3f ns, %0d line cycles after core edge %0.3f ns, %0d allowed with %0d beats before it",
+                     seq, ack_taken_time[seq], header_time, cycles, write_time, ACK_LTX_SLACK + ahead, ahead));
+  endfunction
+
   // the first restart flit leaves after the quiet interval, as soon as the line has room
   function automatic void check_quiet_interval(real header_time);
     real elapsed;
@@ -1092,6 +1149,7 @@
     end
     ext_sent[seq] = 1'b1;
     native_of_ext[seq] = index;
+    ack_taken_time[seq] = -1.0e9;
     line_new_flits++;
   endfunction
 
@@ -1238,6 +1296,10 @@
   always @(posedge ltx_clock) begin
     bit any_idle;
 
+    line_cycle++;
+    line_edge_time[line_cycle % 128] = $realtime;
+    line_beats_before[line_cycle % 128] = line_valid_run;
+
     any_idle = 1'b1;
     if (rst_ltx_n !== 1'b1) begin
       ltx_reset_cycles++;
@@ -1266,6 +1328,11 @@
       if (ltx_valid === 1'b1 && !any_idle)
         busy_full++;
     end
+
+    if (ltx_valid !== 1'b1)
+      line_valid_run = 0;
+    else if (line_valid_run < CROSSING_BEATS)
+      line_valid_run++;
   end
 
   // flits the design holds and has not yet put on the line, as seen from the ports
@@ -1493,6 +1560,8 @@
     oldest_times.delete();
     oldest_history.delete();
     progress_times.delete();
+    foreach (ack_taken_time[i])
+      ack_taken_time[i] = -1.0e9;
   endfunction
 
   function automatic void ltx_reset_assert();
@@ -1637,7 +1706,7 @@
       fail("acknowledgement messages not taken");
   endtask
 
-  // no replay before the expiry, and a replay once the ack lands two edges or more after it
+  // no replay before the expiry or in the two attempts from it, and a replay in every later one
   function automatic void judge_expiry_sweep(string name, int first_offset, bit expired [$], bit replayed [$]);
     int first_expired;
     first_expired = -1;
@@ -1656,6 +1725,14 @@
     for (int i = first_expired + 2; i < expired.size(); i++)
       if (!replayed[i])
         fail($sformatf("%s: the replay chosen before the ack at offset %0d was not sent", name, first_offset + i));
+
+    // An expiry on the edge at which the ack moves oldest still counts, and
+    // its replay would be chosen from a window that holds the ack. One
+    // attempt later the replay is chosen on that edge and cancelled.
+    for (int i = first_expired; i < first_expired + 2; i++)
+      if (replayed[i])
+        fail($sformatf("%s: the flit freed by the ack at offset %0d was replayed, its replay must be cancelled", name,
+                       first_offset + i));
     note($sformatf("%s: first expiry at offset %0d, replay of the freed flit %0d and %0d at the two offsets from there",
                    name, first_offset + first_expired, replayed[first_expired], replayed[first_expired + 1]));
   endfunction
@@ -1963,8 +2040,9 @@
   endtask
 
   // a NAK and then the ack of the same flit, the ack taken delay cycles after the NAK
+  // at delay 0 one message carries both
   task automatic selective_ack_race();
-    int           delays [4] = '{-1, 1, 2, 3};
+    int           delays [6] = '{-1, 0, 1, 2, 3, 4};
     logic [31:0]  selective;
     logic [31:0]  selective_after;
     int unsigned  replays_before;
@@ -1988,7 +2066,9 @@
       nak = ack_message(1'b0, 12'd0, 1'b1, flit, 32'd0, 1'b0);
       ack = ack_message(1'b1, flit, 1'b0, 12'd0, 32'd0, 1'b0);
       start = core_cycle + 3;
-      if (delays[i] < 0) begin
+      if (delays[i] == 0) begin
+        push_timed(ack_message(1'b1, flit, 1'b1, flit, 32'd0, 1'b0), start);
+      end else if (delays[i] < 0) begin
         push_timed(ack, start);
         push_timed(nak, start - delays[i]);
       end else begin
@@ -2004,6 +2084,13 @@
       // the NAK bit is set at the edge after the NAK is taken, and the scheduler chooses at the next
       if (delays[i] < 0 && replays != 0)
         fail($sformatf("NAK of acknowledged flit %0d replayed", flit));
+      if (delays[i] == 0 && replays != 0)
+        fail($sformatf("NAK of %0d in the message that acknowledges it replayed", flit));
+      // The ack moves oldest on the edge at which the replay is chosen, and
+      // the issue stage cancels that replay before it is read or counted.
+      if (delays[i] == 1 && (replays != 0 || selective_after != selective || far_duplicates != duplicates_before))
+        fail($sformatf("ack 1 cycle after the NAK of %0d lands as its replay is chosen: %0d replays, %0d counted in TX_SELECTIVE_REPLAYS, %0d duplicates at the far end, the replay must be cancelled",
+                       flit, replays, selective_after - selective, far_duplicates - duplicates_before));
       if (delays[i] >= 2 && replays != 1)
         fail($sformatf("ack %0d cycles after the NAK of %0d: %0d replays, the one chosen before the ack expected",
                        delays[i], flit, replays));
@@ -2829,6 +2916,14 @@
     far_duplicates = 0;
     far_line_hold = 1'b0;
     core_cycle = 0;
+    core_edge_time = 0.0;
+    core_edge_interval = core_period;
+    line_cycle = 0;
+    line_valid_run = 0;
+    foreach (ack_taken_time[i])
+      ack_taken_time[i] = -1.0e9;
+    foreach (line_edge_time[i])
+      line_edge_time[i] = -1.0e9;
     foreach (nak_seen_time[i])
       nak_seen_time[i] = -1.0e9;
     foreach (replay_seen_time[i])
