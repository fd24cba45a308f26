// ----------------------------------------------------------------------
// replay_egress_tb.sv
// Self-checking top-level testbench of replay_egress
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module replay_egress_tb;

  import flit_codes_pkg::*;
  import replay_model_pkg::*;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  // must follow the design's WINDOW_FLITS, which the bench never overrides
  localparam int         WINDOW_FLITS   = 256;
  localparam logic [7:0] RING_NODE_ID   = 8'h10;

  localparam real        NRX_PERIOD     = 1.0;
  localparam real        LTX_PERIOD     = 0.8888;
  localparam real        RING_PERIOD    = 10.0;

  // tclk of the test-mode run, with its edges clear of the reset releases
  localparam real        TEST_PERIOD    = 5.0;
  localparam real        TEST_PHASE     = 2.0;

  // far end and line timing, ns
  localparam real        FAR_LATENCY    = 60.0;
  localparam real        NAK_RETRY      = 300.0;
  localparam real        LINE_LATENCY   = 250.0;
  localparam real        CUT_GRACE_CORE = 12.0;
  localparam real        CUT_GRACE_LTX  = 2.0;

  // first restart flit after the quiet interval, counted to its header beat at ltx_data
  localparam int         QUIET_CYCLES       = 2048;
  localparam int         RESTART_CORE_SLACK = 12;
  localparam int         RESTART_LTX_SLACK  = 6;

  // inputs change this long after the edge, clear of the design's clock muxes
  localparam real        DRIVE_DELAY    = 0.1;

  // native sender
  localparam int         SENDER_LIMIT   = 384;

  // registers
  localparam logic [7:0] REG_BLOCK_ID         = 8'h00;
  localparam logic [7:0] REG_SCRATCH          = 8'h01;
  localparam logic [7:0] REG_REPLAY_TIMEOUT   = 8'h02;
  localparam logic [7:0] REG_WINDOW_STATUS    = 8'h04;
  localparam logic [7:0] REG_WINDOW_COUNT     = 8'h05;
  localparam logic [7:0] REG_NATIVE_STATUS    = 8'h06;
  localparam logic [7:0] REG_TX_NEW           = 8'h08;
  localparam logic [7:0] REG_TX_SELECTIVE     = 8'h09;
  localparam logic [7:0] REG_TX_TIMER         = 8'h0A;
  localparam logic [7:0] REG_TIMER_EXPIRIES   = 8'h0B;
  localparam logic [7:0] REG_NAKS_ACCEPTED    = 8'h0C;
  localparam logic [7:0] REG_ACKS_IGNORED     = 8'h0D;
  localparam logic [7:0] REG_NATIVE_NAKS      = 8'h0E;
  localparam logic [7:0] REG_FLITS_LOST       = 8'h0F;
  localparam logic [7:0] REG_FEC_CORRECTED    = 8'h10;
  localparam logic [7:0] REG_FEC_UNCORRECTABLE= 8'h11;
  localparam logic [7:0] REG_CRC_ERRORS       = 8'h12;
  localparam logic [7:0] REG_DROPS            = 8'h13;
  localparam logic [7:0] REG_NOP_FLITS        = 8'h14;
  localparam logic [7:0] REG_DUPLICATES       = 8'h15;
  localparam logic [7:0] REG_RESTARTS         = 8'h16;

  // ----------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------

  typedef enum int {
    INJECT_CORRECT_ONE,
    INJECT_CORRECT_THREE,
    INJECT_CORRECT_PARITY,
    INJECT_UNCORRECTABLE,
    INJECT_CRC,
    INJECT_NOP,
    INJECT_MISSING_START,
    INJECT_GAP,
    INJECT_DUPLICATE
  } inject_t;

  typedef struct {
    ack_message_t message;
    real          due;
    longint       cycle;
  } queued_message_t;

  typedef struct {
    bit           restart;
    logic [11:0]  seq;
    longint       index;
    bit           replay;
  } far_action_t;

  typedef struct {
    logic [7:0] bytes [$];
    longint     start;
  } ring_frame_t;

  // ----------------------------------------------------------------------
  // Ports and design
  // ----------------------------------------------------------------------

  logic          clk_core;
  logic          clk_nrx;
  logic          clk_ltx;
  logic          clk_ring;
  logic          tclk;
  logic          rst_core_n;
  logic          rst_nrx_n;
  logic          rst_ltx_n;
  logic          rst_ring_n;
  logic [1023:0] nrx_data;
  logic          nrx_flit_start;
  logic          nrx_valid;
  logic [1023:0] ltx_data;
  logic          ltx_valid;
  logic          sib_ack_valid;
  logic          sib_ack_ready;
  logic [63:0]   sib_ack_data;
  logic          sib_native_valid;
  logic          sib_native_ready;
  logic [31:0]   sib_native_data;
  logic [7:0]    ring_in_data;
  logic          ring_in_frame;
  logic [7:0]    ring_out_data;
  logic          ring_out_frame;
  logic          test_mode;
  logic          scan_en;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;

  replay_egress dut (
    .clk_core         (clk_core),
    .clk_nrx          (clk_nrx),
    .clk_ltx          (clk_ltx),
    .clk_ring         (clk_ring),
    .tclk             (tclk),
    .rst_core_n       (rst_core_n),
    .rst_nrx_n        (rst_nrx_n),
    .rst_ltx_n        (rst_ltx_n),
    .rst_ring_n       (rst_ring_n),
    .nrx_data         (nrx_data),
    .nrx_flit_start   (nrx_flit_start),
    .nrx_valid        (nrx_valid),
    .ltx_data         (ltx_data),
    .ltx_valid        (ltx_valid),
    .sib_ack_valid    (sib_ack_valid),
    .sib_ack_ready    (sib_ack_ready),
    .sib_ack_data     (sib_ack_data),
    .sib_native_valid (sib_native_valid),
    .sib_native_ready (sib_native_ready),
    .sib_native_data  (sib_native_data),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  // run control
  string               test_name;
  int unsigned         seed;
  logic [63:0]         random_state;
  logic [63:0]         flit_seed;
  int                  errors;
  bit                  trace;
  real                 watchdog_ns;
  real                 core_period;
  real                 nrx_period;
  real                 ltx_period;
  real                 ring_period;
  real                 line_latency;

  // native flits by global index
  native_flit_t        flit_cache [0:4095];
  longint              flit_cache_index [0:4095];

  // native sender
  native_receive_model native_model;
  longint              sender_next_new;
  longint              sender_send_ptr;
  longint              sender_acked;
  longint              sender_highest_sent;
  bit                  sender_traffic;
  bit                  sender_enabled;
  int                  sender_rate;
  bit                  sender_nop_fill;
  real                 sender_timeout;
  real                 sender_progress;
  bit                  sender_second_pending;
  logic [1023:0]       sender_second_half;
  native_flit_t        sender_current;
  longint              sender_current_index;
  bit                  sender_current_first;
  bit                  sender_current_counted;
  inject_t             sender_injects [$];
  bit                  sender_mod_pending;
  inject_t             sender_mod;
  longint              sender_nop_count;
  longint              sender_stop_at;
  int unsigned         sender_timer_replays;
  logic [63:0]         idle_state;

  // native acknowledgements
  bit                  predict_native;
  logic [9:0]          expected_naks [$];
  int unsigned         native_acks_seen;
  int unsigned         native_naks_seen;
  bit                  native_message_after_reset;
  int                  native_ready_mode;
  int                  native_ready_run;

  // native acceptance figure
  bit                  accept_measure;
  longint              accept_pending [$];
  longint              accept_good;
  longint              accept_lost;

  // core epochs, one per core reset
  int                  core_epoch;
  longint              epoch_native_base;
  bit                  epoch_base_known;
  longint              epoch_first_new;
  real                 core_release_time;
  bit                  quiet_write_seen;
  longint              reset_native_oldest;
  longint              reset_sender_acked;
  longint              reset_nak_index;

  // native delivery at the far end
  longint              delivered_last;
  longint              delivered_max;
  longint              delivered_count;
  bit                  delivery_epoch_start;
  longint              cross_reset_duplicates;
  longint              cross_reset_lost;

  // acknowledgement messages to the design
  queued_message_t     message_queue [$];
  window_model         acks_model;
  int unsigned         acks_model_acked_total;
  int unsigned         messages_taken;
  int                  ack_valid_rate;
  real                 progress_times [$];
  real                 nak_seen_time [0:4095];
  longint              core_cycle;
  real                 oldest_times [$];
  logic [11:0]         oldest_history [$];

  // line model of the current epoch
  line_parser          parser;
  logic [11:0]         line_sent_limit;
  longint              line_next_native;
  longint              native_of_ext [0:4095];
  bit                  ext_sent [0:4095];
  bit                  line_epoch_pending;
  int unsigned         line_new_flits;
  int unsigned         line_replays;
  int unsigned         line_restart_flits;
  int unsigned         line_corrupt_flits;
  real                 replay_seen_time [0:4095];
  real                 restart_ack_time;
  real                 last_restart_flit_time;
  real                 first_restart_spacing;
  real                 go_back_until;
  int                  replay_timeout_cycles;

  // line cuts
  bit                  line_cut_pending;
  real                 line_cut_time;
  real                 line_cut_grace;
  bit                  line_cut_corrupt;
  int unsigned         line_cuts_realigned;
  int unsigned         line_cut_flits;

  // far end
  logic [11:0]         far_expected;
  bit                  far_have [0:4095];
  longint              far_native [0:4095];
  real                 far_nak_time [0:4095];
  bit                  far_ack_due;
  bit                  far_hold;
  real                 far_drop_percent;
  bit                  far_drop_next [0:4095];
  real                 far_restart_delay;
  int unsigned         far_drops;
  int unsigned         far_duplicates;
  bit                  far_line_hold;
  far_action_t         far_held [$];

  // line figure
  bit                  busy_measure;
  longint              busy_cycles;
  longint              busy_full;

  // outputs after reset
  bit                  ltx_defined;
  int                  ltx_reset_cycles;
  int                  core_up_cycles;
  int                  ring_up_cycles;
  int                  ltx_up_cycles;

  // ring
  logic [8:0]          ring_stimulus [$];
  ring_frame_t         ring_sent [$];
  ring_frame_t         ring_received [$];
  ring_frame_t         ring_collect;
  bit                  ring_collecting;
  ring_frame_t         ring_building;
  bit                  ring_building_active;
  longint              ring_cycle;

  // ----------------------------------------------------------------------
  // Run control and reporting
  // ----------------------------------------------------------------------

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, text);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns %s: %s", $realtime, test_name, text);
  endfunction

  function automatic int unsigned random_word();
    random_state = mix64(random_state);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(real percent);
    return real'(random_word() % 1000000) < percent * 10000.0;
  endfunction

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  // The agents run on each domain's clock as the bench drives it: the
  // functional clock, or tclk in the test-mode run. It is set in the same
  // statement as the port, so the agents sample ahead of the design's
  // clock muxes, as they do in function.

  logic core_clock;
  logic nrx_clock;
  logic ltx_clock;
  logic ring_clock;

  function automatic bit test_mode_run();
    string name;
    return $value$plusargs("test=%s", name) && name == "test_mode";
  endfunction

  initial begin
    core_period = 0.6779;
    void'($value$plusargs("period_ns=%f", core_period));
    nrx_period = NRX_PERIOD;
    ltx_period = LTX_PERIOD;
    ring_period = RING_PERIOD;
    line_latency = LINE_LATENCY;
    if (test_mode_run()) begin
      core_period = TEST_PERIOD;
      nrx_period = TEST_PERIOD;
      ltx_period = TEST_PERIOD;
      ring_period = TEST_PERIOD;
      line_latency = LINE_LATENCY * TEST_PERIOD / LTX_PERIOD;
    end
  end

  // Functional clocks stop high in the test-mode run, so that a clock mux
  // that let one through would hold its domain still.
  initial begin
    clk_core = 1'b0;
    core_clock = 1'b0;
    if (test_mode_run()) begin
      #0.05 clk_core = 1'b1;
    end else begin
      #0.211;
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
        core_clock = clk_core;
      end
    end
  end

  initial begin
    clk_nrx = 1'b0;
    nrx_clock = 1'b0;
    if (test_mode_run()) begin
      #0.05 clk_nrx = 1'b1;
    end else begin
      #0.137;
      forever begin
        #(nrx_period / 2.0);
        clk_nrx = ~clk_nrx;
        nrx_clock = clk_nrx;
      end
    end
  end

  initial begin
    clk_ltx = 1'b0;
    ltx_clock = 1'b0;
    if (test_mode_run()) begin
      #0.05 clk_ltx = 1'b1;
    end else begin
      #0.389;
      forever begin
        #(ltx_period / 2.0);
        clk_ltx = ~clk_ltx;
        ltx_clock = clk_ltx;
      end
    end
  end

  initial begin
    clk_ring = 1'b0;
    ring_clock = 1'b0;
    if (test_mode_run()) begin
      #0.05 clk_ring = 1'b1;
    end else begin
      #1.3;
      forever begin
        #(ring_period / 2.0);
        clk_ring = ~clk_ring;
        ring_clock = clk_ring;
      end
    end
  end

  // tclk stays low in function
  initial begin
    tclk = 1'b0;
    if (test_mode_run()) begin
      #(TEST_PHASE);
      forever begin
        tclk = 1'b1;
        core_clock = 1'b1;
        nrx_clock = 1'b1;
        ltx_clock = 1'b1;
        ring_clock = 1'b1;
        #(TEST_PERIOD / 2.0);
        tclk = 1'b0;
        core_clock = 1'b0;
        nrx_clock = 1'b0;
        ltx_clock = 1'b0;
        ring_clock = 1'b0;
        #(TEST_PERIOD / 2.0);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Native flits
  // ----------------------------------------------------------------------

  function automatic native_flit_t native_flit(longint index);
    int slot;
    slot = int'(index % 4096);
    if (flit_cache_index[slot] != index) begin
      flit_cache[slot] = make_native(64'(index), 1'b1, flit_seed);
      flit_cache_index[slot] = index;
    end
    return flit_cache[slot];
  endfunction

  // ----------------------------------------------------------------------
  // Native sender
  // ----------------------------------------------------------------------

  function automatic void sender_reset_state();
    sender_next_new = 0;
    sender_send_ptr = 0;
    sender_acked = -1;
    sender_highest_sent = -1;
    sender_traffic = 1'b0;
    sender_enabled = 1'b0;
    sender_rate = 100;
    sender_nop_fill = 1'b0;
    sender_timeout = 3000.0;
    sender_progress = 0.0;
    sender_second_pending = 1'b0;
    sender_mod_pending = 1'b0;
    sender_nop_count = 0;
    sender_stop_at = -1;
    sender_timer_replays = 0;
  endfunction

  function automatic longint sender_outstanding();
    return sender_next_new - sender_acked - 1;
  endfunction

  // the core holds at most a window, the rest waits in the crossing
  function automatic bit window_has_room();
    longint held;
    held = sender_next_new - epoch_native_base - longint'(acks_model_acked_total);
    return held < longint'(WINDOW_FLITS - 64);
  endfunction

  function automatic void sender_complete_flit();
    native_flit_t     corrected;
    bit               drop_event;
    logic [9:0]       drop_seq;
    native_verdict_t  verdict;

    if (predict_native) begin
      verdict = native_model.judge(sender_current, 1'b1, corrected, drop_event, drop_seq);
      if (trace)
        note($sformatf("native flit %0d judged %s", sender_current_index, verdict.name()));
      if (drop_event)
        expected_naks.push_back(drop_seq - 10'd1);
    end
    if (sender_current_index >= 0 && sender_current_index > sender_highest_sent)
      sender_highest_sent = sender_current_index;
    if (sender_current_counted)
      accept_pending.push_back(sender_current_index);
  endfunction

  function automatic void sender_step(output logic valid, output logic start, output logic [1023:0] data);
    longint  index;
    bit      have;
    inject_t kind;
    logic [9:0] drop_seq;

    // a cycle without a half-flit still carries a flit start and data, which the design must ignore
    idle_state = mix64(idle_state);
    valid = 1'b0;
    start = idle_state[7];
    data = {16{idle_state}};
    if (!sender_enabled)
      return;
    if (sender_rate < 100 && random_word() % 100 >= sender_rate)
      return;

    if (sender_second_pending) begin
      valid = 1'b1;
      start = random_word() % 2 == 0;
      data = sender_second_half;
      sender_second_pending = 1'b0;
      sender_complete_flit();
      return;
    end

    // own replay timer of the native end
    if (sender_acked < sender_highest_sent && $realtime - sender_progress > sender_timeout) begin
      sender_send_ptr = sender_acked + 1;
      sender_progress = $realtime;
      sender_timer_replays++;
    end

    have = 1'b0;
    sender_current_index = -1;
    sender_current_first = 1'b0;
    sender_current_counted = 1'b0;
    if (sender_injects.size() > 0) begin
      kind = sender_injects.pop_front();
      case (kind)
        INJECT_NOP: begin
          sender_current = make_nop(64'(sender_nop_count), flit_seed);
          sender_nop_count++;
          have = 1'b1;
        end
        INJECT_MISSING_START: begin
          valid = 1'b1;
          start = 1'b0;
          sender_current = native_flit(sender_send_ptr);
          data = sender_current[1023:0];
          if (predict_native && native_model.missing_start(drop_seq))
            expected_naks.push_back(drop_seq - 10'd1);
          return;
        end
        INJECT_DUPLICATE: begin
          if (sender_acked >= 3) begin
            sender_current_index = sender_acked - 2;
            sender_current = native_flit(sender_current_index);
            have = 1'b1;
          end
        end
        default: begin
          sender_mod_pending = 1'b1;
          sender_mod = kind;
        end
      endcase
    end

    if (!have) begin
      if (sender_send_ptr < sender_next_new) begin
        index = sender_send_ptr;
        sender_send_ptr++;
        have = 1'b1;
      end else if (sender_traffic && sender_outstanding() < SENDER_LIMIT
                   && (sender_stop_at < 0 || sender_next_new < sender_stop_at)) begin
        index = sender_next_new;
        if (sender_mod_pending && sender_mod == INJECT_GAP) begin
          sender_mod_pending = 1'b0;
          index = index + 1;
        end
        sender_next_new = index + 1;
        sender_send_ptr = sender_next_new;
        sender_current_first = 1'b1;
        have = 1'b1;
      end
      if (have) begin
        sender_current_index = index;
        sender_current = native_flit(index);
        if (sender_current_first && accept_measure && native_model_quiet() && window_has_room())
          sender_current_counted = 1'b1;
        if (sender_mod_pending) begin
          sender_mod_pending = 1'b0;
          sender_current_counted = 1'b0;
          case (sender_mod)
            INJECT_CORRECT_ONE:
              sender_current = add_symbol_error(sender_current, random_range(0, 249), 8'(random_range(1, 255)));
            INJECT_CORRECT_THREE: begin
              sender_current = add_symbol_error(sender_current, 3 * random_range(0, 80), 8'h3C);
              sender_current = add_symbol_error(sender_current, 3 * random_range(0, 80) + 1, 8'hC3);
              sender_current = add_symbol_error(sender_current, 3 * random_range(0, 80) + 2, 8'h81);
            end
            INJECT_CORRECT_PARITY: begin
              sender_current = add_symbol_error(sender_current, 250, 8'h0F);
              sender_current = add_symbol_error(sender_current, 245, 8'hF0);
            end
            INJECT_UNCORRECTABLE:
              sender_current = make_uncorrectable(sender_current, random_range(0, 2));
            INJECT_CRC:
              sender_current = break_crc(sender_current);
            default: ;
          endcase
        end
      end else if (sender_nop_fill) begin
        sender_current = make_nop(64'(sender_nop_count), flit_seed);
        sender_nop_count++;
        have = 1'b1;
      end
    end

    if (!have)
      return;
    valid = 1'b1;
    start = 1'b1;
    data = sender_current[1023:0];
    sender_second_half = sender_current[2047:1024];
    sender_second_pending = 1'b1;
  endfunction

  function automatic bit native_model_quiet();
    return !native_model.recovering && !native_model.loading && expected_naks.size() == 0;
  endfunction

  function automatic void drive_native_now();
    logic          valid;
    logic          start;
    logic [1023:0] data;
    sender_step(valid, start, data);
    nrx_valid = valid;
    nrx_flit_start = start;
    nrx_data = data;
  endfunction

  always @(posedge nrx_clock) begin
    logic          valid;
    logic          start;
    logic [1023:0] data;
    sender_step(valid, start, data);
    #(DRIVE_DELAY);
    nrx_valid = valid;
    nrx_flit_start = start;
    nrx_data = data;
  end

  // ----------------------------------------------------------------------
  // Native acknowledgements from the design
  // ----------------------------------------------------------------------

  always @(posedge core_clock) begin
    logic [9:0] seq;
    bit         is_nak;
    logic [9:0] offset;
    longint     global_index;
    logic       ready;

    if (sib_native_valid === 1'b1 && sib_native_ready === 1'b1 && rst_core_n === 1'b1) begin
      seq = sib_native_data[9:0];
      is_nak = sib_native_data[16];
      offset = seq - sender_acked[9:0];
      if ((sib_native_data & ~32'h0001_03FF) != 32'd0)
        fail($sformatf("native message 0x%08h has reserved bits set", sib_native_data));
      global_index = sender_acked + longint'(offset);
      if (!is_nak && (offset == 10'd0 || offset >= 10'd512))
        fail($sformatf("native ack %0d does not advance beyond %0d", seq, sender_acked[9:0]));
      else if (is_nak && offset >= 10'd512)
        fail($sformatf("native NAK %0d falls behind acknowledged %0d", seq, sender_acked[9:0]));
      else if (global_index > sender_highest_sent)
        fail($sformatf("native %s %0d covers flit %0d that was never sent (highest %0d)",
                       is_nak ? "NAK" : "ack", seq, global_index, sender_highest_sent));
      else
        native_message(is_nak, global_index);
    end

    ready = sib_native_ready;
    case (native_ready_mode)
      0: ready = 1'b1;
      1: ready = !sib_native_ready;
      default: begin
        if (native_ready_run > 0) begin
          native_ready_run--;
        end else begin
          native_ready_run = sib_native_ready ? random_range(40, 400) : random_range(0, 6);
          ready = !sib_native_ready;
        end
      end
    endcase
    #(DRIVE_DELAY);
    sib_native_ready = ready;
  end

  function automatic void native_message(bit is_nak, longint global_index);
    logic [9:0] expected;

    if (trace)
      note($sformatf("native %s %0d", is_nak ? "NAK" : "ack", global_index));
    if (native_message_after_reset) begin
      if (!is_nak) begin
        fail($sformatf("native ack %0d after a core reset, before its NAK", global_index[9:0]));
      end else begin
        native_message_after_reset = 1'b0;
        core_reset_nak(global_index);
      end
    end

    if (is_nak) begin
      native_naks_seen++;
      if (predict_native) begin
        if (expected_naks.size() == 0) begin
          fail($sformatf("native NAK %0d without a drop", global_index[9:0]));
        end else begin
          // flits after the drop may commit before the event reaches the core, so the NAK may name a later flit
          expected = expected_naks.pop_front();
          if (10'(global_index[9:0] - expected) >= 10'd512)
            fail($sformatf("native NAK %0d, expected NAK %0d or later", global_index[9:0], expected));
        end
      end
      while (accept_pending.size() > 0 && accept_pending[0] <= global_index) begin
        void'(accept_pending.pop_front());
        accept_good++;
      end
      accept_lost += accept_pending.size();
      accept_pending.delete();
      sender_send_ptr = global_index + 1;
    end else begin
      native_acks_seen++;
      while (accept_pending.size() > 0 && accept_pending[0] <= global_index) begin
        void'(accept_pending.pop_front());
        accept_good++;
      end
    end
    sender_acked = global_index;
    sender_progress = $realtime;
  endfunction

  // ----------------------------------------------------------------------
  // Core epochs (one per core reset) and native delivery
  // ----------------------------------------------------------------------

  function automatic void core_reset_nak(longint global_index);
    reset_nak_index = global_index;
    epoch_native_base = global_index + 1;
    epoch_base_known = 1'b1;
    if (epoch_first_new >= 0 && epoch_first_new != epoch_native_base)
      fail($sformatf("first flit stored after the core reset is native %0d, NAK names %0d",
                     epoch_first_new, global_index));
  endfunction

  function automatic void deliver_native(longint index);
    delivered_count++;
    if (delivery_epoch_start) begin
      delivery_epoch_start = 1'b0;
      if (epoch_base_known && index != epoch_native_base)
        fail($sformatf("far end starts the epoch with native %0d, expected %0d", index, epoch_native_base));
      if (index <= delivered_max)
        cross_reset_duplicates += delivered_max - index + 1;
      else if (index > delivered_max + 1)
        cross_reset_lost += index - delivered_max - 1;
    end else if (index != delivered_last + 1) begin
      fail($sformatf("far end delivered native %0d after %0d", index, delivered_last));
    end
    delivered_last = index;
    if (index > delivered_max)
      delivered_max = index;
  endfunction

  // ----------------------------------------------------------------------
  // Acknowledgement messages to the design
  // ----------------------------------------------------------------------

  function automatic void push_message(ack_message_t message, real delay);
    queued_message_t entry;
    entry.message = message;
    entry.due = $realtime + delay;
    entry.cycle = 0;
    message_queue.push_back(entry);
  endfunction

  // taken at the core edge that brings core_cycle to cycle
  function automatic void push_timed(ack_message_t message, longint cycle);
    queued_message_t entry;
    if (cycle < core_cycle + 2)
      fail($sformatf("timed message for cycle %0d pushed at cycle %0d", cycle, core_cycle));
    entry.message = message;
    entry.due = $realtime;
    entry.cycle = cycle;
    message_queue.push_back(entry);
  endfunction

  function automatic void record_progress(real when);
    progress_times.push_back(when);
    if (progress_times.size() > 64)
      void'(progress_times.pop_front());
  endfunction

  function automatic void take_message(ack_message_t message);
    logic [11:0] old_oldest;
    int unsigned restarts_before;
    old_oldest = acks_model.oldest;
    messages_taken++;
    if (trace)
      note($sformatf("message taken: ack %0d %0d nak %0d base %0d mask %08h restart_ack %0d", message.ack_valid,
                     message.ack_seq, message.nak_valid, message.nak_base, message.nak_mask, message.restart_ack));
    restarts_before = acks_model.restarts;
    acks_model.take_message(message);
    if (message.nak_valid)
      for (int i = -1; i < 32; i++)
        if ((i < 0 || message.nak_mask[i]) && acks_model.nak_bits[acks_model.slot(message.nak_base + 12'(i + 1))])
          nak_seen_time[message.nak_base + 12'(i + 1)] = $realtime;
    if (acks_model.oldest != old_oldest) begin
      acks_model_acked_total += int'(12'(acks_model.oldest - old_oldest));
      record_progress($realtime);
      oldest_times.push_back($realtime);
      oldest_history.push_back(old_oldest);
      if (oldest_times.size() > 256) begin
        void'(oldest_times.pop_front());
        void'(oldest_history.pop_front());
      end
    end
    if (acks_model.restarts != restarts_before)
      restart_ack_time = $realtime;
  endfunction

  // oldest as the design may still have seen it a line latency ago
  function automatic logic [11:0] lagged_oldest();
    foreach (oldest_times[i])
      if ($realtime - oldest_times[i] < line_latency)
        return oldest_history[i];
    return acks_model.oldest;
  endfunction

  always @(posedge core_clock) begin
    logic        valid;
    logic [63:0] data;
    core_cycle++;
    if (sib_ack_valid === 1'b1 && sib_ack_ready === 1'b1) begin
      take_message(message_queue[0].message);
      void'(message_queue.pop_front());
    end
    if (rst_core_n !== 1'b1 && sib_ack_ready !== 1'b0)
      fail("sib_ack_ready is high at a clock edge while rst_core_n is asserted");
    if (rst_core_n !== 1'b1 && sib_native_valid !== 1'b0)
      fail("sib_native_valid is high at a clock edge while rst_core_n is asserted");

    valid = 1'b0;
    if (message_queue.size() > 0 && message_queue[0].cycle > 0) begin
      if (message_queue[0].cycle <= core_cycle) begin
        fail($sformatf("timed message for cycle %0d still queued at cycle %0d", message_queue[0].cycle, core_cycle));
        void'(message_queue.pop_front());
      end else begin
        valid = message_queue[0].cycle == core_cycle + 1;
      end
    end else if (message_queue.size() > 0 && message_queue[0].due <= $realtime) begin
      valid = ack_valid_rate >= 100 || sib_ack_valid || random_word() % 100 < ack_valid_rate;
    end
    if (valid) begin
      data = message_queue[0].message;
    end else begin
      valid = 1'b0;
      data = 64'(random_word());
    end
    #(DRIVE_DELAY);
    sib_ack_valid = valid;
    sib_ack_data = data;
  end

  // ----------------------------------------------------------------------
  // Line side: parser, line model and far end
  // ----------------------------------------------------------------------

  function automatic void line_new_epoch();
    line_sent_limit = '0;
    line_next_native = epoch_base_known ? epoch_native_base : -1;
    foreach (ext_sent[i])
      ext_sent[i] = 1'b0;
    line_epoch_pending = 1'b0;
    line_new_flits = 0;
    line_replays = 0;
    line_restart_flits = 0;
    delivery_epoch_start = 1'b1;
  endfunction

  function automatic bit timer_plausible();
    real limit;
    real origin;
    if (replay_timeout_cycles == 0)
      return 1'b0;
    limit = real'(replay_timeout_cycles) * core_period - 30.0;
    origin = -1.0e9;
    foreach (progress_times[i])
      if (progress_times[i] <= $realtime - line_latency && progress_times[i] > origin)
        origin = progress_times[i];
    return $realtime - origin >= limit;
  endfunction

  function automatic void check_line_flit(parsed_flit_t parsed);
    logic [7:0]   byte0;
    logic [1:0]   kind;
    bit           replay;
    logic [11:0]  seq;
    native_flit_t payload;
    longint       index;

    if (trace)
      note($sformatf("parsed flit good %0d block %0d idle run %0d tail idle %0d", parsed.good, parsed.start_block,
                     parsed.idle_run, parsed.cut_blocks));
    if (!parsed.good) begin
      line_corrupt_flits++;
      if (!line_cut_pending)
        fail($sformatf("flit at block %0d fails its RS parity or header check", parsed.start_block));
      else if (line_cut_corrupt)
        fail("second damaged flit after one line reset");
      else if (parsed.cut_blocks == 0)
        fail("damaged flit after a line reset does not end in idle blocks");
      line_cut_corrupt = 1'b1;
      line_cut_flits++;
      return;
    end

    // headers of beats that left before the cut may pass during the grace time
    if (line_cut_pending && parsed.start_block == 0 && parsed.idle_run >= 24) begin
      line_cut_pending = 1'b0;
      line_cut_corrupt = 1'b0;
      line_cuts_realigned++;
    end else if (line_cut_pending && $realtime > line_cut_time + line_cut_grace) begin
      fail($sformatf("first header after a line reset at block %0d after %0d idle blocks",
                     parsed.start_block, parsed.idle_run));
      line_cut_pending = 1'b0;
      line_cut_corrupt = 1'b0;
    end

    byte0 = parsed.flit[7:0];
    kind = byte0[7:6];
    replay = byte0[5];
    seq = {byte0[3:0], parsed.flit[15:8]};
    payload = parsed.flit[32 +: 2048];

    if (kind == KIND_RESTART) begin
      if (trace)
        note($sformatf("restart flit %0d", seq));
      if (payload != '0)
        fail("restart flit carries a payload");
      if (line_epoch_pending) begin
        line_new_epoch();
        acks_model.restart_flit_sent = 1'b1;
        check_quiet_interval(parsed.start_time);
      end
      if (seq != line_sent_limit)
        fail($sformatf("restart flit names %0d, next to send is %0d", seq, line_sent_limit));
      if (!acks_model.restart_pending && $realtime - restart_ack_time > line_latency)
        fail("restart flit long after the restart was acknowledged");
      if (line_restart_flits > 0 && $realtime - last_restart_flit_time
          < real'(replay_timeout_cycles == 0 ? 2048 : replay_timeout_cycles) * core_period - 30.0)
        fail($sformatf("restart flit resent after %0.1f ns", $realtime - last_restart_flit_time));
      if (line_restart_flits == 1)
        first_restart_spacing = $realtime - last_restart_flit_time;
      line_restart_flits++;
      last_restart_flit_time = $realtime;
      far_end_take(1'b1, seq, 0, 1'b0);
      return;
    end

    index = longint'(payload[63:0]);
    if (trace)
      note($sformatf("line flit %0d replay %0d native %0d", seq, replay, index));
    if (payload != native_flit(index)) begin
      fail($sformatf("extended flit %0d carries a payload that matches no native flit (index field %0d)", seq, index));
      return;
    end

    // flits still in the line crossing when a core reset began belong to the old epoch
    if (!line_epoch_pending && acks_model.restart_pending)
      fail($sformatf("data flit %0d sent before the restart was acknowledged", seq));

    if (12'(seq - line_sent_limit) < 12'd2048 && (replay || seq != line_sent_limit)
        && !line_fill_cut(seq, replay)) begin
      fail($sformatf("%s flit %0d, expected new flit %0d", replay ? "replayed" : "new", seq, line_sent_limit));
      return;
    end

    if (!replay) begin
      if (seq != line_sent_limit)
        fail($sformatf("new flit %0d, expected new flit %0d", seq, line_sent_limit));
      if (line_next_native < 0) begin
        line_next_native = index;
        epoch_first_new = index;
        if (epoch_base_known && index != epoch_native_base)
          fail($sformatf("first new flit carries native %0d, expected %0d", index, epoch_native_base));
      end else if (index != line_next_native) begin
        fail($sformatf("new flit %0d carries native %0d, expected %0d", seq, index, line_next_native));
      end
      if (!line_epoch_pending) begin
        if (12'(seq - acks_model.oldest) >= 12'(WINDOW_FLITS))
          fail($sformatf("new flit %0d is beyond the window at %0d", seq, acks_model.oldest));
        if (acks_model.oldest == line_sent_limit)
          record_progress($realtime - line_latency);
      end
      line_mark_sent(seq, index);
    end else begin
      line_replays++;
      replay_seen_time[seq] = $realtime;
      if (native_of_ext[seq] != index)
        fail($sformatf("replay of %0d carries native %0d, first sent with native %0d", seq, index,
                       native_of_ext[seq]));
      if (!line_epoch_pending) begin
        if (12'(seq - lagged_oldest()) >= 12'(line_sent_limit - lagged_oldest()))
          fail($sformatf("replay of %0d outside the window %0d..%0d", seq, lagged_oldest(), line_sent_limit));
        // a NAKed flit may still go out when its ack lands as the replay is chosen or read
        if (acks_model.nak_bits[acks_model.slot(seq)])
          acks_model.nak_bits[acks_model.slot(seq)] = 1'b0;
        else if ($realtime - nak_seen_time[seq] < line_latency)
          nak_seen_time[seq] = -1.0e9;
        else if ($realtime < go_back_until || timer_plausible())
          go_back_until = $realtime + real'(acks_model.count()) * 2.5 + line_latency;
        else
          fail($sformatf("replay of %0d without a NAK or a timer expiry", seq));
      end
    end
    far_end_take(1'b0, seq, index, replay);
  endfunction

  // the first restart flit leaves after the quiet interval, as soon as the line has room
  function automatic void check_quiet_interval(real header_time);
    real elapsed;
    real earliest;
    real latest;

    elapsed = header_time - core_release_time;
    earliest = real'(QUIET_CYCLES) * core_period;
    latest = real'(QUIET_CYCLES + RESTART_CORE_SLACK) * core_period + real'(RESTART_LTX_SLACK) * ltx_period;
    if (quiet_write_seen)
      note($sformatf("first restart flit %0.1f ns after the core reset ended, REPLAY_TIMEOUT written before it",
                     elapsed));
    else
      note($sformatf("first restart flit %0.1f ns after the core reset ended", elapsed));
    if (elapsed < earliest || elapsed > latest)
      fail($sformatf("first restart flit %0.1f ns after the core reset ended, expected %0.1f to %0.1f ns",
                     elapsed, earliest, latest));
  endfunction

  function automatic void line_mark_sent(logic [11:0] seq, longint index);
    line_next_native = index + 1;
    line_sent_limit = seq + 12'd1;
    if (!line_epoch_pending) begin
      acks_model.sent_limit = line_sent_limit;
      acks_model.next_seq = line_sent_limit;
    end
    ext_sent[seq] = 1'b1;
    native_of_ext[seq] = index;
    line_new_flits++;
  endfunction

  // new flits lost with the line crossing after a reset: the next ones skip ahead
  function automatic bit line_fill_cut(logic [11:0] seq, bit replay);
    logic [11:0] ahead;
    ahead = seq - line_sent_limit;
    if ($realtime - line_cut_time > 3000.0 || ahead >= 12'd64 || line_next_native < 0)
      return 1'b0;
    while (line_sent_limit != seq + (replay ? 12'd1 : 12'd0))
      line_mark_sent(line_sent_limit, line_next_native);
    return 1'b1;
  endfunction

  // flits held on the line reach the far end later, in order
  function automatic void far_end_take(bit restart, logic [11:0] seq, longint index, bit replay);
    far_action_t action;
    if (far_line_hold) begin
      action.restart = restart;
      action.seq = seq;
      action.index = index;
      action.replay = replay;
      far_held.push_back(action);
    end else if (restart) begin
      far_end_restart(seq);
    end else begin
      far_end_data(seq, index, replay);
    end
  endfunction

  // held flits were sent before the last core reset, so their delivery continues the old epoch
  function automatic void far_release_line(int count);
    far_action_t action;
    bit          epoch_start;
    for (int i = 0; i < count && far_held.size() > 0; i++) begin
      action = far_held.pop_front();
      if (action.restart) begin
        far_end_restart(action.seq);
      end else begin
        epoch_start = delivery_epoch_start;
        delivery_epoch_start = 1'b0;
        far_end_data(action.seq, action.index, action.replay);
        delivery_epoch_start = epoch_start;
      end
    end
    if (far_held.size() == 0)
      far_line_hold = 1'b0;
  endfunction

  function automatic void far_end_restart(logic [11:0] seq);
    far_expected = seq;
    foreach (far_have[i]) begin
      far_have[i] = 1'b0;
      far_nak_time[i] = -1.0e9;
    end
    far_ack_due = 1'b0;
    push_message(ack_message(1'b0, 12'd0, 1'b0, 12'd0, 32'd0, 1'b1), FAR_LATENCY + far_restart_delay);
  endfunction

  function automatic void far_end_data(logic [11:0] seq, longint index, bit replay);
    logic [11:0] distance;
    logic [11:0] missing;
    logic [11:0] base;
    logic [31:0] mask;
    bit          have_base;

    distance = seq - far_expected;
    if (distance >= 12'd2048) begin
      far_duplicates++;
      return;
    end
    // random losses hit first transmissions only, so the NAK load follows the native rate
    if (far_drop_next[seq] || (!replay && far_drop_percent > 0.0 && random_percent(far_drop_percent))) begin
      far_drop_next[seq] = 1'b0;
      far_drops++;
      return;
    end

    if (distance == 12'd0) begin
      deliver_native(index);
      far_expected++;
      while (far_have[far_expected]) begin
        far_have[far_expected] = 1'b0;
        deliver_native(far_native[far_expected]);
        far_expected++;
      end
      far_ack_due = 1'b1;
    end else begin
      far_have[seq] = 1'b1;
      far_native[seq] = index;
    end

    if (far_hold)
      return;

    // selective NAKs for the gap below this flit
    have_base = 1'b0;
    base = '0;
    mask = '0;
    if (distance != 12'd0) begin
      for (missing = far_expected; missing != seq; missing++) begin
        if (far_have[missing] || $realtime - far_nak_time[missing] <= NAK_RETRY)
          continue;
        if (have_base && 12'(missing - base) > 12'd32) begin
          far_send(base, mask);
          have_base = 1'b0;
        end
        if (!have_base) begin
          have_base = 1'b1;
          base = missing;
          mask = '0;
        end else begin
          mask[12'(missing - base) - 12'd1] = 1'b1;
        end
        far_nak_time[missing] = $realtime;
      end
    end
    if (have_base)
      far_send(base, mask);
    else if (far_ack_due)
      far_send_ack();
  endfunction

  function automatic void far_send(logic [11:0] base, logic [31:0] mask);
    push_message(ack_message(far_ack_due, far_expected - 12'd1, 1'b1, base, mask, 1'b0), FAR_LATENCY);
    far_ack_due = 1'b0;
  endfunction

  function automatic void far_send_ack();
    push_message(ack_message(1'b1, far_expected - 12'd1, 1'b0, 12'd0, 32'd0, 1'b0), FAR_LATENCY);
    far_ack_due = 1'b0;
  endfunction

  // acks released after a hold
  function automatic void far_release();
    far_hold = 1'b0;
    if (far_ack_due)
      far_send_ack();
  endfunction

  // The line outputs are 0 from the first clk_ltx edge of the line reset,
  // so they are judged from the next edge on. Before it they hold their
  // power-up values, which the parser must not take as a beat.
  always @(posedge ltx_clock) begin
    bit any_idle;

    any_idle = 1'b1;
    if (rst_ltx_n !== 1'b1) begin
      ltx_reset_cycles++;
      if (ltx_reset_cycles > 1 && ltx_valid !== 1'b0)
        fail("ltx_valid is high while rst_ltx_n is asserted");
    end else begin
      ltx_reset_cycles = 0;
    end

    if (!ltx_defined) begin
      ltx_defined = rst_ltx_n === 1'b0;
    end else if (ltx_valid === 1'b1) begin
      any_idle = parser.take_beat(ltx_data);
      if (parser.fault != "") begin
        fail(parser.fault);
        parser.fault = "";
      end
      while (parser.flits.size() > 0)
        check_line_flit(parser.flits.pop_front());
    end else if (ltx_valid === 1'b0 && ltx_data !== '0) begin
      fail("ltx_data is not zero while ltx_valid is low");
    end

    if (busy_measure && flits_waiting() >= 4) begin
      busy_cycles++;
      if (ltx_valid === 1'b1 && !any_idle)
        busy_full++;
    end
  end

  // flits the design holds and has not yet put on the line, as seen from the ports
  function automatic longint flits_waiting();
    longint stored;
    int     pending;
    stored = sender_acked - epoch_native_base + 1;
    pending = 0;
    for (logic [11:0] s = acks_model.oldest; s != line_sent_limit; s++)
      if (acks_model.nak_bits[acks_model.slot(s)])
        pending++;
    return stored - longint'(line_new_flits) + longint'(pending);
  endfunction

  // ----------------------------------------------------------------------
  // Output checks after reset
  // ----------------------------------------------------------------------

  always @(posedge core_clock) begin
    core_up_cycles = (rst_core_n === 1'b1) ? core_up_cycles + 1 : 0;
    if ($isunknown({sib_ack_ready, sib_native_valid}) || (core_up_cycles > 3 && $isunknown(sib_native_data)))
      fail("core-side output is unknown");
    if ($isunknown(scan_out))
      fail("scan_out is unknown");
  end

  always @(posedge ltx_clock) begin
    ltx_up_cycles = (rst_ltx_n === 1'b1) ? ltx_up_cycles + 1 : 0;
    if (ltx_up_cycles > 3 && $isunknown({ltx_valid, ltx_data}))
      fail("line output is unknown");
  end

  // ----------------------------------------------------------------------
  // Ring
  // ----------------------------------------------------------------------

  always @(posedge ring_clock) begin
    logic [8:0] entry;

    ring_cycle++;
    ring_up_cycles = (rst_ring_n === 1'b1) ? ring_up_cycles + 1 : 0;
    if (rst_ring_n !== 1'b1 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0))
      fail("ring output active while rst_ring_n is asserted");
    if (ring_up_cycles > 3 && $isunknown({ring_out_frame, ring_out_data}))
      fail("ring output is unknown");

    // output frames
    if (ring_out_frame === 1'b1) begin
      if (!ring_collecting) begin
        ring_collecting = 1'b1;
        ring_collect.bytes.delete();
        ring_collect.start = ring_cycle;
      end
      ring_collect.bytes.push_back(ring_out_data);
    end else if (ring_collecting) begin
      ring_collecting = 1'b0;
      ring_received.push_back(ring_collect);
    end

    // input frames
    if (ring_stimulus.size() > 0) begin
      entry = ring_stimulus.pop_front();
      if (entry[8]) begin
        if (!ring_building_active) begin
          ring_building_active = 1'b1;
          ring_building.bytes.delete();
          ring_building.start = ring_cycle;
        end
        ring_building.bytes.push_back(entry[7:0]);
      end
    end else begin
      entry = '0;
    end
    if (!entry[8] && ring_building_active) begin
      ring_building_active = 1'b0;
      ring_sent.push_back(ring_building);
    end
    #(DRIVE_DELAY);
    ring_in_frame = entry[8];
    ring_in_data = entry[7:0];
  end

  function automatic void ring_push(logic [7:0] bytes [$]);
    foreach (bytes[i])
      ring_stimulus.push_back({1'b1, bytes[i]});
    repeat (4)
      ring_stimulus.push_back(9'd0);
  endfunction

  function automatic void ring_push_access(bit write, logic [7:0] address, logic [31:0] value);
    logic [7:0] bytes [$];
    bytes = '{RING_NODE_ID, {5'(random_word()), 2'b00, write}, address,
              value[7:0], value[15:8], value[23:16], value[31:24]};
    ring_push(bytes);
  endfunction

  // waits for the frame that left the node for the oldest frame sent
  task automatic ring_result(output ring_frame_t sent, output ring_frame_t received, input real limit_ns,
                             input bit may_shorten = 1'b0);
    real start;
    start = $realtime;
    while ((ring_sent.size() == 0 || ring_received.size() == 0) && $realtime - start < limit_ns)
      @(posedge ring_clock);
    if (ring_sent.size() == 0 || ring_received.size() == 0) begin
      fail("ring frame did not come back");
      sent.bytes.delete();
      received.bytes.delete();
      return;
    end
    sent = ring_sent.pop_front();
    received = ring_received.pop_front();
    if (trace)
      note($sformatf("ring frame sent %p at %0d, came back %p at %0d", sent.bytes, sent.start, received.bytes,
                     received.start));
    if (may_shorten && received.bytes.size() < sent.bytes.size())
      return;
    if (received.start != sent.start + 7)
      fail($sformatf("ring frame forwarded after %0d cycles", received.start - sent.start - 1));
    if (received.bytes.size() != sent.bytes.size())
      fail($sformatf("ring frame of %0d bytes came back with %0d", sent.bytes.size(), received.bytes.size()));
  endtask

  // one served access; returns the data and the error flag
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] result, output bit error);
    ring_frame_t sent;
    ring_frame_t received;
    ring_push_access(write, address, value);
    ring_result(sent, received, 2000.0);
    result = '0;
    error = 1'b1;
    if (received.bytes.size() != 7)
      return;
    result = {received.bytes[6], received.bytes[5], received.bytes[4], received.bytes[3]};
    error = received.bytes[1][2];
    if (received.bytes[0] != sent.bytes[0] || received.bytes[2] != sent.bytes[2]
        || received.bytes[1][7:3] != sent.bytes[1][7:3] || received.bytes[1][0] != sent.bytes[1][0])
      fail("served ring frame changed its destination, address or command");
    if (!received.bytes[1][1])
      fail($sformatf("ring access to 0x%02h not marked done", address));
    if (write && result != value)
      fail("ring write frame did not forward its data unchanged");
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] result);
    bit error;
    ring_access(1'b0, address, 32'd0, result, error);
    if (error)
      fail($sformatf("ring read of 0x%02h flagged an error", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    bit          error;
    ring_access(1'b1, address, value, result, error);
    if (error)
      fail($sformatf("ring write of 0x%02h flagged an error", address));
    if (address == REG_REPLAY_TIMEOUT) begin
      replay_timeout_cycles = int'(value[15:0]);
      if (line_epoch_pending && rst_core_n === 1'b1)
        quiet_write_seen = 1'b1;
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value & mask, expected & mask));
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // asserted a given time before an edge of another clock
  task automatic align_before_edge(input int clock, input real lead);
    case (clock)
      0: begin
        @(posedge core_clock);
        #(core_period - lead);
      end
      1: begin
        @(posedge nrx_clock);
        #(nrx_period - lead);
      end
      2: begin
        @(posedge ltx_clock);
        #(ltx_period - lead);
      end
      default: begin
        @(posedge ring_clock);
        #(ring_period - lead);
      end
    endcase
  endtask

  function automatic void core_reset_assert();
    rst_core_n = 1'b0;
    if (trace)
      note("rst_core_n asserted");
    core_epoch++;
    reset_sender_acked = sender_acked;
    if (acks_model.oldest == line_sent_limit || line_epoch_pending)
      reset_native_oldest = line_next_native;
    else
      reset_native_oldest = native_of_ext[acks_model.oldest];
    reset_nak_index = -2;
    acks_model.core_reset();
    acks_model.replay_timeout = 2048;
    replay_timeout_cycles = 2048;
    quiet_write_seen = 1'b0;
    first_restart_spacing = -1.0;
    acks_model_acked_total = 0;
    epoch_base_known = 1'b0;
    epoch_first_new = -1;
    line_epoch_pending = 1'b1;
    native_message_after_reset = 1'b1;
    go_back_until = 0.0;
    line_cut_pending = 1'b1;
    line_cut_time = $realtime;
    line_cut_grace = CUT_GRACE_CORE;
    line_cut_corrupt = 1'b0;
    oldest_times.delete();
    oldest_history.delete();
    progress_times.delete();
  endfunction

  function automatic void ltx_reset_assert();
    rst_ltx_n = 1'b0;
    line_cut_pending = 1'b1;
    line_cut_time = $realtime;
    line_cut_grace = CUT_GRACE_LTX;
    line_cut_corrupt = 1'b0;
  endfunction

  task automatic release_between_edges(input int clock);
    case (clock)
      0: begin
        @(posedge core_clock);
        #(core_period * 0.4);
        rst_core_n = 1'b1;
        core_release_time = $realtime;
      end
      1: begin
        @(posedge nrx_clock);
        #(nrx_period * 0.4);
        rst_nrx_n = 1'b1;
      end
      2: begin
        @(posedge ltx_clock);
        #(ltx_period * 0.4);
        rst_ltx_n = 1'b1;
      end
      default: begin
        @(posedge ring_clock);
        #(ring_period * 0.4);
        rst_ring_n = 1'b1;
      end
    endcase
  endtask

  // ----------------------------------------------------------------------
  // Common steps
  // ----------------------------------------------------------------------

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_nrx_n = 1'b0;
    rst_ltx_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_assert();
    line_cut_pending = 1'b0;
    #35.3;
    rst_ring_n = 1'b1;
    #3.1;
    rst_ltx_n = 1'b1;
    #2.9;
    rst_nrx_n = 1'b1;
    #1.7;
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // the native end starts once the design has named its first expected flit
  task automatic start_native(input real limit_ns);
    real start;
    start = $realtime;
    while ((reset_nak_index == -2 || acks_model.restart_pending) && $realtime - start < limit_ns)
      @(posedge core_clock);
    if (reset_nak_index == -2)
      fail("no native NAK after reset");
    if (acks_model.restart_pending)
      fail("restart not acknowledged after reset");
    sender_next_new = reset_nak_index + 1;
    sender_send_ptr = sender_next_new;
    sender_acked = reset_nak_index;
    sender_highest_sent = reset_nak_index;
    sender_progress = $realtime;
    sender_enabled = 1'b1;
    sender_traffic = 1'b1;
  endtask

  function automatic bit drained();
    return sender_acked == sender_next_new - 1 && delivered_max == sender_acked
           && message_queue.size() == 0 && !sender_second_pending && sender_send_ptr == sender_next_new
           && acks_model.oldest == line_sent_limit;
  endfunction

  task automatic drain(input real limit_ns);
    real start;
    start = $realtime;
    sender_traffic = 1'b0;
    far_release();
    while (!drained() && $realtime - start < limit_ns)
      #10.0;
    if (!drained())
      fail($sformatf("traffic did not drain: sent %0d, acked %0d, delivered %0d, window %0d..%0d, messages %0d",
                     sender_next_new - 1, sender_acked, delivered_max, acks_model.oldest, line_sent_limit,
                     message_queue.size()));
    #50.0;
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic wait_native(input longint count, input real limit_ns);
    longint target;
    real    start;
    target = sender_acked + count;
    start = $realtime;
    while (sender_acked < target && $realtime - start < limit_ns)
      #10.0;
    if (sender_acked < target)
      fail($sformatf("native traffic stalled at %0d", sender_acked));
  endtask

  task automatic wait_quiet_native(input real limit_ns);
    real start;
    start = $realtime;
    while (!(native_model_quiet() && sender_send_ptr == sender_next_new) && $realtime - start < limit_ns)
      #10.0;
    if (!native_model_quiet())
      fail("native drop not recovered");
  endtask

  // lets the native end store exactly count more flits
  task automatic send_new_flits(input int count, input real limit_ns);
    logic [11:0] target;
    real         start;
    target = line_sent_limit + 12'(count);
    sender_stop_at = sender_next_new + count;
    sender_traffic = 1'b1;
    start = $realtime;
    while (line_sent_limit != target && $realtime - start < limit_ns)
      @(posedge core_clock);
    if (line_sent_limit != target)
      fail($sformatf("new flits up to %0d not on the line, at %0d", target - 12'd1, line_sent_limit));
  endtask

  task automatic wait_messages_taken(input real limit_ns);
    real start;
    start = $realtime;
    while (message_queue.size() > 0 && $realtime - start < limit_ns)
      @(posedge core_clock);
    if (message_queue.size() > 0)
      fail("acknowledgement messages not taken");
  endtask

  // no replay before the expiry, and a replay once the ack lands two edges or more after it
  function automatic void judge_expiry_sweep(string name, int first_offset, bit expired [$], bit replayed [$]);
    int first_expired;
    first_expired = -1;
    foreach (expired[i])
      if (expired[i] && first_expired < 0)
        first_expired = i;
    if (first_expired <= 0 || first_expired + 2 >= expired.size()) begin
      fail($sformatf("%s: the sweep does not span the timer expiry (first at attempt %0d of %0d)", name,
                     first_expired, expired.size()));
      return;
    end
    for (int i = first_expired + 1; i < expired.size(); i++)
      if (!expired[i])
        fail($sformatf("%s: no expiry with the ack at offset %0d, after one at offset %0d", name,
                       first_offset + i, first_offset + first_expired));
    for (int i = first_expired + 2; i < expired.size(); i++)
      if (!replayed[i])
        fail($sformatf("%s: the replay chosen before the ack at offset %0d was not sent", name, first_offset + i));
    note($sformatf("%s: first expiry at offset %0d, replay of the freed flit %0d and %0d at the two offsets from there",
                   name, first_offset + first_expired, replayed[first_expired], replayed[first_expired + 1]));
  endfunction

  // window and counters after a drained run without resets since power-up
  // line cuts hide replays and make far-end NAK verdicts depend on timing, so those are bounds
  task automatic check_quiet_registers(input int unsigned native_naks, input bit timer_free, input bit cut = 1'b0);
    logic [31:0] value;
    logic [31:0] timer_value;
    expect_register(REG_WINDOW_COUNT, 32'd0, 32'h0001_03FF, "WINDOW_COUNT");
    expect_register(REG_WINDOW_STATUS, {4'd0, line_sent_limit, 4'd0, line_sent_limit}, 32'h0FFF_0FFF,
                    "WINDOW_STATUS");
    expect_register(REG_NATIVE_STATUS, 32'(sender_acked[9:0]), 32'h0000_03FF, "NATIVE_STATUS");
    expect_register(REG_TX_NEW, line_new_flits, '1, "TX_NEW_FLITS");
    expect_register(REG_NATIVE_NAKS, native_naks, '1, "NATIVE_NAKS_SENT");
    expect_register(REG_RESTARTS, 32'd1, '1, "RESTARTS");
    expect_register(REG_ACKS_IGNORED, acks_model.acks_ignored, '1, "ACKS_IGNORED");
    if (cut) begin
      ring_read(REG_NAKS_ACCEPTED, value);
      if (value < acks_model.naks_accepted)
        fail($sformatf("NAKS_ACCEPTED %0d, at least %0d expected", value, acks_model.naks_accepted));
      ring_read(REG_TX_SELECTIVE, value);
      ring_read(REG_TX_TIMER, timer_value);
      if (value + timer_value < line_replays)
        fail($sformatf("selective %0d and timer %0d replays, %0d replays on the line", value, timer_value,
                       line_replays));
      return;
    end
    expect_register(REG_NAKS_ACCEPTED, acks_model.naks_accepted, '1, "NAKS_ACCEPTED");
    if (timer_free) begin
      expect_register(REG_TX_SELECTIVE, line_replays, '1, "TX_SELECTIVE_REPLAYS");
      expect_register(REG_TX_TIMER, 32'd0, '1, "TX_TIMER_REPLAYS");
      expect_register(REG_TIMER_EXPIRIES, 32'd0, '1, "TIMER_EXPIRIES");
    end else begin
      ring_read(REG_TX_SELECTIVE, value);
      ring_read(REG_TX_TIMER, timer_value);
      if (value + timer_value != line_replays)
        fail($sformatf("selective %0d and timer %0d replays, %0d replays on the line", value, timer_value,
                       line_replays));
    end
  endtask

  task automatic check_native_counters(input int unsigned corrected, input int unsigned uncorrectable,
                                       input int unsigned crc, input int unsigned drops, input int unsigned nops,
                                       input int unsigned duplicates);
    expect_register(REG_FEC_CORRECTED, corrected, 32'h0000_FFFF, "NRX_FEC_CORRECTED");
    expect_register(REG_FEC_UNCORRECTABLE, uncorrectable, 32'h0000_FFFF, "NRX_FEC_UNCORRECTABLE");
    expect_register(REG_CRC_ERRORS, crc, 32'h0000_FFFF, "NRX_CRC_ERRORS");
    expect_register(REG_DROPS, drops, 32'h0000_FFFF, "NRX_DROPS");
    expect_register(REG_NOP_FLITS, nops, 32'h0000_FFFF, "NRX_NOP_FLITS");
    expect_register(REG_DUPLICATES, duplicates, 32'h0000_FFFF, "NRX_DUPLICATES");
  endtask

  // nrx counters as the model predicts them since power-up; the power-up drop counts once
  task automatic check_model_counters();
    check_native_counters(native_model.fec_corrected, native_model.fec_uncorrectable, native_model.crc_errors,
                          native_model.drops, native_model.nop_flits, native_model.duplicates);
  endtask

  task automatic print_figure(input string name, input longint part, input longint whole);
    real value;
    if (whole == 0) begin
      fail($sformatf("figure %s has no samples", name));
      return;
    end
    value = (part == whole) ? 100.0 : $floor(10000.0 * real'(part) / real'(whole)) / 100.0;
    $display("FIGURE %s %0.2f", name, value);
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  // the line carries 529.4 M flits a second: 500 M native and 29.4 M replays
  task automatic run_workload();
    real replay_share;
    replay_share = 100.0 * 29.4 / 500.0;
    note($sformatf("far end loses %0.2f%% of new flits, %0.2f%% of the line", replay_share, 100.0 * 29.4 / 529.4));
    start_native(2000.0);
    far_drop_percent = replay_share;
    wait_ns(1500.0);
    accept_measure = 1'b1;
    busy_measure = 1'b1;
    wait_ns(10500.0);
    busy_measure = 1'b0;
    accept_measure = 1'b0;
    far_drop_percent = 0.0;
    drain(6000.0);
    if (line_new_flits < 4200)
      fail($sformatf("only %0d new flits, the sequence did not wrap", line_new_flits));
    print_figure("line_busy_pct", busy_full, busy_cycles);
    print_figure("native_accept_pct", accept_good, accept_good + accept_lost);
    note($sformatf("line cycles with flits waiting %0d, native flits measured %0d, far-end drops %0d",
                   busy_cycles, accept_good + accept_lost, far_drops));
    check_quiet_registers(1, 1'b1);
    check_model_counters();
  endtask

  task automatic inject_and_recover(input inject_t kind);
    if (trace)
      note($sformatf("inject %s at native %0d", kind.name(), sender_next_new));
    sender_injects.push_back(kind);
    wait_ns(60.0);
    wait_quiet_native(3000.0);
    wait_ns(40.0);
  endtask

  task automatic run_native_errors();
    start_native(2000.0);
    wait_native(60, 2000.0);
    for (int round = 0; round < 2; round++) begin
      inject_and_recover(INJECT_CORRECT_ONE);
      inject_and_recover(INJECT_CORRECT_THREE);
      inject_and_recover(INJECT_CORRECT_PARITY);
      inject_and_recover(INJECT_UNCORRECTABLE);
      inject_and_recover(INJECT_CRC);
      inject_and_recover(INJECT_NOP);
      inject_and_recover(INJECT_MISSING_START);
      inject_and_recover(INJECT_GAP);
      inject_and_recover(INJECT_DUPLICATE);
      sender_rate = 70;
      sender_nop_fill = 1'b1;
    end
    for (int i = 0; i < 6; i++)
      sender_injects.push_back(INJECT_NOP);
    wait_ns(200.0);
    sender_injects.push_back(INJECT_CRC);
    sender_injects.push_back(INJECT_CRC);
    wait_ns(100.0);
    wait_quiet_native(3000.0);

    // NRX_DUPLICATES past 32 and 64
    for (int i = 0; i < 70; i++)
      sender_injects.push_back(INJECT_DUPLICATE);
    wait_ns(400.0);
    wait_quiet_native(3000.0);
    sender_nop_fill = 1'b0;
    sender_rate = 100;
    drain(4000.0);
    check_model_counters();
    check_quiet_registers(native_naks_seen, 1'b1);
    if (native_naks_seen != native_model.drops)
      fail($sformatf("%0d native NAKs for %0d drops", native_naks_seen, native_model.drops));
  endtask

  task automatic send_directed(input ack_message_t message);
    push_message(message, 0.0);
    while (message_queue.size() > 0)
      @(posedge core_clock);
    wait_ns(80.0);
  endtask

  task automatic expect_counters(input int unsigned naks, input int unsigned ignored, input string step);
    logic [31:0] value;
    ring_read(REG_NAKS_ACCEPTED, value);
    if (value != naks)
      fail($sformatf("%s: NAKS_ACCEPTED %0d, expected %0d", step, value, naks));
    ring_read(REG_ACKS_IGNORED, value);
    if (value != ignored)
      fail($sformatf("%s: ACKS_IGNORED %0d, expected %0d", step, value, ignored));
  endtask

  task automatic run_selective_naks();
    int unsigned replays_before;
    logic [11:0] base;

    start_native(2000.0);
    far_drop_percent = 2.0;
    wait_native(300, 3000.0);
    far_drop_percent = 0.0;
    wait_native(40, 1000.0);
    expect_counters(acks_model.naks_accepted, acks_model.acks_ignored, "far-end NAKs");

    // window held: the far end stops answering and native traffic pauses
    sender_traffic = 1'b0;
    wait_ns(300.0);
    far_hold = 1'b1;
    sender_traffic = 1'b1;
    wait_native(60, 1000.0);
    sender_traffic = 1'b0;
    wait_ns(300.0);
    base = acks_model.oldest;
    note($sformatf("window held at %0d..%0d", acks_model.oldest, line_sent_limit));

    // single NAK, then NAK with a mask
    replays_before = line_replays;
    send_directed(ack_message(1'b0, 12'd0, 1'b1, base + 12'd3, 32'd0, 1'b0));
    send_directed(ack_message(1'b0, 12'd0, 1'b1, base + 12'd10, 32'h0000_0105, 1'b0));
    if (line_replays - replays_before != 5)
      fail($sformatf("%0d replays for five NAKed flits", line_replays - replays_before));
    expect_counters(acks_model.naks_accepted, acks_model.acks_ignored, "in-window NAKs");

    // out of window: beyond sent_limit, and a mask that runs past it
    replays_before = line_replays;
    send_directed(ack_message(1'b0, 12'd0, 1'b1, line_sent_limit + 12'd5, 32'd0, 1'b0));
    send_directed(ack_message(1'b0, 12'd0, 1'b1, line_sent_limit - 12'd2, 32'hFFFF_FFFF, 1'b0));
    if (line_replays - replays_before != 2)
      fail($sformatf("%0d replays for NAKs with two flits in the window", line_replays - replays_before));
    expect_counters(acks_model.naks_accepted, acks_model.acks_ignored, "out-of-window NAKs");

    // cumulative ack of ten, then stale NAK and stale ack
    send_directed(ack_message(1'b1, base + 12'd9, 1'b0, 12'd0, 32'd0, 1'b0));
    replays_before = line_replays;
    send_directed(ack_message(1'b0, 12'd0, 1'b1, base + 12'd4, 32'd0, 1'b0));
    send_directed(ack_message(1'b1, base + 12'd5, 1'b0, 12'd0, 32'd0, 1'b0));
    send_directed(ack_message(1'b1, line_sent_limit + 12'd7, 1'b0, 12'd0, 32'd0, 1'b0));
    send_directed(ack_message(1'b0, 12'd0, 1'b0, 12'd0, 32'd0, 1'b1));
    if (line_replays != replays_before)
      fail("stale NAK caused a replay");
    expect_counters(acks_model.naks_accepted, acks_model.acks_ignored, "stale ack and NAK");

    // ack and NAK in one message: the ack frees before the NAK is judged
    replays_before = line_replays;
    send_directed(ack_message(1'b1, base + 12'd14, 1'b1, base + 12'd12, 32'h0000_0007, 1'b0));
    if (line_replays - replays_before != 1)
      fail($sformatf("%0d replays for an ack with NAKs of which one is in the window", line_replays - replays_before));
    expect_counters(acks_model.naks_accepted, acks_model.acks_ignored, "ack with NAK");

    // duplicate NAK while the last of a 33-flit burst still waits
    replays_before = line_replays;
    push_message(ack_message(1'b0, 12'd0, 1'b1, base + 12'd16, 32'hFFFF_FFFF, 1'b0), 0.0);
    push_message(ack_message(1'b0, 12'd0, 1'b1, base + 12'd48, 32'd0, 1'b0), 0.0);
    while (message_queue.size() > 0)
      @(posedge core_clock);
    wait_ns(400.0);
    if (line_replays - replays_before != 33)
      fail($sformatf("%0d replays for a burst of 33 NAKs and a duplicate", line_replays - replays_before));
    expect_counters(acks_model.naks_accepted, acks_model.acks_ignored, "duplicate NAK");

    far_release();
    sender_traffic = 1'b1;
    far_drop_percent = 3.0;
    wait_native(300, 3000.0);
    far_drop_percent = 0.0;
    selective_ack_race();
    naks_past_carry(32'h0001_0040);
    drain(4000.0);
    check_quiet_registers(1, 1'b1);
  endtask

  // Runs NAKS_ACCEPTED past its lower 16 bits. Each message NAKs one held
  // flit whose last replay has already reached the line, so its bit is
  // clear in the design as well and every message counts. The timer is off
  // so that only selective replays clear the bits.
  task automatic naks_past_carry(input int unsigned total);
    localparam int SPAN = 200;
    logic [11:0] first;
    logic [11:0] seq;
    int          position;
    bit          pending;
    real         start;

    drain(4000.0);
    far_hold = 1'b1;
    ring_write(REG_REPLAY_TIMEOUT, 32'd0);
    acks_model.replay_timeout = 0;
    first = line_sent_limit;
    send_new_flits(SPAN, 2000.0);
    sender_traffic = 1'b0;

    position = 0;
    start = $realtime;
    while (acks_model.naks_accepted < total && $realtime - start < 180000.0) begin
      @(posedge core_clock);
      if (message_queue.size() == 0) begin
        for (int tries = 0; tries < 8; tries++) begin
          seq = first + 12'(position);
          position = (position + 1) % SPAN;
          if (!acks_model.nak_bits[acks_model.slot(seq)]) begin
            push_message(ack_message(1'b0, 12'd0, 1'b1, seq, 32'd0, 1'b0), 0.0);
            break;
          end
        end
      end
    end
    if (acks_model.naks_accepted < total)
      fail($sformatf("only %0d NAKs accepted, %0d wanted", acks_model.naks_accepted, total));

    // every NAKed flit replayed before the count is read
    wait_messages_taken(500.0);
    start = $realtime;
    do begin
      #10.0;
      pending = 1'b0;
      for (int i = 0; i < SPAN; i++)
        pending |= acks_model.nak_bits[acks_model.slot(first + 12'(i))];
    end while (pending && $realtime - start < 2000.0);
    if (pending)
      fail("NAKed flits not replayed");
    expect_counters(acks_model.naks_accepted, acks_model.acks_ignored, "NAKs past the carry of NAKS_ACCEPTED");
    note($sformatf("NAKS_ACCEPTED at %0d, replays %0d", acks_model.naks_accepted, line_replays));

    // The timer counted on while off, and a value at or below its count
    // expires it at once, so it is set again only with the window empty.
    far_release();
    start = $realtime;
    while (acks_model.oldest != line_sent_limit && $realtime - start < 2000.0)
      #10.0;
    if (acks_model.oldest != line_sent_limit)
      fail("held flits not acknowledged after the NAKs");
    ring_write(REG_REPLAY_TIMEOUT, 32'h0000_0800);
    acks_model.replay_timeout = 2048;
    sender_stop_at = -1;
    sender_traffic = 1'b1;
  endtask

  // a NAK and then the ack of the same flit, the ack taken delay cycles after the NAK
  task automatic selective_ack_race();
    int           delays [4] = '{-1, 1, 2, 3};
    logic [31:0]  selective;
    logic [31:0]  selective_after;
    int unsigned  replays_before;
    int unsigned  duplicates_before;
    int unsigned  replays;
    logic [11:0]  flit;
    longint       start;
    ack_message_t nak;
    ack_message_t ack;

    drain(4000.0);
    far_hold = 1'b1;
    ring_read(REG_TX_SELECTIVE, selective);
    foreach (delays[i]) begin
      replays_before = line_replays;
      duplicates_before = far_duplicates;
      flit = line_sent_limit;
      send_new_flits(1, 1000.0);
      sender_traffic = 1'b0;

      nak = ack_message(1'b0, 12'd0, 1'b1, flit, 32'd0, 1'b0);
      ack = ack_message(1'b1, flit, 1'b0, 12'd0, 32'd0, 1'b0);
      start = core_cycle + 3;
      if (delays[i] < 0) begin
        push_timed(ack, start);
        push_timed(nak, start - delays[i]);
      end else begin
        push_timed(nak, start);
        push_timed(ack, start + delays[i]);
      end
      wait_messages_taken(1000.0);
      wait_ns(100.0);

      ring_read(REG_TX_SELECTIVE, selective_after);
      replays = line_replays - replays_before;
      note($sformatf("ack %0d cycles after the NAK of %0d: %0d replays", delays[i], flit, replays));
      // the NAK bit is set at the edge after the NAK is taken, and the scheduler chooses at the next
      if (delays[i] < 0 && replays != 0)
        fail($sformatf("NAK of acknowledged flit %0d replayed", flit));
      if (delays[i] >= 2 && replays != 1)
        fail($sformatf("ack %0d cycles after the NAK of %0d: %0d replays, the one chosen before the ack expected",
                       delays[i], flit, replays));
      if (replays > 1)
        fail($sformatf("ack %0d cycles after the NAK of %0d: %0d replays", delays[i], flit, replays));
      if (selective_after - selective != replays)
        fail($sformatf("TX_SELECTIVE_REPLAYS counts %0d, the line carried %0d replays", selective_after - selective,
                       replays));
      if (far_duplicates - duplicates_before != replays)
        fail($sformatf("far end discarded %0d of %0d replays as duplicates", far_duplicates - duplicates_before,
                       replays));
      selective = selective_after;
    end
    expect_counters(acks_model.naks_accepted, acks_model.acks_ignored, "NAK and ack of one flit");
    sender_stop_at = -1;
    sender_traffic = 1'b1;
    far_release();
  endtask

  task automatic run_timer_replay();
    logic [31:0] expiries;
    logic [31:0] timer_replays;
    logic [31:0] expiries_after;

    // a lighter native load keeps the held window below its size
    sender_rate = 40;
    start_native(2000.0);
    ring_write(REG_REPLAY_TIMEOUT, 32'd400);
    acks_model.replay_timeout = 400;
    far_drop_percent = 4.0;
    wait_native(200, 3000.0);

    // acks held while selective replays are under way
    for (int round = 0; round < 3; round++) begin
      far_hold = 1'b1;
      for (int i = 0; i < 6; i++)
        far_drop_next[line_sent_limit + 12'(5 * i + 2)] = 1'b1;
      wait_ns(150.0);
      push_message(ack_message(1'b0, 12'd0, 1'b1, acks_model.oldest + 12'd1, 32'h00FF_00FF, 1'b0), 0.0);
      wait_ns(500.0);
      far_release();
      wait_ns(400.0);
    end
    far_drop_percent = 0.0;
    wait_native(100, 3000.0);
    ring_read(REG_TIMER_EXPIRIES, expiries);
    if (expiries == 0)
      fail("no timer expiry while acks were held");

    // timer disabled: acks held for longer than the default timeout
    ring_write(REG_REPLAY_TIMEOUT, 32'd0);
    acks_model.replay_timeout = 0;
    wait_ns(200.0);
    far_hold = 1'b1;
    wait_native(50, 1000.0);
    sender_traffic = 1'b0;
    wait_ns(1800.0);
    ring_read(REG_TIMER_EXPIRIES, expiries_after);
    if (expiries_after != expiries)
      fail("timer expired while disabled");
    far_release();
    sender_traffic = 1'b1;
    wait_native(50, 2000.0);
    timer_ack_race();
    ring_write(REG_REPLAY_TIMEOUT, 32'h0000_0800);
    acks_model.replay_timeout = 2048;
    drain(4000.0);
    check_quiet_registers(1, 1'b0);
    ring_read(REG_TX_TIMER, timer_replays);
    if (timer_replays == 0)
      fail("no timer replays counted");
  endtask

  // the timer expires on the edge at which the ack of the same flit is taken
  task automatic timer_ack_race();
    localparam int TIMEOUT      = 200;
    localparam int FIRST_OFFSET = -3;
    logic [31:0] expiries;
    logic [31:0] timer_replays;
    logic [31:0] expiries_after;
    logic [31:0] timer_after;
    int unsigned replays_before;
    int unsigned duplicates_before;
    int unsigned replays;
    logic [11:0] first;
    longint      anchor;
    bit          expired [$];
    bit          replayed [$];

    drain(4000.0);
    far_hold = 1'b1;
    ring_write(REG_REPLAY_TIMEOUT, TIMEOUT);
    acks_model.replay_timeout = TIMEOUT;
    ring_read(REG_TIMER_EXPIRIES, expiries);
    ring_read(REG_TX_TIMER, timer_replays);
    for (int offset = FIRST_OFFSET; offset <= FIRST_OFFSET + 7; offset++) begin
      replays_before = line_replays;
      duplicates_before = far_duplicates;
      first = line_sent_limit;
      send_new_flits(2, 1000.0);
      sender_traffic = 1'b0;

      // the ack of the first flit clears the timer at its decode edge, one after it is taken
      anchor = core_cycle + 3;
      push_timed(ack_message(1'b1, first, 1'b0, 12'd0, 32'd0, 1'b0), anchor);
      push_timed(ack_message(1'b1, first + 12'd1, 1'b0, 12'd0, 32'd0, 1'b0), anchor + 1 + TIMEOUT + offset);
      wait_messages_taken(1000.0);
      wait_ns(100.0);

      ring_read(REG_TIMER_EXPIRIES, expiries_after);
      ring_read(REG_TX_TIMER, timer_after);
      replays = line_replays - replays_before;
      if (expiries_after - expiries > 1)
        fail($sformatf("timer race offset %0d: %0d expiries", offset, expiries_after - expiries));
      if (expiries_after == expiries && replays != 0)
        fail($sformatf("timer race offset %0d: %0d replays without an expiry", offset, replays));
      if (replays > 1)
        fail($sformatf("timer race offset %0d: %0d replays of one flit", offset, replays));
      if (timer_after - timer_replays != replays)
        fail($sformatf("timer race offset %0d: TX_TIMER_REPLAYS counts %0d, the line carried %0d", offset,
                       timer_after - timer_replays, replays));
      if (far_duplicates - duplicates_before != replays)
        fail($sformatf("timer race offset %0d: far end discarded %0d of %0d replays as duplicates", offset,
                       far_duplicates - duplicates_before, replays));
      expired.push_back(expiries_after != expiries);
      replayed.push_back(replays != 0);
      expiries = expiries_after;
      timer_replays = timer_after;
    end
    judge_expiry_sweep("timer race", FIRST_OFFSET, expired, replayed);
    sender_stop_at = -1;
    sender_traffic = 1'b1;
    far_release();
  endtask

  task automatic run_window_full();
    logic [31:0] value;
    logic [31:0] drops;

    start_native(2000.0);
    wait_native(100, 2000.0);
    far_hold = 1'b1;
    sender_timeout = 1500.0;
    wait_ns(2500.0);
    ring_read(REG_WINDOW_COUNT, value);
    if (value[9:0] != 10'(WINDOW_FLITS))
      fail($sformatf("WINDOW_COUNT reads %0d with the window held, expected %0d", value[9:0], WINDOW_FLITS));
    if (value[16])
      fail("WINDOW_COUNT shows a restart pending");
    if (int'(12'(line_sent_limit - acks_model.oldest)) != WINDOW_FLITS)
      fail($sformatf("%0d flits on the line with the window held", 12'(line_sent_limit - acks_model.oldest)));
    ring_read(REG_DROPS, drops);
    if (drops[15:0] < 2)
      fail("no native drop while the window was full");
    ring_read(REG_NATIVE_STATUS, value);
    if (value[9:0] != sender_acked[9:0])
      fail($sformatf("NATIVE_STATUS %0d, last native ack %0d", value[9:0], sender_acked[9:0]));
    far_release();
    wait_native(1200, 6000.0);
    replay_read_ack_race();
    sender_timeout = 3000.0;
    drain(5000.0);
    check_quiet_registers(native_naks_seen, 1'b0);
  endtask

  // with the window full, the ack of the oldest flit lands while its timer replay is read
  task automatic replay_read_ack_race();
    // longer than a go-back of the whole window, so the scheduler is free at each expiry
    localparam int TIMEOUT      = 900;
    localparam int FIRST_OFFSET = -4;
    logic [31:0] expiries;
    logic [31:0] expiries_after;
    int unsigned replays_before;
    logic [11:0] oldest;
    longint      anchor;
    real         attempt_start;
    real         start;
    bit          expired [$];
    bit          replayed [$];

    far_hold = 1'b1;
    ring_write(REG_REPLAY_TIMEOUT, TIMEOUT);
    acks_model.replay_timeout = TIMEOUT;
    start = $realtime;
    while (int'(12'(line_sent_limit - acks_model.oldest)) != WINDOW_FLITS && $realtime - start < 3000.0)
      #10.0;
    if (int'(12'(line_sent_limit - acks_model.oldest)) != WINDOW_FLITS)
      fail($sformatf("window not full for the replay read race, %0d flits", 12'(line_sent_limit - acks_model.oldest)));

    // clear the timer and let any go-back end before the first attempt
    anchor = core_cycle + 3;
    push_timed(ack_message(1'b1, acks_model.oldest, 1'b0, 12'd0, 32'd0, 1'b0), anchor);
    ring_read(REG_TIMER_EXPIRIES, expiries);
    while (core_cycle < anchor + 600)
      @(posedge core_clock);

    for (int offset = FIRST_OFFSET; offset <= FIRST_OFFSET + 7; offset++) begin
      // the ack of the oldest flit clears the timer, and the next expiry replays the new oldest
      oldest = acks_model.oldest;
      replays_before = line_replays;
      attempt_start = $realtime;
      anchor = core_cycle + 3;
      push_timed(ack_message(1'b1, oldest, 1'b0, 12'd0, 32'd0, 1'b0), anchor);
      push_timed(ack_message(1'b1, oldest + 12'd1, 1'b0, 12'd0, 32'd0, 1'b0), anchor + 2 + TIMEOUT + offset);
      wait_messages_taken(1000.0);
      wait_ns(100.0);

      // the next expiry is a full timeout away, after this read
      ring_read(REG_TIMER_EXPIRIES, expiries_after);
      if (expiries_after - expiries > 1)
        fail($sformatf("replay read race offset %0d: %0d expiries", offset, expiries_after - expiries));
      if (expiries_after == expiries && line_replays != replays_before)
        fail($sformatf("replay read race offset %0d: %0d replays without an expiry", offset,
                       line_replays - replays_before));
      expired.push_back(expiries_after != expiries);
      replayed.push_back(replay_seen_time[oldest + 12'd1] > attempt_start);
      expiries = expiries_after;
    end
    judge_expiry_sweep("replay read race", FIRST_OFFSET, expired, replayed);
    expect_register(REG_WINDOW_COUNT, WINDOW_FLITS, 32'h0000_03FF, "WINDOW_COUNT after the replay read race");
    ring_write(REG_REPLAY_TIMEOUT, 32'h0000_0800);
    acks_model.replay_timeout = 2048;
  endtask

  // the ack port is busy when the reset falls between two edges
  task automatic core_reset_with_ack_valid(input real phase, input real hold_ns, input real restart_delay);
    bit found;
    found = 1'b0;
    for (int i = 0; i < 4000 && !found; i++) begin
      @(posedge core_clock);
      #(DRIVE_DELAY + 0.01);
      found = sib_ack_valid === 1'b1 && sib_ack_ready === 1'b1;
    end
    if (!found)
      fail("no ack transfer to cut with the core reset");
    #(core_period * phase - DRIVE_DELAY - 0.01);
    far_restart_delay = restart_delay;
    core_reset_assert();
    #0.001;
    if (sib_ack_ready !== 1'b0 || sib_native_valid !== 1'b0)
      fail("handshake outputs not forced low as rst_core_n asserts");
    #(hold_ns);
    release_between_edges(0);
    push_message(ack_message(1'b1, 12'd77, 1'b0, 12'd0, 32'd0, 1'b0), 0.0);
    sib_ack_valid = 1'b1;
    sib_ack_data = message_queue[0].message;
  endtask

  task automatic after_core_reset(input bit window_full);
    logic [31:0] lost;
    logic [31:0] restarts;
    real         start;

    start = $realtime;
    while ((reset_nak_index == -2 || acks_model.restart_pending) && $realtime - start < 6000.0)
      #10.0;
    if (reset_nak_index == -2)
      fail("no native NAK after the core reset");
    if (acks_model.restart_pending)
      fail("restart not acknowledged after the core reset");
    ring_read(REG_FLITS_LOST, lost);
    ring_read(REG_RESTARTS, restarts);
    if (restarts != 1)
      fail($sformatf("RESTARTS reads %0d after the core reset", restarts));
    if (lost > WINDOW_FLITS)
      fail($sformatf("FLITS_LOST_AT_RESET reads %0d", lost));
    if (window_full && lost != WINDOW_FLITS)
      fail($sformatf("FLITS_LOST_AT_RESET reads %0d with the window full", lost));
    if (reset_nak_index < reset_sender_acked)
      fail($sformatf("NAK %0d after the core reset is behind native ack %0d", reset_nak_index, reset_sender_acked));
    if (reset_nak_index > reset_native_oldest + longint'(lost) - 1)
      fail($sformatf("native flits up to %0d acknowledged, only %0d..%0d were stored", reset_nak_index,
                     reset_native_oldest, reset_native_oldest + longint'(lost) - 1));
    note($sformatf("core reset: native %0d..%0d held, NAK %0d", reset_native_oldest,
                   reset_native_oldest + longint'(lost) - 1, reset_nak_index));
  endtask

  task automatic run_reset_core();
    start_native(2000.0);
    far_drop_percent = 3.0;
    wait_native(300, 3000.0);

    // R5 and R3: reset between edges while an ack is offered; old acks after release
    core_reset_with_ack_valid(0.4, 35.0, 0.0);
    after_core_reset(1'b0);
    wait_native(300, 4000.0);

    // restart flit resent because its acknowledgement is late
    core_reset_with_ack_valid(0.8, 35.0, 1600.0);
    after_core_reset(1'b0);
    check_restart_repeat(replay_timeout_cycles);
    far_restart_delay = 0.0;
    wait_native(300, 4000.0);

    // flits held in the ingress crossing: the window is full and the native end keeps sending
    far_hold = 1'b1;
    far_drop_percent = 0.0;
    wait_ns(2000.0);
    align_before_edge(1, 0.02);
    core_reset_assert();
    #(35.0);
    release_between_edges(0);
    far_release();
    after_core_reset(1'b1);
    far_drop_percent = 3.0;
    wait_native(300, 4000.0);

    // just before a line clock edge
    align_before_edge(2, 0.02);
    core_reset_assert();
    #(35.0);
    release_between_edges(0);
    after_core_reset(1'b0);
    wait_native(200, 4000.0);
    far_drop_percent = 0.0;

    stale_restart_ack();
    drain(5000.0);
    if (line_cuts_realigned < 6)
      fail($sformatf("line realigned %0d times after six core resets", line_cuts_realigned));
    expect_counters(acks_model.naks_accepted, acks_model.acks_ignored, "after core resets");
    note($sformatf("cut flits %0d, native flits lost %0d, delivered twice %0d", line_cut_flits,
                   cross_reset_lost, cross_reset_duplicates));
  endtask

  // the answer to a restart flit sent before a core reset reaches the block in the quiet interval after it
  task automatic stale_restart_ack();
    longint lost_native;
    longint first_native;
    real    start;

    drain(5000.0);
    sender_stop_at = sender_next_new;
    sender_traffic = 1'b1;

    // first reset: a lowered timeout sends the restart flit again before the first answer returns
    far_restart_delay = 300.0;
    core_reset_assert();
    #(35.0);
    release_between_edges(0);
    start = $realtime;
    while (line_epoch_pending && $realtime - start < 3000.0)
      @(posedge core_clock);
    far_line_hold = 1'b1;
    far_restart_delay = 0.0;
    ring_write(REG_REPLAY_TIMEOUT, 32'd400);
    lost_native = sender_next_new;
    sender_stop_at = lost_native + 1;
    after_core_reset(1'b0);
    start = $realtime;
    while (line_new_flits == 0 && $realtime - start < 2000.0)
      @(posedge core_clock);
    if (line_restart_flits < 2 || line_new_flits == 0)
      fail($sformatf("%0d restart flits and %0d data flits held on the line before the second reset",
                     line_restart_flits, line_new_flits));
    wait_ns(20.0);
    if (sender_acked != lost_native)
      fail($sformatf("native flit %0d not acknowledged before the second reset", lost_native));

    // second reset with the second restart flit and the data flit still on the line
    core_reset_assert();
    #(35.0);
    release_between_edges(0);
    first_native = lost_native + 1;
    sender_stop_at = first_native + 1;
    wait_ns(300.0);
    far_release_line(1);
    wait_ns(150.0);
    far_release_line(far_held.size());
    wait_messages_taken(500.0);
    wait_ns(20.0);
    if (acks_model.acks_ignored != 1)
      fail($sformatf("%0d acknowledgements ignored by the model in the quiet interval, the ack of the held flit expected",
                     acks_model.acks_ignored));
    expect_register(REG_WINDOW_COUNT, 32'h0001_0001, 32'h0001_03FF, "WINDOW_COUNT after a stale restart_ack");
    expect_register(REG_RESTARTS, 32'd0, '1, "RESTARTS after a stale restart_ack");
    expect_register(REG_ACKS_IGNORED, acks_model.acks_ignored, '1, "ACKS_IGNORED after a stale restart_ack");

    // the new restart ends only with the answer to its own restart flit, and the new flit is delivered
    after_core_reset(1'b0);
    expect_register(REG_FLITS_LOST, 32'd1, 32'h0000_03FF, "FLITS_LOST_AT_RESET with one flit held");
    start = $realtime;
    while (delivered_max < first_native && $realtime - start < 2000.0)
      #10.0;
    if (delivered_max < first_native)
      fail($sformatf("native flit %0d stored in the quiet interval never delivered", first_native));
    sender_stop_at = -1;
  endtask

  task automatic nrx_reset(input int clock, input real lead, input real hold_ns);
    longint acked;
    real    start;
    // mid-flit: after a first half, before the second
    // mid-flit: the design has taken a first half and not yet the second
    if (clock < 0) begin
      do
        @(posedge nrx_clock);
      while (!sender_second_pending);
      @(posedge nrx_clock);
      #(nrx_period * 0.3);
    end else begin
      align_before_edge(clock, lead);
    end
    rst_nrx_n = 1'b0;
    acked = sender_acked;
    #(hold_ns);
    @(posedge nrx_clock);
    #(nrx_period * 0.4);
    // a flit starts in the first cycle after the release
    sender_second_pending = 1'b0;
    rst_nrx_n = 1'b1;
    drive_native_now();
    start = $realtime;
    while (sender_acked < acked + 100 && $realtime - start < 4000.0)
      #10.0;
    if (sender_acked < acked + 100)
      fail("native traffic did not resume after rst_nrx_n");
  endtask

  task automatic run_reset_nrx();
    start_native(2000.0);
    far_drop_percent = 6.0;
    wait_native(200, 3000.0);
    nrx_reset(-1, 0.0, 15.0);
    nrx_reset(0, 0.02, 9.0);
    nrx_reset(2, 0.02, 31.0);
    nrx_reset(-1, 0.0, 4.0);
    far_drop_percent = 0.0;
    drain(5000.0);
    check_quiet_registers(native_naks_seen, 1'b1);
  endtask

  task automatic ltx_reset(input int clock, input real lead, input real hold_ns);
    int unsigned realigned;
    real         start;
    if (clock < 0) begin
      do
        @(posedge ltx_clock);
      while (!(ltx_valid === 1'b1 && parser.blocks_held > 0));
      #(ltx_period * 0.3);
    end else begin
      align_before_edge(clock, lead);
    end
    realigned = line_cuts_realigned;
    ltx_reset_assert();
    #(hold_ns);
    release_between_edges(2);
    start = $realtime;
    while (line_cuts_realigned == realigned && $realtime - start < 3000.0)
      #10.0;
    if (line_cuts_realigned == realigned)
      fail("no realigned header after rst_ltx_n");
    wait_native(100, 4000.0);
  endtask

  task automatic run_reset_ltx();
    start_native(2000.0);
    far_drop_percent = 2.0;
    wait_native(200, 3000.0);
    ltx_reset(-1, 0.0, 10.0);
    ltx_reset(0, 0.02, 6.0);
    ltx_reset(-1, 0.0, 3.0);
    ltx_reset(1, 0.02, 20.0);
    far_drop_percent = 0.0;
    // the last flits before a cut may only come back by the timer
    drain(6000.0);
    if (line_cut_flits == 0)
      fail("no line reset cut a flit");
    note($sformatf("line resets cut %0d flits", line_cut_flits));
    check_quiet_registers(1, 1'b0, 1'b1);
  endtask

  task automatic run_reset_ring();
    logic [8:0]  entry;
    logic [31:0] value;
    bit          error;
    ring_frame_t sent;
    ring_frame_t received;
    logic [7:0]  bytes [$];

    start_native(2000.0);
    far_drop_percent = 2.0;
    ring_write(REG_SCRATCH, 32'h1234_5678);

    // reset in mid-frame, just before a core edge
    ring_push_access(1'b0, REG_BLOCK_ID, 32'd0);
    repeat (10)
      @(posedge ring_clock);
    align_before_edge(0, 0.02);
    if (ring_out_frame !== 1'b1)
      fail("ring frame not in flight at the ring reset");
    rst_ring_n = 1'b0;
    #0.001;
    if (ring_out_frame !== 1'b0)
      fail("ring_out_frame not forced low as rst_ring_n asserts");
    #(35.0);
    ring_stimulus.delete();
    ring_building_active = 1'b0;
    ring_sent.delete();
    @(posedge ring_clock);
    #(ring_period * 0.4);
    rst_ring_n = 1'b1;

    // a write in the first cycle after the release is served whole or not at all
    ring_received.delete();
    ring_push_access(1'b1, REG_SCRATCH, 32'hCAFE_0001);
    entry = ring_stimulus.pop_front();
    ring_building_active = 1'b1;
    ring_building.bytes.delete();
    ring_building.bytes.push_back(entry[7:0]);
    ring_building.start = ring_cycle;
    ring_in_frame = entry[8];
    ring_in_data = entry[7:0];
    ring_result(sent, received, 2000.0, 1'b1);
    ring_read(REG_SCRATCH, value);
    if (received.bytes.size() == 7 && received.bytes[1][1] && !received.bytes[1][2]) begin
      if (value != 32'hCAFE_0001)
        fail($sformatf("write served in the first ring cycle after reset, SCRATCH reads 0x%08h", value));
    end else if (value != 32'h1234_5678) begin
      fail($sformatf("write not served in the first ring cycle after reset, SCRATCH reads 0x%08h", value));
    end
    note($sformatf("write in the first ring cycle after reset: frame %p, SCRATCH 0x%08h", received.bytes, value));

    // ring alive, core in reset: error and no write
    far_drop_percent = 0.0;
    wait_native(100, 2000.0);
    ring_push_access(1'b1, REG_SCRATCH, 32'h0BAD_0BAD);
    repeat (3)
      @(posedge ring_clock);
    core_reset_assert();
    repeat (2)
      @(posedge ring_clock);
    ring_result(sent, received, 2000.0);
    if (received.bytes.size() == 7 && !(received.bytes[1][1] && received.bytes[1][2]))
      fail("write during core reset not answered with done and error");
    ring_access(1'b0, REG_BLOCK_ID, 32'd0, value, error);
    if (!error || value != 32'd0)
      fail($sformatf("read during core reset: error %0d, data 0x%08h", error, value));
    release_between_edges(0);

    // REPLAY_TIMEOUT written in the quiet interval sets only the repeats of the restart flit
    far_restart_delay = 700.0;
    wait_ns(20.0);
    ring_write(REG_REPLAY_TIMEOUT, 32'd800);
    if (!quiet_write_seen)
      fail("REPLAY_TIMEOUT write did not complete within the quiet interval");
    after_core_reset(1'b0);
    far_restart_delay = 0.0;
    check_restart_repeat(800);
    ring_read(REG_SCRATCH, value);
    if (value != 32'd0)
      fail($sformatf("SCRATCH 0x%08h after core reset", value));
    wait_native(300, 4000.0);
    drain(5000.0);
  endtask

  // the late restart answer lets the restart flit go out again one replay timeout after the first
  function automatic void check_restart_repeat(int interval);
    real earliest;
    real latest;
    if (first_restart_spacing < 0.0) begin
      fail($sformatf("%0d restart flits with a late restart acknowledgement", line_restart_flits));
      return;
    end
    earliest = real'(interval) * core_period - real'(RESTART_LTX_SLACK) * ltx_period;
    latest = real'(interval + RESTART_CORE_SLACK) * core_period + real'(RESTART_LTX_SLACK) * ltx_period;
    note($sformatf("restart flit repeated %0.1f ns after the first", first_restart_spacing));
    if (first_restart_spacing < earliest || first_restart_spacing > latest)
      fail($sformatf("restart flit repeated %0.1f ns after the first, expected %0.1f to %0.1f ns for %0d cycles",
                     first_restart_spacing, earliest, latest, interval));
  endfunction

  task automatic run_sibling_ready();
    start_native(2000.0);
    native_ready_mode = 1;
    ack_valid_rate = 60;
    wait_native(200, 3000.0);
    for (int i = 0; i < 3; i++) begin
      inject_and_recover(INJECT_CRC);
      inject_and_recover(INJECT_GAP);
    end
    native_ready_mode = 2;
    far_drop_percent = 3.0;
    for (int i = 0; i < 4; i++) begin
      sender_injects.push_back(INJECT_UNCORRECTABLE);
      wait_ns(300.0);
      wait_quiet_native(6000.0);
      wait_ns(200.0);
    end
    far_drop_percent = 0.0;
    native_ready_mode = 0;
    ack_valid_rate = 100;
    drain(5000.0);
    check_model_counters();
    check_quiet_registers(native_naks_seen, 1'b1);
    if (native_naks_seen != native_model.drops)
      fail($sformatf("%0d native NAKs for %0d drops", native_naks_seen, native_model.drops));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] initial_values [0:31];
    bit          error;
    ring_frame_t sent;
    ring_frame_t received;
    logic [7:0]  bytes [$];

    // reset values, with the restart still pending
    far_restart_delay = 4000.0;
    wait_ns(60.0);
    expect_register(REG_BLOCK_ID, 32'h5245_0001, '1, "BLOCK_ID");
    expect_register(REG_SCRATCH, 32'd0, '1, "SCRATCH");
    expect_register(REG_REPLAY_TIMEOUT, 32'h0000_0800, 32'h0000_FFFF, "REPLAY_TIMEOUT");
    expect_register(REG_WINDOW_STATUS, 32'd0, 32'h0FFF_0FFF, "WINDOW_STATUS");
    expect_register(REG_WINDOW_COUNT, 32'h0001_0000, 32'h0001_03FF, "WINDOW_COUNT");
    expect_register(REG_NATIVE_STATUS, 32'h3FF, 32'h3FF, "NATIVE_STATUS");
    for (logic [7:0] address = REG_TX_NEW; address <= REG_ACKS_IGNORED; address++)
      expect_register(address, 32'd0, '1, $sformatf("counter 0x%02h", address));
    for (logic [7:0] address = REG_FEC_CORRECTED; address <= REG_NOP_FLITS; address++)
      if (address != REG_DROPS)
        expect_register(address, 32'd0, 32'h0000_FFFF, $sformatf("counter 0x%02h", address));
    expect_register(REG_DUPLICATES, 32'd0, 32'h0000_FFFF, "NRX_DUPLICATES");
    expect_register(REG_RESTARTS, 32'd0, '1, "RESTARTS");
    expect_register(8'h03, 32'd0, '1, "unmapped 0x03");
    expect_register(8'h07, 32'd0, '1, "unmapped 0x07");
    expect_register(8'h17, 32'd0, '1, "unmapped 0x17");
    expect_register(8'hFF, 32'd0, '1, "unmapped 0xFF");

    // writes to every address: only SCRATCH and REPLAY_TIMEOUT take them
    for (int address = 0; address < 25; address++)
      ring_read(sweep_address(address), initial_values[address]);
    for (int address = 0; address < 25; address++)
      if (sweep_address(address) != REG_SCRATCH && sweep_address(address) != REG_REPLAY_TIMEOUT)
        ring_write(sweep_address(address), 32'hA5A5_0000 | 32'(address));
    for (int address = 0; address < 25; address++) begin
      ring_read(sweep_address(address), value);
      if (!(sweep_address(address) inside {REG_SCRATCH, REG_REPLAY_TIMEOUT, REG_WINDOW_COUNT, REG_ACKS_IGNORED,
                                           REG_NATIVE_NAKS, REG_DROPS, REG_RESTARTS})
          && value != initial_values[address])
        fail($sformatf("register 0x%02h changed by a write to a read-only or unmapped address",
                       sweep_address(address)));
    end
    for (int i = 0; i < 4; i++) begin
      value = {random_word()};
      ring_write(REG_SCRATCH, value);
      expect_register(REG_SCRATCH, value, '1, "SCRATCH");
    end
    ring_write(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, '1, "SCRATCH");
    ring_write(REG_SCRATCH, 32'h0000_0000);
    expect_register(REG_SCRATCH, 32'h0000_0000, '1, "SCRATCH");
    ring_write(REG_REPLAY_TIMEOUT, 32'h0000_1234);
    expect_register(REG_REPLAY_TIMEOUT, 32'h0000_1234, 32'h0000_FFFF, "REPLAY_TIMEOUT");
    ring_write(REG_REPLAY_TIMEOUT, 32'h0000_0800);
    expect_register(REG_REPLAY_TIMEOUT, 32'h0000_0800, 32'h0000_FFFF, "REPLAY_TIMEOUT");

    // frames the node must pass unchanged
    bytes = '{8'h11, 8'h00, REG_SCRATCH, 8'h01, 8'h02, 8'h03, 8'h04};
    check_passed(bytes, "frame for another node");
    bytes = '{RING_NODE_ID, 8'h03, REG_SCRATCH, 8'h55, 8'h66, 8'h77, 8'h88};
    check_passed(bytes, "frame already done");
    expect_register(REG_BLOCK_ID, 32'h5245_0001, '1, "BLOCK_ID before a short frame");
    bytes = '{RING_NODE_ID, 8'h01, REG_SCRATCH, 8'h55, 8'h66};
    check_passed(bytes, "short frame after a read");
    expect_register(REG_SCRATCH, 32'h0000_0000, '1, "SCRATCH after passed frames");

    // frames back to back at the minimum gap
    for (int i = 0; i < 4; i++)
      ring_push_access(1'b1, REG_SCRATCH, 32'h100 + 32'(i));
    for (int i = 0; i < 4; i++)
      ring_result(sent, received, 2000.0);
    expect_register(REG_SCRATCH, 32'h103, '1, "SCRATCH after back-to-back writes");

    // traffic, then the counters against the line
    far_restart_delay = 0.0;
    start_native(6000.0);
    far_drop_percent = 3.0;
    sender_injects.push_back(INJECT_NOP);
    wait_native(200, 3000.0);
    far_drop_percent = 0.0;
    drain(4000.0);
    check_quiet_registers(1, 1'b1);
    check_model_counters();
  endtask

  // Every domain runs on tclk with its reset taken directly, and native and
  // line traffic pass as in function. Register writes take effect, but a
  // read always ends in error, because the request and the answer each pass
  // a two-flop synchronizer and the register file takes 3 cycles. That is 7
  // tclk cycles, and the command byte leaves the node 5 cycles after the
  // address byte arrives.
  task automatic run_test_mode();
    logic [31:0] value;
    bit          error;

    // core registers leave reset at the first tclk edge after the release
    if (sib_ack_ready !== 1'b0)
      fail("sib_ack_ready is high before the first tclk edge after rst_core_n rises");
    @(posedge core_clock);
    #(DRIVE_DELAY);
    if (sib_ack_ready !== 1'b1)
      fail("sib_ack_ready is still low after the first tclk edge after rst_core_n rises");

    // REPLAY_TIMEOUT written in the quiet interval sets the repeat of the restart flit
    far_restart_delay = 1500.0;
    ring_write(REG_REPLAY_TIMEOUT, 32'd200);
    ring_access(1'b0, REG_BLOCK_ID, 32'd0, value, error);
    if (!error || value != 32'd0)
      fail($sformatf("read in test mode: error %0d, data 0x%08h, error and data 0 expected", error, value));
    if (!quiet_write_seen)
      fail("REPLAY_TIMEOUT write did not complete within the quiet interval");

    // below the line rate of 8 flits in 17 tclk cycles, so the native side never drops
    sender_rate = 70;
    start_native(16000.0);
    check_restart_repeat(200);
    far_restart_delay = 0.0;
    ring_write(REG_REPLAY_TIMEOUT, 32'h0000_0800);
    acks_model.replay_timeout = 2048;
    wait_native(300, 10000.0);
    drain(10000.0);
    if (native_naks_seen != 1 || native_model.drops != 1)
      fail($sformatf("%0d native NAKs and %0d drops in test mode, the power-up NAK alone expected", native_naks_seen,
                     native_model.drops));
  endtask

  // FLITS_LOST_AT_RESET is undefined until the first core reset, so the sweep reads 0x18 in its place
  function automatic logic [7:0] sweep_address(int position);
    if (position == int'(REG_FLITS_LOST))
      return 8'h18;
    return (position < 24) ? 8'(position) : 8'hFF;
  endfunction

  task automatic check_passed(input logic [7:0] bytes [$], input string name);
    ring_frame_t sent;
    ring_frame_t received;
    ring_push(bytes);
    ring_result(sent, received, 2000.0);
    if (received.bytes.size() != sent.bytes.size()) begin
      fail($sformatf("%s changed in length by the node", name));
      return;
    end
    foreach (sent.bytes[i])
      if (received.bytes[i] != sent.bytes[i])
        fail($sformatf("%s changed by the node at byte %0d", name, i));
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    string problem;

    init_tables();
    problem = self_test();
    if (problem != "")
      fail($sformatf("reference code self test: %s", problem));

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state = mix64(64'(seed) ^ 64'h1357_9BDF);
    flit_seed = mix64(64'(seed) + 64'hFEED);
    idle_state = mix64(64'(seed) ^ 64'h2468_ACE0);

    foreach (flit_cache_index[i])
      flit_cache_index[i] = -1;
    native_model = new();
    acks_model = new(WINDOW_FLITS);
    parser = new();
    sender_reset_state();
    expected_naks.push_back(native_model.core_reset_seen() - 10'd1);

    nrx_valid = 1'b0;
    nrx_flit_start = 1'b0;
    nrx_data = '0;
    sib_ack_valid = 1'b0;
    sib_ack_data = '0;
    sib_native_ready = 1'b1;
    ring_in_data = 8'd0;
    ring_in_frame = 1'b0;
    test_mode = test_mode_run();
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    core_epoch = 0;
    native_acks_seen = 0;
    native_naks_seen = 0;
    messages_taken = 0;
    line_new_flits = 0;
    line_replays = 0;
    line_restart_flits = 0;
    ltx_defined = 1'b0;
    ltx_reset_cycles = 0;
    core_up_cycles = 0;
    ltx_up_cycles = 0;
    ring_up_cycles = 0;
    delivered_last = -1;
    delivered_max = -1;
    delivered_count = 0;
    delivery_epoch_start = 1'b1;
    cross_reset_duplicates = 0;
    cross_reset_lost = 0;
    accept_measure = 1'b0;
    accept_good = 0;
    accept_lost = 0;
    busy_measure = 1'b0;
    busy_cycles = 0;
    busy_full = 0;
    native_ready_mode = 0;
    native_ready_run = 0;
    ack_valid_rate = 100;
    far_hold = 1'b0;
    far_drop_percent = 0.0;
    far_restart_delay = 0.0;
    far_expected = '0;
    far_ack_due = 1'b0;
    far_drops = 0;
    far_duplicates = 0;
    far_line_hold = 1'b0;
    core_cycle = 0;
    foreach (nak_seen_time[i])
      nak_seen_time[i] = -1.0e9;
    foreach (replay_seen_time[i])
      replay_seen_time[i] = -1.0e9;
    foreach (far_drop_next[i])
      far_drop_next[i] = 1'b0;
    foreach (far_nak_time[i])
      far_nak_time[i] = -1.0e9;
    line_sent_limit = '0;
    line_next_native = -1;
    line_cuts_realigned = 0;
    line_cut_flits = 0;
    line_corrupt_flits = 0;
    restart_ack_time = -1.0e9;
    last_restart_flit_time = -1.0e9;
    replay_timeout_cycles = 2048;
    go_back_until = 0.0;
    predict_native = 1'b1;
    ring_cycle = 0;
    ring_collecting = 1'b0;
    ring_building_active = 1'b0;

    case (test_name)
      "workload":       watchdog_ns = 40000.0;
      "registers":      watchdog_ns = 40000.0;
      "selective_naks": watchdog_ns = 240000.0;
      default:          watchdog_ns = 60000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    if (test_name == "reset_core" || test_name == "reset_nrx" || test_name == "reset_ring"
        || test_name == "window_full")
      predict_native = 1'b0;

    power_up();

    case (test_name)
      "workload":       run_workload();
      "native_errors":  run_native_errors();
      "selective_naks": run_selective_naks();
      "timer_replay":   run_timer_replay();
      "window_full":    run_window_full();
      "reset_core":     run_reset_core();
      "reset_nrx":      run_reset_nrx();
      "reset_ltx":      run_reset_ltx();
      "reset_ring":     run_reset_ring();
      "sibling_ready":  run_sibling_ready();
      "registers":      run_registers();
      "test_mode":      run_test_mode();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("native flits delivered %0d, acks %0d, NAKs %0d, own timer replays %0d", delivered_count,
                   native_acks_seen, native_naks_seen, sender_timer_replays));
    note($sformatf("line new flits %0d, replays %0d, damaged %0d, messages taken %0d, errors %0d", line_new_flits,
                   line_replays, line_corrupt_flits, messages_taken, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
