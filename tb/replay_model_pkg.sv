// ----------------------------------------------------------------------
// replay_model_pkg.sv
// Reference model of the replay egress rules
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package replay_model_pkg;

  import flit_codes_pkg::*;

  // ----------------------------------------------------------------------
  // Native receive
  // ----------------------------------------------------------------------

  typedef enum int {
    NATIVE_LOADING,
    NATIVE_UNCORRECTABLE,
    NATIVE_CRC_ERROR,
    NATIVE_NOP,
    NATIVE_COMMIT,
    NATIVE_FULL,
    NATIVE_DUPLICATE,
    NATIVE_GAP_QUIET,
    NATIVE_GAP
  } native_verdict_t;

  class native_receive_model;
    logic [9:0]  expected;
    logic [9:0]  confirmed;
    bit          recovering;
    bit          loading;
    int unsigned fec_corrected;
    int unsigned fec_uncorrectable;
    int unsigned crc_errors;
    int unsigned drops;
    int unsigned nop_flits;
    int unsigned duplicates;

    function new();
      own_reset();
    endfunction

    function void own_reset();
      expected = 10'd0;
      confirmed = 10'h3FF;
      recovering = 1'b0;
      loading = 1'b1;
      fec_corrected = 0;
      fec_uncorrectable = 0;
      crc_errors = 0;
      drops = 0;
      nop_flits = 0;
      duplicates = 0;
    endfunction

    // core reset seen: restart from the last confirmed sequence
    function logic [9:0] core_reset_seen();
      if (loading) begin
        confirmed = 10'h3FF;
        loading = 1'b0;
      end
      expected = confirmed + 10'd1;
      recovering = 1'b1;
      drops++;
      return expected;
    endfunction

    // update from the core while loading ends the loading state
    function bit update(logic [9:0] value, output logic [9:0] drop_seq);
      confirmed = value;
      drop_seq = '0;
      if (!loading)
        return 1'b0;
      loading = 1'b0;
      expected = confirmed + 10'd1;
      recovering = 1'b1;
      drops++;
      drop_seq = expected;
      return 1'b1;
    endfunction

    function bit missing_start(output logic [9:0] drop_seq);
      drop_seq = expected;
      if (loading)
        return 1'b0;
      drops++;
      recovering = 1'b1;
      return 1'b1;
    endfunction

    function native_verdict_t judge(native_flit_t flit, bit room, output native_flit_t corrected,
                                    output bit drop_event, output logic [9:0] drop_seq);
      int         fec;
      logic [9:0] seq;
      logic [9:0] ahead;
      logic [9:0] behind;

      drop_event = 1'b0;
      drop_seq = expected;
      corrected = flit;
      if (loading)
        return NATIVE_LOADING;

      fec = fec_decode(flit, corrected);
      if (fec == FEC_UNCORRECTABLE) begin
        fec_uncorrectable++;
        return drop(drop_event, NATIVE_UNCORRECTABLE);
      end
      if (!crc64_good(corrected)) begin
        crc_errors++;
        return drop(drop_event, NATIVE_CRC_ERROR);
      end
      if (fec == FEC_CORRECTED)
        fec_corrected++;

      if (!corrected[8 * 236 + 7]) begin
        nop_flits++;
        return NATIVE_NOP;
      end

      seq = {corrected[8 * 236 +: 2], corrected[8 * 237 +: 8]};
      ahead = seq - expected;
      behind = expected - seq;
      if (seq == expected) begin
        if (!room)
          return drop(drop_event, NATIVE_FULL);
        expected = expected + 10'd1;
        recovering = 1'b0;
        return NATIVE_COMMIT;
      end
      if (behind >= 10'd1 && behind <= 10'd512) begin
        duplicates++;
        return NATIVE_DUPLICATE;
      end
      if (recovering)
        return NATIVE_GAP_QUIET;
      return drop(drop_event, NATIVE_GAP);
    endfunction

    function native_verdict_t drop(output bit drop_event, input native_verdict_t verdict);
      drops++;
      recovering = 1'b1;
      drop_event = 1'b1;
      return verdict;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Acknowledgement message
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] nak_mask;
    logic [11:0] nak_base;
    logic        nak_valid;
    logic        restart_ack;
    logic [4:0]  reserved;
    logic        ack_valid;
    logic [11:0] ack_seq;
  } ack_message_t;

  function automatic ack_message_t ack_message(bit ack_valid, logic [11:0] ack_seq, bit nak_valid,
                                               logic [11:0] nak_base, logic [31:0] nak_mask,
                                               bit restart_ack);
    ack_message_t message;
    message = '0;
    message.ack_valid = ack_valid;
    message.ack_seq = ack_seq;
    message.nak_valid = nak_valid;
    message.nak_base = nak_base;
    message.nak_mask = nak_mask;
    message.restart_ack = restart_ack;
    return message;
  endfunction

  // ----------------------------------------------------------------------
  // Window, acknowledgement, NAK bitmap, timer and scheduler
  // ----------------------------------------------------------------------

  typedef enum int {
    CHOICE_NONE,
    CHOICE_RESTART,
    CHOICE_SELECTIVE,
    CHOICE_TIMER,
    CHOICE_NEW
  } choice_t;

  class window_model;
    int          window_flits;
    logic [11:0] next_seq;
    logic [11:0] oldest;
    logic [11:0] sent_limit;
    logic [11:0] replay_ptr;
    bit          replay_active;
    bit          nak_bits [0:511];
    bit          restart_pending;
    bit          restart_flit_sent;
    int          restart_wait;
    int          timer;
    int          replay_timeout;
    int unsigned tx_new;
    int unsigned tx_selective;
    int unsigned tx_timer;
    int unsigned timer_expiries;
    int unsigned naks_accepted;
    int unsigned acks_ignored;
    int unsigned restarts;

    function new(int window);
      window_flits = window;
      replay_timeout = 2048;
      core_reset();
    endfunction

    function void core_reset();
      next_seq = '0;
      oldest = '0;
      sent_limit = '0;
      replay_ptr = '0;
      replay_active = 1'b0;
      foreach (nak_bits[i])
        nak_bits[i] = 1'b0;
      restart_pending = 1'b1;
      restart_flit_sent = 1'b0;
      restart_wait = -1;
      timer = 0;
      replay_timeout = 2048;
      tx_new = 0;
      tx_selective = 0;
      tx_timer = 0;
      timer_expiries = 0;
      naks_accepted = 0;
      acks_ignored = 0;
      restarts = 0;
    endfunction

    function int count();
      return int'(12'(next_seq - oldest));
    endfunction

    function bit in_sent(logic [11:0] seq);
      return 12'(seq - oldest) < 12'(sent_limit - oldest);
    endfunction

    function int slot(logic [11:0] seq);
      return int'(seq) % window_flits;
    endfunction

    function bit can_store();
      return count() < window_flits;
    endfunction

    function logic [11:0] store();
      next_seq = next_seq + 12'd1;
      return next_seq - 12'd1;
    endfunction

    function void take_message(ack_message_t message);
      bit          ignored;
      bit          newly;
      logic [11:0] seq;
      logic [11:0] freed;

      ignored = 1'b0;
      // a restart_ack counts only once a restart flit has left since the reset
      if (restart_pending) begin
        if (message.restart_ack && restart_flit_sent) begin
          restart_pending = 1'b0;
          restarts++;
        end
        if (message.ack_valid || message.nak_valid)
          acks_ignored++;
        return;
      end
      if (message.restart_ack)
        ignored = 1'b1;

      if (message.ack_valid) begin
        if (in_sent(message.ack_seq)) begin
          freed = oldest;
          while (freed != message.ack_seq + 12'd1) begin
            nak_bits[slot(freed)] = 1'b0;
            if (replay_active && freed == replay_ptr)
              replay_ptr = replay_ptr + 12'd1;
            freed = freed + 12'd1;
          end
          oldest = message.ack_seq + 12'd1;
          timer = 0;
        end else begin
          ignored = 1'b1;
        end
      end

      if (message.nak_valid) begin
        newly = 1'b0;
        for (int i = -1; i < 32; i++) begin
          if (i >= 0 && !message.nak_mask[i])
            continue;
          seq = message.nak_base + 12'(i + 1);
          if (in_sent(seq)) begin
            if (!nak_bits[slot(seq)])
              newly = 1'b1;
            nak_bits[slot(seq)] = 1'b1;
          end else begin
            ignored = 1'b1;
          end
        end
        if (newly)
          naks_accepted++;
      end

      if (ignored)
        acks_ignored++;
    endfunction

    // one core cycle of the replay timer
    function void tick();
      int limit;
      if (restart_pending) begin
        if (restart_wait >= 0)
          restart_wait++;
        return;
      end
      if (oldest == sent_limit || replay_timeout == 0) begin
        timer = 0;
        return;
      end
      timer++;
      if (timer >= replay_timeout) begin
        timer = 0;
        timer_expiries++;
        replay_active = 1'b1;
        replay_ptr = oldest;
      end
    endfunction

    function bit restart_due();
      int limit;
      limit = (replay_timeout == 0) ? 2048 : replay_timeout;
      return restart_pending && (restart_wait < 0 || restart_wait >= limit);
    endfunction

    function choice_t choose(output logic [11:0] seq);
      logic [11:0] probe;

      seq = sent_limit;
      if (restart_pending) begin
        if (!restart_due())
          return CHOICE_NONE;
        restart_wait = 0;
        restart_flit_sent = 1'b1;
        return CHOICE_RESTART;
      end

      probe = oldest;
      while (probe != sent_limit) begin
        if (nak_bits[slot(probe)]) begin
          nak_bits[slot(probe)] = 1'b0;
          seq = probe;
          tx_selective++;
          return CHOICE_SELECTIVE;
        end
        probe = probe + 12'd1;
      end

      if (replay_active && replay_ptr != sent_limit) begin
        seq = replay_ptr;
        nak_bits[slot(seq)] = 1'b0;
        replay_ptr = replay_ptr + 12'd1;
        if (replay_ptr == sent_limit)
          replay_active = 1'b0;
        tx_timer++;
        return CHOICE_TIMER;
      end
      replay_active = 1'b0;

      if (sent_limit != next_seq) begin
        seq = sent_limit;
        sent_limit = sent_limit + 12'd1;
        tx_new++;
        return CHOICE_NEW;
      end
      return CHOICE_NONE;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Gearbox: blocks into beats
  // ----------------------------------------------------------------------

  class gearbox_model;
    logic [127:0] blocks [$];
    int           idle_beats_due;

    function new();
      cut();
    endfunction

    // after a reset of the line crossing: drop the cut flit, send three idle beats
    function void cut();
      blocks.delete();
      idle_beats_due = 3;
    endfunction

    function void add_flit(extended_flit_t flit);
      for (int b = 0; b < FLIT_BLOCKS; b++)
        blocks.push_back(flit[128 * b +: 128]);
    endfunction

    // a partial beat is padded only when the line crossing is nearly empty
    function bit next_beat(int crossing_beats, output logic [1023:0] beat);
      beat = '0;
      if (idle_beats_due > 0) begin
        idle_beats_due--;
        return 1'b1;
      end
      if (blocks.size() >= 8 || (blocks.size() > 0 && crossing_beats < 2)) begin
        for (int b = 0; b < 8 && blocks.size() > 0; b++)
          beat[128 * b +: 128] = blocks.pop_front();
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function int flits_waiting();
      return (blocks.size() + FLIT_BLOCKS - 1) / FLIT_BLOCKS;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Far-end line parser, by the alignment rule
  // ----------------------------------------------------------------------

  typedef struct {
    extended_flit_t flit;
    real            start_time;
    bit             good;
    int             start_block;
    int             idle_run;
    int             cut_blocks;
  } parsed_flit_t;

  class line_parser;
    extended_flit_t collecting;
    int             blocks_held;
    int             idle_run;
    int             start_idle_run;
    int             start_block;
    real            start_time;
    int             tail_idle;
    int             beats;
    int             idle_blocks;
    int             flit_blocks;
    string          fault;
    parsed_flit_t   flits [$];

    function new();
      blocks_held = 0;
      idle_run = 1000;
      beats = 0;
      idle_blocks = 0;
      flit_blocks = 0;
      fault = "";
    endfunction

    // returns 1 when the beat held an idle block
    function bit take_beat(logic [1023:0] beat);
      logic [127:0] block;
      bit           rest_idle;
      bit           any_idle;
      parsed_flit_t parsed;

      beats++;
      rest_idle = 1'b0;
      any_idle = 1'b0;
      for (int b = 0; b < 8; b++) begin
        block = beat[128 * b +: 128];
        if (rest_idle) begin
          any_idle = 1'b1;
          idle_blocks++;
          if (block != '0 && fault == "")
            fault = $sformatf("block %0d of beat %0d is not idle after an idle block", b, beats);
        end else if (blocks_held == 0 && block == '0) begin
          rest_idle = 1'b1;
          any_idle = 1'b1;
          idle_blocks++;
        end else begin
          if (blocks_held == 0) begin
            start_block = b;
            start_time = $realtime;
            start_idle_run = idle_run;
            tail_idle = 0;
          end
          collecting[128 * blocks_held +: 128] = block;
          blocks_held++;
          flit_blocks++;
          tail_idle = (block == '0) ? tail_idle + 1 : 0;
          if (blocks_held == FLIT_BLOCKS) begin
            parsed.flit = collecting;
            parsed.start_time = start_time;
            parsed.good = rs_check(collecting) && header_good(collecting);
            parsed.start_block = start_block;
            parsed.idle_run = start_idle_run;
            parsed.cut_blocks = tail_idle;
            flits.push_back(parsed);
            blocks_held = 0;
          end
        end
        idle_run = (block == '0) ? idle_run + 1 : 0;
      end
      return any_idle;
    endfunction
  endclass

endpackage
