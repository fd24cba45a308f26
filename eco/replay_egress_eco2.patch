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
diff --git a/tb/replay_egress_tb.sv b/tb/replay_egress_tb.sv
index 4998425..03493e8 100644
--- a/tb/replay_egress_tb.sv
+++ b/tb/replay_egress_tb.sv
@@ -10,6 +10,25 @@ module replay_egress_tb;
   import flit_codes_pkg::*;
   import replay_model_pkg::*;
 
+  // ----------------------------------------------------------------------
+  // Release under test
+  // ----------------------------------------------------------------------
+  // The only place that names the release. Every run reads BLOCK_ID over
+  // the ring and compares it with the value of this release in the table
+  // of release_block_id(): bits 31:16 block code 0x5245, bits 15:8
+  // reserved 0, bits 7:0 revision (0x01 up to release 1.2, 0x02 from
+  // release 1.3, which tells that an acknowledged flit is not sent again).
+
+  localparam string      RELEASE        = "1.3";
+
+  function automatic logic [31:0] release_block_id(string name);
+    if (name == "1.0" || name == "1.1" || name == "1.2")
+      return 32'h5245_0001;
+    if (name == "1.3")
+      return 32'h5245_0002;
+    return 32'hFFFF_FFFF;
+  endfunction
+
   // ----------------------------------------------------------------------
   // Settings
   // ----------------------------------------------------------------------
@@ -43,6 +62,12 @@ module replay_egress_tb;
   localparam int         ACK_LTX_SLACK      = 6;
   localparam int         CROSSING_BEATS     = 64;
 
+  // two resets in mid-traffic: the first restart flit after a line reset
+  // released later than the quiet interval, counted from that release
+  // (assumed, the interface gives no figure for the line crossing's handshake)
+  localparam int         LATE_LINE_CORE_SLACK = 40;
+  localparam int         LATE_LINE_LTX_SLACK  = 40;
+
   // inputs change this long after the edge, clear of the design's clock muxes
   localparam real        DRIVE_DELAY    = 0.1;
 
@@ -327,6 +352,22 @@ module replay_egress_tb;
   int                  ring_up_cycles;
   int                  ltx_up_cycles;
 
+  // clocks of the test-mode run, which ends in function for its BLOCK_ID read
+  real                 functional_core_period;
+  bit                  test_clock_stop = 1'b0;
+  bit                  functional_clocks = 1'b0;
+
+  // native side restarted as at power-up: NAKs of 1023 and the new sequence space
+  bit                  native_restart_armed;
+  int                  native_restart_naks;
+  longint              native_restart_base;
+
+  // two resets in mid-traffic
+  int                  reset_window_floor;
+  int unsigned         naks_at_core_release;
+  bit                  late_line_release;
+  real                 line_release_time;
+
   // ring
   logic [8:0]          ring_stimulus [$];
   ring_frame_t         ring_sent [$];
@@ -388,6 +429,7 @@ module replay_egress_tb;
   initial begin
     core_period = 0.6779;
     void'($value$plusargs("period_ns=%f", core_period));
+    functional_core_period = core_period;
     nrx_period = NRX_PERIOD;
     ltx_period = LTX_PERIOD;
     ring_period = RING_PERIOD;
@@ -406,45 +448,51 @@ module replay_egress_tb;
   initial begin
     clk_core = 1'b0;
     core_clock = 1'b0;
+    // in the test-mode run the clock starts only for the final BLOCK_ID read
     if (test_mode_run()) begin
       #0.05 clk_core = 1'b1;
+      wait (functional_clocks);
     end else begin
       #0.211;
-      forever begin
-        #(core_period / 2.0);
-        clk_core = ~clk_core;
-        core_clock = clk_core;
-      end
+    end
+    forever begin
+      #(core_period / 2.0);
+      clk_core = ~clk_core;
+      core_clock = clk_core;
     end
   end
 
   initial begin
     clk_nrx = 1'b0;
     nrx_clock = 1'b0;
+    // in the test-mode run the clock starts only for the final BLOCK_ID read
     if (test_mode_run()) begin
       #0.05 clk_nrx = 1'b1;
+      wait (functional_clocks);
     end else begin
       #0.137;
-      forever begin
-        #(nrx_period / 2.0);
-        clk_nrx = ~clk_nrx;
-        nrx_clock = clk_nrx;
-      end
+    end
+    forever begin
+      #(nrx_period / 2.0);
+      clk_nrx = ~clk_nrx;
+      nrx_clock = clk_nrx;
     end
   end
 
   initial begin
     clk_ltx = 1'b0;
     ltx_clock = 1'b0;
+    // in the test-mode run the clock starts only for the final BLOCK_ID read
     if (test_mode_run()) begin
       #0.05 clk_ltx = 1'b1;
+      wait (functional_clocks);
     end else begin
       #0.389;
-      forever begin
-        #(ltx_period / 2.0);
-        clk_ltx = ~clk_ltx;
-        ltx_clock = clk_ltx;
-      end
+    end
+    forever begin
+      #(ltx_period / 2.0);
+      clk_ltx = ~clk_ltx;
+      ltx_clock = clk_ltx;
     end
   end
 
@@ -453,13 +501,14 @@ module replay_egress_tb;
     ring_clock = 1'b0;
     if (test_mode_run()) begin
       #0.05 clk_ring = 1'b1;
+      wait (functional_clocks);
     end else begin
       #1.3;
-      forever begin
-        #(ring_period / 2.0);
-        clk_ring = ~clk_ring;
-        ring_clock = clk_ring;
-      end
+    end
+    forever begin
+      #(ring_period / 2.0);
+      clk_ring = ~clk_ring;
+      ring_clock = clk_ring;
     end
   end
 
@@ -468,7 +517,7 @@ module replay_egress_tb;
     tclk = 1'b0;
     if (test_mode_run()) begin
       #(TEST_PHASE);
-      forever begin
+      while (!test_clock_stop) begin
         tclk = 1'b1;
         core_clock = 1'b1;
         nrx_clock = 1'b1;
@@ -717,6 +766,8 @@ module replay_egress_tb;
     if (sib_native_valid === 1'b1 && sib_native_ready === 1'b1 && rst_core_n === 1'b1) begin
       seq = sib_native_data[9:0];
       is_nak = sib_native_data[16];
+      if (native_restart_armed)
+        native_restart_message(is_nak, seq);
       offset = seq - sender_acked[9:0];
       if ((sib_native_data & ~32'h0001_03FF) != 32'd0)
         fail($sformatf("native message 0x%08h has reserved bits set", sib_native_data));
@@ -749,6 +800,47 @@ module replay_egress_tb;
     sib_native_ready = ready;
   end
 
+  // After a reset of the core and native receive together the native side
+  // restarts as at power-up (Interface, sections 8.6 and 9): the first
+  // native message is a NAK of 1023, once or twice, which asks the native
+  // end to start again from sequence 0. The native end then abandons every
+  // flit it holds and starts a new sequence space at the next global index
+  // whose sequence is 0, and sends nothing until the run lets it go on.
+  function automatic void native_restart_arm();
+    native_restart_armed = 1'b1;
+    native_restart_naks = 0;
+    native_restart_base = -1;
+  endfunction
+
+  function automatic void native_restart_message(bit is_nak, logic [9:0] seq);
+    longint top;
+    if (!is_nak || seq != 10'h3FF) begin
+      if (native_restart_naks == 0)
+        fail($sformatf("native %s %0d is the first native message after the core and native receive resets, a NAK of 1023 expected (Interface, sections 8.6 and 9)",
+                       is_nak ? "NAK" : "ack", seq));
+      return;
+    end
+    native_restart_naks++;
+    if (native_restart_naks > 2)
+      fail($sformatf("NAK of 1023 received %0d times after the core and native receive resets, once or twice expected",
+                     native_restart_naks));
+    if (native_restart_naks > 1)
+      return;
+    top = sender_next_new - 1;
+    if (sender_highest_sent > top)
+      top = sender_highest_sent;
+    native_restart_base = ((top + 1 + 1023) / 1024) * 1024;
+    if (trace)
+      note($sformatf("native end restarts at global %0d, sequence 0, after its flits up to %0d", native_restart_base,
+                     top));
+    sender_next_new = native_restart_base;
+    sender_send_ptr = native_restart_base;
+    sender_acked = native_restart_base - 1;
+    sender_highest_sent = native_restart_base - 1;
+    sender_traffic = 1'b0;
+    sender_progress = $realtime;
+  endfunction
+
   function automatic void native_message(bit is_nak, longint global_index);
     logic [9:0] expected;
 
@@ -1130,6 +1222,13 @@ module replay_egress_tb;
     elapsed = header_time - core_release_time;
     earliest = real'(QUIET_CYCLES) * core_period;
     latest = real'(QUIET_CYCLES + RESTART_CORE_SLACK) * core_period + real'(RESTART_LTX_SLACK) * ltx_period;
+    // a line reset released after the quiet interval: the restart flit is
+    // due already and leaves once the line crossing is usable again
+    if (late_line_release && line_release_time - core_release_time > earliest) begin
+      earliest = line_release_time - core_release_time;
+      latest = earliest + real'(LATE_LINE_CORE_SLACK) * core_period + real'(LATE_LINE_LTX_SLACK) * ltx_period;
+      note($sformatf("first restart flit %0.1f ns after the line reset ended", header_time - line_release_time));
+    end
     if (quiet_write_seen)
       note($sformatf("first restart flit %0.1f ns after the core reset ended, REPLAY_TIMEOUT written before it",
                      elapsed));
@@ -1505,6 +1604,24 @@ module replay_egress_tb;
       fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value & mask, expected & mask));
   endtask
 
+  // BLOCK_ID against the release under test (RELEASE)
+  function automatic void check_block_id(logic [31:0] value, string where);
+    logic [31:0] expected;
+    expected = release_block_id(RELEASE);
+    if (value !== expected) begin
+      fail($sformatf("BLOCK_ID reads 0x%08h %s, release %s reads 0x%08h (code 0x%04h, revision 0x%02h)", value, where,
+                     RELEASE, expected, expected[31:16], expected[7:0]));
+      $error("BLOCK_ID reads 0x%08h %s, release %s reads 0x%08h: the design is not release %s", value, where, RELEASE,
+             expected, RELEASE);
+    end
+  endfunction
+
+  task automatic read_block_id(input string where);
+    logic [31:0] value;
+    ring_read(REG_BLOCK_ID, value);
+    check_block_id(value, where);
+  endtask
+
   // ----------------------------------------------------------------------
   // Resets
   // ----------------------------------------------------------------------
@@ -1557,6 +1674,7 @@ module replay_egress_tb;
     line_cut_time = $realtime;
     line_cut_grace = CUT_GRACE_CORE;
     line_cut_corrupt = 1'b0;
+    late_line_release = 1'b0;
     oldest_times.delete();
     oldest_history.delete();
     progress_times.delete();
@@ -2647,6 +2765,369 @@ module replay_egress_tb;
     drain(5000.0);
   endtask
 
+  // ----------------------------------------------------------------------
+  // Two resets in mid-traffic
+  // ----------------------------------------------------------------------
+  // Interface, section 9: rst_core_n with rst_ltx_n behaves as a core reset
+  // alone (section 8.2), and the line restarts once both are released and
+  // the line crossing's reset handshake has ended; rst_core_n with
+  // rst_nrx_n restarts the native side as at power-up (section 8.6), with a
+  // NAK of 1023 once or twice. The order of release is free in both.
+
+  // the core reset of a pair; the window that the bench has seen on the
+  // line and not seen acknowledged is a floor of FLITS_LOST_AT_RESET
+  function automatic void pair_core_assert(bit second, bit native_restart);
+    real first_time;
+    real first_end;
+    bit  corrupt;
+    first_time = line_cut_time;
+    first_end = line_cut_time + line_cut_grace;
+    corrupt = line_cut_corrupt;
+    if (line_epoch_pending)
+      reset_window_floor = 0;
+    else
+      reset_window_floor = int'(12'(line_sent_limit - acks_model.oldest));
+    if (native_restart)
+      native_restart_arm();
+    core_reset_assert();
+    if (second)
+      keep_first_cut(first_time, first_end, corrupt);
+  endfunction
+
+  function automatic void pair_ltx_assert(bit second);
+    real first_time;
+    real first_end;
+    bit  corrupt;
+    first_time = line_cut_time;
+    first_end = line_cut_time + line_cut_grace;
+    corrupt = line_cut_corrupt;
+    ltx_reset_assert();
+    if (second)
+      keep_first_cut(first_time, first_end, corrupt);
+  endfunction
+
+  // the second reset of a pair cuts nothing more than the first: the cut
+  // dates from the first, and the grace covers the later of the two
+  function automatic void keep_first_cut(real first_time, real first_end, bit corrupt);
+    real end_time;
+    end_time = line_cut_time + line_cut_grace;
+    if (first_end > end_time)
+      end_time = first_end;
+    line_cut_time = first_time;
+    line_cut_grace = end_time - first_time;
+    line_cut_corrupt = line_cut_corrupt || corrupt;
+  endfunction
+
+  // an ack offered in the first core cycle after the release, as in reset_core
+  task automatic pair_core_release();
+    release_between_edges(0);
+    naks_at_core_release = native_naks_seen;
+    push_message(ack_message(1'b1, 12'd77, 1'b0, 12'd0, 32'd0, 1'b0), 0.0);
+    sib_ack_valid = 1'b1;
+    sib_ack_data = message_queue[0].message;
+  endtask
+
+  // a flit start in the first native cycle after the release, as in reset_nrx
+  task automatic pair_nrx_release();
+    @(posedge nrx_clock);
+    #(nrx_period * 0.4);
+    sender_second_pending = 1'b0;
+    rst_nrx_n = 1'b1;
+    drive_native_now();
+  endtask
+
+  task automatic pair_ltx_release(input bit late);
+    release_between_edges(2);
+    late_line_release = late;
+    line_release_time = $realtime;
+  endtask
+
+  // between two core edges, in the cycle before an ack is taken
+  task automatic wait_ack_offered(input real phase);
+    bit found;
+    found = 1'b0;
+    for (int i = 0; i < 4000 && !found; i++) begin
+      @(posedge core_clock);
+      #(DRIVE_DELAY + 0.01);
+      found = sib_ack_valid === 1'b1 && sib_ack_ready === 1'b1;
+    end
+    if (!found)
+      fail("no ack transfer to cut with the resets");
+    #(core_period * phase - DRIVE_DELAY - 0.01);
+  endtask
+
+  task automatic wait_ltx_mid_flit();
+    do
+      @(posedge ltx_clock);
+    while (!(ltx_valid === 1'b1 && parser.blocks_held > 0));
+    #(ltx_period * 0.3);
+  endtask
+
+  task automatic wait_nrx_mid_flit();
+    do
+      @(posedge nrx_clock);
+    while (!sender_second_pending);
+    @(posedge nrx_clock);
+    #(nrx_period * 0.3);
+  endtask
+
+  task automatic check_lost_floor(input string step);
+    logic [31:0] lost;
+    ring_read(REG_FLITS_LOST, lost);
+    if (lost[9:0] > 10'(WINDOW_FLITS) || int'(lost[9:0]) < reset_window_floor)
+      fail($sformatf("%s: FLITS_LOST_AT_RESET reads %0d, the line showed %0d flits sent and not acknowledged at the reset",
+                     step, lost[9:0], reset_window_floor));
+  endtask
+
+  // core registers return to their reset values (section 8.2)
+  task automatic check_core_defaults(input string step);
+    expect_register(REG_SCRATCH, 32'd0, '1, {"SCRATCH ", step});
+    expect_register(REG_REPLAY_TIMEOUT, 32'h0000_0800, 32'h0000_FFFF, {"REPLAY_TIMEOUT ", step});
+  endtask
+
+  // values that the core reset must clear
+  task automatic pair_mark_core();
+    ring_write(REG_SCRATCH, 32'h5A5A_0000 | 32'(core_epoch));
+    ring_write(REG_REPLAY_TIMEOUT, 32'h0000_0900);
+    acks_model.replay_timeout = 32'h900;
+  endtask
+
+  task automatic after_core_ltx(input string step, input int unsigned realigned);
+    after_core_reset(1'b0);
+    check_lost_floor(step);
+    check_core_defaults({"after ", step});
+    if (line_cuts_realigned == realigned)
+      fail($sformatf("%s: no realigned header after the resets", step));
+    wait_native(300, 4000.0);
+  endtask
+
+  // One pair of resets in mid-traffic: other is 1 for rst_ltx_n and 2 for
+  // rst_nrx_n. The first assertion falls (where) 0 between core edges
+  // while an ack is offered, 1 in mid-flit of the other domain, 2 just
+  // before an edge of the third clock (clk_nrx with the line, clk_ltx with
+  // native receive), 3 just before a core edge, 4 just before an edge of
+  // the other domain's clock. A gap of 0 asserts or releases both at once.
+  // Every core reset is held for at least 35 ns.
+  task automatic reset_pair(input int other, input int where, input bit other_first, input real assert_gap,
+                            input bit other_released_first, input real release_gap, input string step);
+    int unsigned realigned;
+    real         gap_start;
+
+    pair_mark_core();
+    realigned = line_cuts_realigned;
+    do begin
+      if (other == 2)
+        wait_native_placed();
+      case (where)
+        0: wait_ack_offered(0.4);
+        1: if (other == 1) wait_ltx_mid_flit(); else wait_nrx_mid_flit();
+        2: align_before_edge(other == 1 ? 1 : 2, 0.02);
+        3: align_before_edge(0, 0.02);
+        default: align_before_edge(other == 1 ? 2 : 1, 0.02);
+      endcase
+    end while (other == 2 && sender_acked[9:0] > 10'd100);
+    note($sformatf("%s: resets asserted", step));
+
+    // native messages taken before rst_core_n falls belong to the old sequence space
+    if (assert_gap == 0.0) begin
+      pair_core_assert(1'b0, other == 2);
+      pair_other_assert(other, 1'b1);
+    end else if (other_first) begin
+      pair_other_assert(other, 1'b0);
+      #(assert_gap);
+      pair_core_assert(other == 1, other == 2);
+    end else begin
+      pair_core_assert(1'b0, other == 2);
+      #(assert_gap);
+      pair_other_assert(other, 1'b1);
+    end
+    #0.001;
+    if (sib_ack_ready !== 1'b0 || sib_native_valid !== 1'b0)
+      fail($sformatf("%s: handshake outputs not forced low while rst_core_n is asserted", step));
+    #(35.0);
+
+    if (release_gap == 0.0) begin
+      pair_release_together(other);
+    end else if (other_released_first) begin
+      pair_other_release(other, 1'b0);
+      #(release_gap);
+      pair_core_release();
+    end else begin
+      pair_core_release();
+      gap_start = $realtime;
+      if (release_gap >= 400.0)
+        pair_gap_reads(other, step);
+      if ($realtime - gap_start > release_gap)
+        fail($sformatf("%s: reads in the gap took %0.1f ns of %0.1f", step, $realtime - gap_start, release_gap));
+      else
+        #(release_gap - ($realtime - gap_start));
+      // the restart flit is due before a line released this late can carry it
+      if (other == 1 && release_gap > real'(QUIET_CYCLES) * core_period && !line_epoch_pending)
+        fail($sformatf("%s: restart flit on the line while rst_ltx_n is asserted", step));
+      pair_other_release(other, release_gap > real'(QUIET_CYCLES) * core_period);
+    end
+
+    if (other == 1)
+      after_core_ltx(step, realigned);
+    else
+      after_nrx_core(step);
+  endtask
+
+  // registers read while the core is out of reset and the other domain is still in it
+  task automatic pair_gap_reads(input int other, input string step);
+    logic [31:0] value;
+    if (other == 2) begin
+      // nrx counters are 0 while rst_nrx_n is asserted (section 8.3), and
+      // nothing can be stored: the window is empty with the restart pending
+      wait_ns(20.0);
+      expect_register(REG_DROPS, 32'd0, 32'h0000_FFFF, {"NRX_DROPS while rst_nrx_n is asserted, ", step});
+      expect_register(REG_DUPLICATES, 32'd0, 32'h0000_FFFF, {"NRX_DUPLICATES while rst_nrx_n is asserted, ", step});
+      expect_register(REG_WINDOW_COUNT, 32'h0001_0000, 32'h0001_03FF,
+                      {"WINDOW_COUNT while rst_nrx_n is asserted, ", step});
+    end else begin
+      // past the quiet interval with the line down: the restart flit waits,
+      // so no restart ends and no sequenced flit is sent (sections 4.4, 8.4)
+      while ($realtime - core_release_time < real'(QUIET_CYCLES + 20) * core_period)
+        #10.0;
+      ring_read(REG_WINDOW_COUNT, value);
+      if (!value[16])
+        fail($sformatf("%s: WINDOW_COUNT 0x%08h shows no restart pending with the line in reset", step, value));
+      expect_register(REG_RESTARTS, 32'd0, '1, {"RESTARTS with the line in reset, ", step});
+      expect_register(REG_TX_NEW, 32'd0, '1, {"TX_NEW_FLITS with the line in reset, ", step});
+    end
+  endtask
+
+  task automatic pair_other_assert(input int other, input bit second);
+    if (other == 1)
+      pair_ltx_assert(second);
+    else
+      rst_nrx_n = 1'b0;
+  endtask
+
+  task automatic pair_other_release(input int other, input bit late);
+    if (other == 1)
+      pair_ltx_release(late);
+    else
+      pair_nrx_release();
+  endtask
+
+  // both released in one step, between edges of the core and of the other
+  // clock, each with its access in the first cycle after the release
+  task automatic pair_release_together(input int other);
+    do begin
+      if (other == 1) begin
+        @(posedge ltx_clock);
+        #(ltx_period * 0.4);
+      end else begin
+        @(posedge nrx_clock);
+        #(nrx_period * 0.4);
+      end
+    end while ($realtime - core_edge_time < 0.15 || $realtime - core_edge_time > core_period - 0.15);
+    if (other == 1) begin
+      rst_ltx_n = 1'b1;
+      line_release_time = $realtime;
+    end else begin
+      sender_second_pending = 1'b0;
+      rst_nrx_n = 1'b1;
+      drive_native_now();
+    end
+    rst_core_n = 1'b1;
+    core_release_time = $realtime;
+    naks_at_core_release = native_naks_seen;
+    push_message(ack_message(1'b1, 12'd77, 1'b0, 12'd0, 32'd0, 1'b0), 0.0);
+    sib_ack_valid = 1'b1;
+    sib_ack_data = message_queue[0].message;
+  endtask
+
+  task automatic run_reset_core_ltx();
+    start_native(2000.0);
+    far_drop_percent = 3.0;
+    wait_native(300, 3000.0);
+    //         other where first  gap   first  gap
+    reset_pair(1, 0, 1'b0, 0.0, 1'b0, 20.0, "together, core released 20 ns before the line");
+    reset_pair(1, 1, 1'b1, 5.0, 1'b1, 10.0, "line first in mid-flit, line released first");
+    reset_pair(1, 2, 1'b0, 8.0, 1'b0, 300.0, "core first, line released 300 ns after the core");
+    reset_pair(1, 4, 1'b0, 0.0, 1'b0, 2400.0, "together, line held past the quiet interval");
+    reset_pair(1, 1, 1'b0, 8.0, 1'b1, 10.0, "line reset inside the core reset");
+    reset_pair(1, 3, 1'b1, 5.0, 1'b0, 10.0, "core reset inside the line reset");
+    reset_pair(1, 0, 1'b0, 1.5, 1'b1, 1.5, "line 1.5 ns after the core and released 1.5 ns before it");
+    reset_pair(1, 2, 1'b0, 0.0, 1'b0, 0.0, "together, released together");
+    far_drop_percent = 0.0;
+    drain(6000.0);
+    if (line_cuts_realigned < 8)
+      fail($sformatf("line realigned %0d times after eight core and line resets", line_cuts_realigned));
+    check_quiet_registers(native_naks_seen - naks_at_core_release, 1'b0);
+    note($sformatf("cut flits %0d, native flits lost %0d, delivered twice %0d", line_cut_flits, cross_reset_lost,
+                   cross_reset_duplicates));
+  endtask
+
+  // The native end keeps sending its old flits until the NAK of 1023
+  // reaches it. The resets are placed so that all of them carry sequences
+  // 1 to 511, ahead of the expected 0, so that native receive discards them
+  // quietly (section 2.5, rules 1 and 6) and no old flit can take sequence 0.
+  task automatic wait_native_placed();
+    real start;
+    start = $realtime;
+    while (!(sender_acked >= 0 && sender_acked[9:0] <= 10'd100) && $realtime - start < 4000.0)
+      @(posedge core_clock);
+    if (!(sender_acked >= 0 && sender_acked[9:0] <= 10'd100))
+      fail($sformatf("native acks did not reach sequences 0 to 100, at %0d", sender_acked));
+  endtask
+
+  task automatic after_nrx_core(input string step);
+    real start;
+    start = $realtime;
+    while ((reset_nak_index == -2 || acks_model.restart_pending) && $realtime - start < 6000.0)
+      #10.0;
+    if (reset_nak_index == -2)
+      fail($sformatf("%s: no native NAK after the resets", step));
+    if (acks_model.restart_pending)
+      fail($sformatf("%s: restart not acknowledged after the resets", step));
+    // a second NAK of 1023 comes within a few cycles of the first
+    wait_ns(100.0);
+    if (native_restart_naks < 1 || native_restart_naks > 2)
+      fail($sformatf("%s: %0d NAKs of 1023, once or twice expected", step, native_restart_naks));
+    note($sformatf("%s: %0d NAKs of 1023, native end restarts at %0d", step, native_restart_naks,
+                   native_restart_base));
+    native_restart_armed = 1'b0;
+
+    // the window and the native side as at power-up, with the native end still held
+    expect_register(REG_RESTARTS, 32'd1, '1, {"RESTARTS after ", step});
+    check_lost_floor(step);
+    expect_register(REG_WINDOW_COUNT, 32'd0, 32'h0001_03FF, {"WINDOW_COUNT after ", step});
+    expect_register(REG_WINDOW_STATUS, 32'd0, 32'h0FFF_0FFF, {"WINDOW_STATUS after ", step});
+    expect_register(REG_NATIVE_STATUS, 32'h3FF, 32'h3FF, {"NATIVE_STATUS after ", step});
+    expect_register(REG_NATIVE_NAKS, 32'(native_restart_naks), '1, {"NATIVE_NAKS_SENT after ", step});
+    check_native_counters(0, 0, 0, native_restart_naks, 0, 0);
+    check_core_defaults({"after ", step});
+
+    sender_traffic = 1'b1;
+    sender_progress = $realtime;
+    wait_native(60, 4000.0);
+  endtask
+
+  task automatic run_reset_nrx_core();
+    start_native(2000.0);
+    far_drop_percent = 3.0;
+    wait_native(60, 3000.0);
+    //         other where first  gap   first  gap
+    reset_pair(2, 0, 1'b0, 0.0, 1'b0, 20.0, "together, core released 20 ns before native receive");
+    reset_pair(2, 1, 1'b1, 10.0, 1'b1, 15.0, "native receive first in mid-flit and released first");
+    reset_pair(2, 2, 1'b0, 8.0, 1'b0, 600.0, "core first, native receive released 600 ns after the core");
+    reset_pair(2, 3, 1'b1, 5.0, 1'b0, 0.0, "native receive first, released together");
+    reset_pair(2, 1, 1'b0, 8.0, 1'b1, 15.0, "native receive reset inside the core reset");
+    reset_pair(2, 4, 1'b1, 5.0, 1'b0, 10.0, "core reset inside the native receive reset");
+    reset_pair(2, 0, 1'b1, 1.5, 1'b0, 1.5, "core 1.5 ns after native receive and released 1.5 ns before it");
+    reset_pair(2, 2, 1'b0, 0.0, 1'b1, 1.5, "together, native receive released 1.5 ns before the core");
+    far_drop_percent = 0.0;
+    drain(6000.0);
+    if (line_cuts_realigned < 8)
+      fail($sformatf("line realigned %0d times after eight core resets", line_cuts_realigned));
+    check_quiet_registers(native_naks_seen - naks_at_core_release, 1'b0);
+    note($sformatf("cut flits %0d, native flits lost %0d, delivered twice %0d", line_cut_flits, cross_reset_lost,
+                   cross_reset_duplicates));
+  endtask
+
   // the late restart answer lets the restart flit go out again one replay timeout after the first
   function automatic void check_restart_repeat(int interval);
     real earliest;
@@ -2701,7 +3182,7 @@ module replay_egress_tb;
     // reset values, with the restart still pending
     far_restart_delay = 4000.0;
     wait_ns(60.0);
-    expect_register(REG_BLOCK_ID, 32'h5245_0001, '1, "BLOCK_ID");
+    read_block_id("with the restart pending");
     expect_register(REG_SCRATCH, 32'd0, '1, "SCRATCH");
     expect_register(REG_REPLAY_TIMEOUT, 32'h0000_0800, 32'h0000_FFFF, "REPLAY_TIMEOUT");
     expect_register(REG_WINDOW_STATUS, 32'd0, 32'h0FFF_0FFF, "WINDOW_STATUS");
@@ -2752,7 +3233,7 @@ module replay_egress_tb;
     check_passed(bytes, "frame for another node");
     bytes = '{RING_NODE_ID, 8'h03, REG_SCRATCH, 8'h55, 8'h66, 8'h77, 8'h88};
     check_passed(bytes, "frame already done");
-    expect_register(REG_BLOCK_ID, 32'h5245_0001, '1, "BLOCK_ID before a short frame");
+    read_block_id("before a short frame");
     bytes = '{RING_NODE_ID, 8'h01, REG_SCRATCH, 8'h55, 8'h66};
     check_passed(bytes, "short frame after a read");
     expect_register(REG_SCRATCH, 32'h0000_0000, '1, "SCRATCH after passed frames");
@@ -2815,6 +3296,43 @@ module replay_egress_tb;
     if (native_naks_seen != 1 || native_model.drops != 1)
       fail($sformatf("%0d native NAKs and %0d drops in test mode, the power-up NAK alone expected", native_naks_seen,
                      native_model.drops));
+    test_mode_exit();
+  endtask
+
+  // A ring read cannot succeed in test mode, so the run ends in function
+  // for its BLOCK_ID read: every reset asserted, test_mode lowered while
+  // they are (Interface, section 7), tclk stopped and the functional
+  // clocks started, then the resets released as at power-up. The native
+  // side restarts as at power-up, with a NAK of 1023.
+  task automatic test_mode_exit();
+    rst_core_n = 1'b0;
+    rst_nrx_n = 1'b0;
+    rst_ltx_n = 1'b0;
+    rst_ring_n = 1'b0;
+    core_reset_assert();
+    line_cut_pending = 1'b0;
+    predict_native = 1'b0;
+    native_restart_arm();
+    #(20.0);
+    test_clock_stop = 1'b1;
+    #(2.0 * TEST_PERIOD);
+    test_mode = 1'b0;
+    core_period = functional_core_period;
+    nrx_period = NRX_PERIOD;
+    ltx_period = LTX_PERIOD;
+    ring_period = RING_PERIOD;
+    line_latency = LINE_LATENCY;
+    functional_clocks = 1'b1;
+    #35.3;
+    rst_ring_n = 1'b1;
+    #3.1;
+    rst_ltx_n = 1'b1;
+    #2.9;
+    rst_nrx_n = 1'b1;
+    #1.7;
+    rst_core_n = 1'b1;
+    core_release_time = $realtime;
+    wait_ns(50.0);
   endtask
 
   // FLITS_LOST_AT_RESET is undefined until the first core reset, so the sweep reads 0x18 in its place
@@ -2945,16 +3463,27 @@ module replay_egress_tb;
     ring_cycle = 0;
     ring_collecting = 1'b0;
     ring_building_active = 1'b0;
+    native_restart_armed = 1'b0;
+    native_restart_naks = 0;
+    native_restart_base = -1;
+    reset_window_floor = 0;
+    naks_at_core_release = 0;
+    late_line_release = 1'b0;
+    line_release_time = 0.0;
+    if (release_block_id(RELEASE) === 32'hFFFF_FFFF)
+      fail($sformatf("release %s has no BLOCK_ID in the table", RELEASE));
 
     case (test_name)
       "workload":       watchdog_ns = 40000.0;
       "registers":      watchdog_ns = 40000.0;
       "selective_naks": watchdog_ns = 240000.0;
+      "reset_core_ltx": watchdog_ns = 80000.0;
+      "reset_nrx_core": watchdog_ns = 80000.0;
       default:          watchdog_ns = 60000.0;
     endcase
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     if (test_name == "reset_core" || test_name == "reset_nrx" || test_name == "reset_ring"
-        || test_name == "window_full")
+        || test_name == "window_full" || test_name == "reset_core_ltx" || test_name == "reset_nrx_core")
       predict_native = 1'b0;
 
     power_up();
@@ -2972,9 +3501,14 @@ module replay_egress_tb;
       "sibling_ready":  run_sibling_ready();
       "registers":      run_registers();
       "test_mode":      run_test_mode();
+      "reset_core_ltx": run_reset_core_ltx();
+      "reset_nrx_core": run_reset_nrx_core();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // every run names the release it ran on
+    read_block_id("at the end of the run");
+
     note($sformatf("native flits delivered %0d, acks %0d, NAKs %0d, own timer replays %0d", delivered_count,
                    native_acks_seen, native_naks_seen, sender_timer_replays));
     note($sformatf("line new flits %0d, replays %0d, damaged %0d, messages taken %0d, errors %0d", line_new_flits,
