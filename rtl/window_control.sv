// ----------------------------------------------------------------------
// window_control.sv
// Replay window, sibling acknowledgements and native handshake
// ----------------------------------------------------------------------

module window_control #(
    parameter int WINDOW_FLITS = 512
) (
    input  logic        clk,
    input  logic        rst_n,

    // Sibling acknowledgements
    input  logic        sib_ack_valid,
    output logic        sib_ack_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] sib_ack_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Native acknowledgements
    output logic        sib_native_valid,
    input  logic        sib_native_ready,
    output logic [31:0] sib_native_data,

    // Native sequence channels
    output logic [9:0]  update_seq,
    output logic        update_toggle,
    input  logic        update_ack_toggle,
    input  logic [9:0]  drop_seq,
    input  logic        drop_toggle,
    output logic        drop_ack_toggle,
    input  logic        nrx_peer_reset,

    // Line gearbox
    input  logic        tx_ready,
    output logic        tx_issue,

    // Replay buffer
    output logic        read_start,
    output logic [8:0]  read_slot,
    output logic [11:0] issue_seq,
    output logic [1:0]  issue_kind,
    output logic        issue_replay,
    output logic        write_enable,
    output logic [1:0]  write_room,
    input  logic        flit_written,
    input  logic [9:0]  flit_native_seq,

    // Control registers
    input  logic [15:0] replay_timeout,
    output logic        ev_tx_new,
    output logic        ev_tx_selective,
    output logic        ev_tx_timer,
    output logic        ev_timer_expiry,
    output logic        ev_nak_accepted,
    output logic        ev_ack_ignored,
    output logic        ev_native_nak,
    output logic        ev_restart_done,
    output logic [11:0] next_seq,
    output logic [11:0] oldest_seq,
    output logic [9:0]  window_count,
    output logic        restart_pending,
    output logic [9:0]  confirmed_seq
);

    localparam int INDEX_BITS = $clog2(WINDOW_FLITS);
    localparam int CHUNKS     = WINDOW_FLITS / 32;
    localparam int CHUNK_BITS = INDEX_BITS - 5;
    localparam int PARTS      = WINDOW_FLITS / 16;

    localparam logic [9:0]  NATIVE_LAST  = 10'd1023;
    localparam logic [15:0] RESTART_LAST = 16'd2047;

    localparam logic [1:0] KIND_DATA    = 2'b01;
    localparam logic [1:0] KIND_RESTART = 2'b10;

    // ------------------------------------------------------------------
    // Bitmap index helpers
    // ------------------------------------------------------------------
    // Indices split into a 32-bit chunk and a bit inside it, so every
    // decode is a small compare and an AND per bit.
    function automatic logic [WINDOW_FLITS-1:0] index_mask(
        input logic [INDEX_BITS-1:0] index,
        input logic                  above,
        input logic                  equal
    );
        logic [WINDOW_FLITS-1:0] result;
        logic [31:0]             bit_hits;

        for (int k = 0; k < 32; k++) begin
            bit_hits[k] = (above && 5'(k) > index[4:0]) || (equal && 5'(k) == index[4:0]);
        end
        for (int c = 0; c < CHUNKS; c++) begin
            if (CHUNK_BITS'(c) == index[INDEX_BITS-1:5]) begin
                result[32*c +: 32] = bit_hits;
            end else if (above && CHUNK_BITS'(c) > index[INDEX_BITS-1:5]) begin
                result[32*c +: 32] = '1;
            end else begin
                result[32*c +: 32] = '0;
            end
        end
        return result;
    endfunction

    // The same masks from decodes kept in the message register: the hit
    // chunk takes the bit pattern, the chunks above it are all ones.
    function automatic logic [WINDOW_FLITS-1:0] expand_mask(
        input logic [CHUNKS-1:0] chunk_hit,
        input logic [CHUNKS-1:0] chunk_above,
        input logic [31:0]       bit_hits
    );
        logic [WINDOW_FLITS-1:0] result;

        for (int c = 0; c < CHUNKS; c++) begin
            result[32*c +: 32] = chunk_hit[c] ? bit_hits : {32{chunk_above[c]}};
        end
        return result;
    endfunction

    function automatic logic [PARTS-1:0] part_any(input logic [WINDOW_FLITS-1:0] bits);
        logic [PARTS-1:0] result;

        for (int p = 0; p < PARTS; p++) begin
            result[p] = |bits[16*p +: 16];
        end
        return result;
    endfunction

    // ------------------------------------------------------------------
    // Sibling acknowledgement input registers
    // ------------------------------------------------------------------
    // The pins are registered as they are at the North edge, and the mask
    // shift and index decodes are formed on the way down to the spine, one
    // cycle later. A message is processed in the cycle after that and the
    // stages never stall, so ready is low only in reset and needs no skid
    // entry.
    logic        ack_ready_q;
    logic        pins_valid;
    logic [12:0] pins_ack;
    logic [45:0] pins_nak;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_ready_q <= 1'b0;
            pins_valid  <= 1'b0;
        end else begin
            ack_ready_q <= 1'b1;
            pins_valid  <= sib_ack_valid && ack_ready_q;
        end
    end

    always_ff @(posedge clk) begin
        pins_ack <= sib_ack_data[12:0];
        pins_nak <= sib_ack_data[63:18];
    end

    // Message register
    logic        message_valid;
    logic [11:0] message_ack_seq;
    logic        message_ack_valid;
    logic        message_restart_ack;
    logic        message_nak_valid;
    logic [11:0] message_nak_base;
    logic [63:0] message_nak_shifted;

    logic [CHUNKS-1:0] ack_chunk_hit;
    logic [CHUNKS-1:0] ack_chunk_above;
    logic [31:0]       ack_bit_above;
    logic [CHUNKS-1:0] base_chunk_hit;
    logic [CHUNKS-1:0] base_chunk_above;
    logic [31:0]       base_bit_from;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            message_valid <= 1'b0;
        end else begin
            message_valid <= pins_valid;
        end
    end

    always_ff @(posedge clk) begin
        message_ack_seq     <= pins_ack[11:0];
        message_ack_valid   <= pins_ack[12];
        message_restart_ack <= pins_nak[0];
        message_nak_valid   <= pins_nak[1];
        message_nak_base    <= pins_nak[13:2];
        message_nak_shifted <= {31'b0, pins_nak[45:14], 1'b1} << pins_nak[6:2];
    end

    // Index decodes, so the bitmap update starts from flops
    always_ff @(posedge clk) begin
        for (int k = 0; k < 32; k++) begin
            ack_bit_above[k] <= 5'(k) > pins_ack[4:0];
            base_bit_from[k] <= 5'(k) >= pins_nak[6:2];
        end
        for (int c = 0; c < CHUNKS; c++) begin
            ack_chunk_hit[c]    <= CHUNK_BITS'(c) == pins_ack[INDEX_BITS-1:5];
            ack_chunk_above[c]  <= CHUNK_BITS'(c) > pins_ack[INDEX_BITS-1:5];
            base_chunk_hit[c]   <= CHUNK_BITS'(c) == pins_nak[2+INDEX_BITS-1:7];
            base_chunk_above[c] <= CHUNK_BITS'(c) > pins_nak[2+INDEX_BITS-1:7];
        end
    end

    assign sib_ack_ready = ack_ready_q & rst_n;

    // ------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------
    logic [11:0]             next_seq_q;
    logic [11:0]             oldest_q;
    logic [11:0]             sent_limit_q;
    logic [11:0]             replay_ptr_q;
    logic [WINDOW_FLITS-1:0] nak_bitmap;
    logic [WINDOW_FLITS-1:0] after_oldest;
    logic [WINDOW_FLITS-1:0] in_flight;
    logic                    restart_pending_q;
    logic                    restart_due_q;
    logic [15:0]             timer_count;

    logic                    issued_valid;
    logic [11:0]             issued_seq;
    logic                    issued_restart;
    logic                    issued_selective;
    logic                    issued_timer;
    logic                    issued_new;

    logic [INDEX_BITS-1:0]   oldest_index;

    assign oldest_index = oldest_q[INDEX_BITS-1:0];

    // ------------------------------------------------------------------
    // Cumulative ack
    // ------------------------------------------------------------------
    // Window tests are written as circular interval checks on plain
    // compares rather than as differences from oldest, because a subtract
    // followed by a compare is too deep for the bitmap path.
    logic                    fields_accepted;
    logic                    sent_wraps;
    logic                    ack_from_oldest;
    logic                    ack_below_sent;
    logic                    ack_taken;
    logic                    replay_from_oldest;
    logic                    replay_to_ack;
    logic                    ack_wraps_seq;
    logic                    replay_passed;
    logic [11:0]             oldest_next;
    logic [INDEX_BITS-1:0]   ack_index;
    logic [WINDOW_FLITS-1:0] beyond_ack;
    logic [WINDOW_FLITS-1:0] ack_clear;

    assign fields_accepted = message_valid && !restart_pending_q;

    // ack_seq inside oldest .. sent_limit-1
    assign sent_wraps      = sent_limit_q < oldest_q;
    assign ack_from_oldest = message_ack_seq >= oldest_q;
    assign ack_below_sent  = message_ack_seq < sent_limit_q;
    assign ack_taken       = fields_accepted && message_ack_valid
                          && (sent_wraps ? (ack_from_oldest || ack_below_sent)
                                         : (ack_from_oldest && ack_below_sent));
    assign oldest_next     = ack_taken ? message_ack_seq + 1'b1 : oldest_q;

    // replay_ptr inside oldest .. ack_seq
    assign replay_from_oldest = replay_ptr_q >= oldest_q;
    assign replay_to_ack      = replay_ptr_q <= message_ack_seq;
    assign ack_wraps_seq      = !ack_from_oldest;
    assign replay_passed      = ack_wraps_seq ? (replay_from_oldest || replay_to_ack)
                                              : (replay_from_oldest && replay_to_ack);

    assign ack_index  = message_ack_seq[INDEX_BITS-1:0];
    assign beyond_ack = expand_mask(ack_chunk_hit, ack_chunk_above, ack_bit_above);

    // Freed range is oldest .. ack_seq, which may wrap the bitmap
    logic [WINDOW_FLITS-1:0] ack_range;

    assign ack_range = (ack_index < oldest_index) ? (after_oldest | ~beyond_ack) : (after_oldest & ~beyond_ack);
    assign ack_clear = ack_taken ? ack_range : '0;

    // ------------------------------------------------------------------
    // Selective NAKs
    // ------------------------------------------------------------------
    // Each requested sequence is placed at its bitmap index, then kept if
    // the index is in flight and the sequence lies in the same lap of the
    // window as that index. A base up to W ahead of oldest keeps the
    // indices from base upward, a base up to 32 behind keeps those from
    // oldest upward, and any other base keeps nothing.
    logic [INDEX_BITS-1:0]   base_index;
    logic                    nak_enable;
    logic [WINDOW_FLITS-1:0] nak_placed;
    logic                    base_ahead;
    logic                    base_behind;
    logic [WINDOW_FLITS-1:0] from_base;
    logic [WINDOW_FLITS-1:0] oldest_to_base;
    logic [WINDOW_FLITS-1:0] nak_lap;
    logic [WINDOW_FLITS-1:0] nak_set;

    assign base_index  = message_nak_base[INDEX_BITS-1:0];

    // The enable is applied after the shift, since it arrives later than
    // the fields
    assign nak_enable = fields_accepted && message_nak_valid;

    always_comb begin
        for (int c = 0; c < CHUNKS; c++) begin
            nak_placed[32*c +: 32] = {32{nak_enable}}
                                   & ((base_chunk_hit[c] ? message_nak_shifted[31:0] : 32'b0)
                                    | (base_chunk_hit[(c + CHUNKS - 1) % CHUNKS] ? message_nak_shifted[63:32] : 32'b0));
        end
    end

    // base in oldest .. oldest+W-1, or in oldest-32 .. oldest-1
    logic [11:INDEX_BITS] oldest_lap;
    logic [11:5]          oldest_block;
    logic                 base_below_oldest;
    logic                 base_low_below;

    assign oldest_lap        = oldest_q[11:INDEX_BITS] + 1'b1;
    assign oldest_block      = oldest_q[11:5] - 1'b1;
    assign base_below_oldest = base_index < oldest_index;
    assign base_low_below    = message_nak_base[4:0] < oldest_q[4:0];

    assign base_ahead  = base_below_oldest ? message_nak_base[11:INDEX_BITS] == oldest_lap
                                           : message_nak_base[11:INDEX_BITS] == oldest_q[11:INDEX_BITS];
    assign base_behind = base_low_below ? message_nak_base[11:5] == oldest_q[11:5]
                                        : message_nak_base[11:5] == oldest_block;
    assign from_base   = expand_mask(base_chunk_hit, base_chunk_above, base_bit_from);

    always_comb begin
        if (base_below_oldest) begin
            oldest_to_base = after_oldest | ~from_base;
        end else begin
            oldest_to_base = after_oldest & ~from_base;
        end
    end

    always_comb begin
        if (base_ahead) begin
            nak_lap = ~oldest_to_base;
        end else if (base_behind) begin
            nak_lap = oldest_to_base;
        end else begin
            nak_lap = '0;
        end
    end

    logic [WINDOW_FLITS-1:0] nak_outside;

    assign nak_outside = ~(in_flight & nak_lap);
    assign nak_set     = nak_placed & ~nak_outside & ~ack_clear;

    // ------------------------------------------------------------------
    // Transmit scheduler
    // ------------------------------------------------------------------
    logic        line_free;
    logic        choice_issue;
    logic        choice_restart;
    logic        choice_selective;
    logic        choice_timer;
    logic        choice_new;
    logic [11:0] choice_seq;

    // One flit per two cycles, because a read holds its group for both halves
    assign line_free = tx_ready && !issued_valid;

    transmit_scheduler #(
        .WINDOW_FLITS (WINDOW_FLITS)
    ) u_transmit_scheduler (
        .nak_bitmap      (nak_bitmap),
        .after_oldest    (after_oldest),
        .oldest_high     (oldest_q[11:INDEX_BITS]),
        .replay_ptr      (replay_ptr_q),
        .sent_limit      (sent_limit_q),
        .next_seq        (next_seq_q),
        .restart_pending (restart_pending_q),
        .restart_due     (restart_due_q),
        .line_free       (line_free),
        .issue           (choice_issue),
        .issue_restart   (choice_restart),
        .issue_selective (choice_selective),
        .issue_timer     (choice_timer),
        .issue_new       (choice_new),
        .issue_seq       (choice_seq)
    );

    assign read_start = choice_issue && !choice_restart;
    assign read_slot  = choice_seq[8:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued_valid     <= 1'b0;
            issued_restart   <= 1'b0;
            issued_selective <= 1'b0;
            issued_timer     <= 1'b0;
            issued_new       <= 1'b0;
            issued_seq       <= '0;
        end else begin
            issued_valid     <= choice_issue;
            issued_restart   <= choice_restart;
            issued_selective <= choice_selective;
            issued_timer     <= choice_timer;
            issued_new       <= choice_new;
            issued_seq       <= choice_seq;
        end
    end

    assign tx_issue     = issued_valid;
    assign issue_seq    = issued_seq;
    assign issue_kind   = issued_restart ? KIND_RESTART : KIND_DATA;
    assign issue_replay = issued_selective | issued_timer;

    assign ev_tx_new       = issued_new;
    assign ev_tx_selective = issued_selective;
    assign ev_tx_timer     = issued_timer;

    // ------------------------------------------------------------------
    // NAK bitmap and window masks
    // ------------------------------------------------------------------
    // Both marks of a sent flit land one cycle after the choice, which is
    // safe because the scheduler cannot choose again in that cycle. A NAK
    // arriving in the same cycle sets the bit again, and an ack clears it.
    logic [WINDOW_FLITS-1:0] schedule_clear;
    logic [WINDOW_FLITS-1:0] bitmap_kept;
    logic [WINDOW_FLITS-1:0] sent_mark;
    logic [WINDOW_FLITS-1:0] nak_fresh;

    assign schedule_clear = (issued_selective || issued_timer)
                          ? index_mask(issued_seq[INDEX_BITS-1:0], 1'b0, 1'b1) : '0;
    assign bitmap_kept    = nak_bitmap & ~schedule_clear;
    assign nak_fresh      = nak_placed & ~nak_outside & ~bitmap_kept;
    assign sent_mark      = issued_new ? index_mask(issued_seq[INDEX_BITS-1:0], 1'b0, 1'b1) : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            nak_bitmap   <= '0;
            after_oldest <= '1;
            in_flight    <= '0;
        end else begin
            nak_bitmap <= (bitmap_kept & ~ack_clear) | nak_set;
            in_flight  <= (in_flight | sent_mark) & ~ack_clear;
            if (ack_taken) begin
                after_oldest <= beyond_ack | {WINDOW_FLITS{ack_index == INDEX_BITS'(WINDOW_FLITS - 1)}};
            end
        end
    end

    // ------------------------------------------------------------------
    // Replay timer and restart
    // ------------------------------------------------------------------
    logic        flits_unacked;
    logic        timer_active;
    logic        timer_enabled;
    logic        timer_reached;
    logic        timer_expiry;
    logic        restart_again;
    logic        restart_done;
    logic        restart_sent_q;

    // The quiet interval before the first restart flit stays at 2048
    // cycles whatever is written to REPLAY_TIMEOUT meanwhile, because it
    // must outlast the round trip of every flit sent before the reset.
    logic        restart_quiet;
    logic [15:0] timer_count_up;
    logic [16:0] timer_count_two;
    logic        timer_reached_up;
    logic        timer_reached_zero;
    logic        timer_clear;

    assign restart_quiet = restart_pending_q && (!restart_sent_q || replay_timeout == '0);

    always_ff @(posedge clk) begin
        timer_enabled <= replay_timeout != '0;
    end

    assign flits_unacked = oldest_q != sent_limit_q;
    assign timer_active  = restart_pending_q ? !restart_due_q : flits_unacked;
    assign timer_expiry  = !restart_pending_q && flits_unacked && timer_enabled && timer_reached;
    assign restart_again = restart_pending_q && !restart_due_q && timer_reached;
    assign restart_done  = message_valid && message_restart_ack && restart_pending_q && restart_sent_q;
    assign timer_clear   = !timer_active || ack_taken || timer_expiry || restart_again;

    // The expiry drives the pointers and clears the count, so the compare
    // with the last count before expiry (2047 in the quiet interval, else
    // REPLAY_TIMEOUT - 1) is made on the next count and registered. It is
    // tested as count + 2 >= REPLAY_TIMEOUT to avoid a decrement, and a
    // count of 0xFFFF, whose next count wraps, is tested apart.
    assign timer_count_up  = timer_count + 1'b1;
    assign timer_count_two = {1'b0, timer_count} + 17'd2;

    always_comb begin
        if (restart_quiet) begin
            timer_reached_up   = timer_count_up >= RESTART_LAST;
            timer_reached_zero = 1'b0;
        end else if (replay_timeout == '0) begin
            timer_reached_up   = timer_count_up == 16'hFFFF;
            timer_reached_zero = 1'b0;
        end else begin
            timer_reached_up   = (timer_count == 16'hFFFF) ? replay_timeout == 16'd1
                                                           : timer_count_two >= {1'b0, replay_timeout};
            timer_reached_zero = replay_timeout == 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timer_count   <= '0;
            timer_reached <= 1'b0;
        end else if (timer_clear) begin
            timer_count   <= '0;
            timer_reached <= timer_reached_zero;
        end else begin
            timer_count   <= timer_count_up;
            timer_reached <= timer_reached_up;
        end
    end

    // The first restart flit waits one full quiet interval after reset,
    // with every acknowledgement ignored, so that no acknowledgement from
    // before the reset can end the new restart. Its 2048 cycles exceed
    // the round trip of the longest planned fiber.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            restart_pending_q <= 1'b1;
            restart_due_q     <= 1'b0;
            restart_sent_q    <= 1'b0;
        end else begin
            if (restart_done) begin
                restart_pending_q <= 1'b0;
            end
            if (choice_restart) begin
                restart_sent_q <= 1'b1;
            end
            if (restart_done || choice_restart) begin
                restart_due_q <= 1'b0;
            end else if (restart_again) begin
                restart_due_q <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Sequence pointers
    // ------------------------------------------------------------------
    // replay_ptr follows sent_limit while no go-back is running, so new
    // flits move both.
    logic [11:0] replay_step;
    logic [11:0] next_after;

    assign next_after = next_seq_q + 1'b1;

    assign replay_step = (choice_timer || choice_new) ? replay_ptr_q + 1'b1 : replay_ptr_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_seq_q   <= '0;
            oldest_q     <= '0;
            sent_limit_q <= '0;
            replay_ptr_q <= '0;
        end else begin
            next_seq_q   <= flit_written ? next_after : next_seq_q;
            oldest_q     <= oldest_next;
            sent_limit_q <= sent_limit_q + 12'(choice_new);
            if (timer_expiry || (ack_taken && replay_passed)) begin
                replay_ptr_q <= oldest_next;
            end else begin
                replay_ptr_q <= replay_step;
            end
        end
    end

    // ------------------------------------------------------------------
    // Event pulses
    // ------------------------------------------------------------------
    // NAK outcomes are reduced per 16 bits and counted a cycle later. Both
    // outcomes of the ack are reduced and ack_taken picks one at the end,
    // which keeps its fan-out off the reduction.
    logic [PARTS-1:0]  newly_set_parts;
    logic [PARTS-1:0]  refused_parts;
    logic              ack_refused;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            newly_set_parts <= '0;
            refused_parts   <= '0;
            ack_refused      <= 1'b0;
            ev_nak_accepted  <= 1'b0;
            ev_ack_ignored   <= 1'b0;
            ev_timer_expiry  <= 1'b0;
            ev_restart_done  <= 1'b0;
        end else begin
            newly_set_parts <= ack_taken ? part_any(nak_fresh & ~ack_range) : part_any(nak_fresh);
            refused_parts   <= ack_taken ? part_any(nak_placed & (nak_outside | ack_range))
                                         : part_any(nak_placed & nak_outside);
            ack_refused      <= message_valid && (restart_pending_q
                                                  ? (message_ack_valid || message_nak_valid)
                                                  : (message_restart_ack || (message_ack_valid && !ack_taken)));
            ev_nak_accepted  <= |newly_set_parts;
            ev_ack_ignored   <= ack_refused || |refused_parts;
            ev_timer_expiry  <= timer_expiry;
            ev_restart_done  <= restart_done;
        end
    end

    // ------------------------------------------------------------------
    // Native sequence channels
    // ------------------------------------------------------------------
    logic update_ack_synced;
    logic drop_synced;

    sync_cell u_sync_update_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (update_ack_toggle),
        .q     (update_ack_synced)
    );

    sync_cell u_sync_drop (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (drop_toggle),
        .q     (drop_synced)
    );

    logic       channel_reset;
    logic       update_toggle_q;
    logic       update_busy;
    logic [9:0] update_seq_q;
    logic       resync_due;
    logic       drop_ack_q;
    logic       drop_held;
    logic [9:0] drop_seq_q;

    logic [9:0] stored_seq;
    logic [9:0] confirmed_q;
    logic [9:0] native_last;
    logic       wait_drop;

    logic       native_valid_q;
    logic       native_nak_q;
    logic [9:0] native_seq_q;

    logic       update_answered;
    logic       update_send;
    logic       drop_waiting;
    logic [1:0] drop_wait;
    logic       drop_arrived;
    logic [9:0] drop_before;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] drop_margin;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       drop_reached;
    logic       nak_due;
    logic       ack_due;
    logic       confirmed_fresh;
    logic       native_load;
    logic       native_nak_sent;

    // Both channels restart from zero while native receive is in reset
    assign channel_reset   = !rst_n || nrx_peer_reset;
    assign update_answered = update_busy && update_ack_synced == update_toggle_q;
    assign update_send     = !update_busy && (resync_due || stored_seq != confirmed_q);
    assign drop_waiting    = !drop_held && drop_synced != drop_ack_q;
    assign drop_arrived    = drop_waiting && drop_wait == 2'd3;
    assign drop_before     = drop_seq_q - 1'b1;

    // A native replay started by the PHY itself can carry confirmed past
    // the drop point, so a NAK is also due once confirmed has gone beyond.
    assign drop_margin     = confirmed_q - drop_before;
    assign nak_due         = drop_held && drop_reached;
    assign ack_due         = !wait_drop && confirmed_q != native_last && !(confirmed_fresh && drop_held);
    assign native_load     = !native_valid_q || sib_native_ready;
    assign native_nak_sent = native_load && nak_due;

    // Update and drop channel registers
    always_ff @(posedge clk) begin
        if (channel_reset) begin
            update_toggle_q <= 1'b0;
            update_busy     <= 1'b0;
            update_seq_q    <= NATIVE_LAST;
            drop_ack_q      <= 1'b0;
            drop_held       <= 1'b0;
            drop_seq_q      <= '0;
        end else begin
            if (update_send) begin
                update_toggle_q <= !update_toggle_q;
                update_busy     <= 1'b1;
                update_seq_q    <= stored_seq;
            end else if (update_answered) begin
                update_busy <= 1'b0;
            end
            if (drop_waiting && (drop_wait == 2'd0)) begin
                drop_seq_q <= drop_seq;
            end
            if (drop_arrived) begin
                drop_held <= 1'b1;
            end else if (native_nak_sent) begin
                drop_held  <= 1'b0;
                drop_ack_q <= !drop_ack_q;
            end
        end
    end

    // A drop is taken only after its toggle has been seen for four cycles.
    // Native receive clears its toggle as it enters reset, which can show
    // here before the crossing reports the peer reset, and this wait lets
    // the peer reset cancel that false drop. The sequence is taken when the
    // toggle is first seen, because the same reset also clears drop_seq.
    always_ff @(posedge clk) begin
        if (channel_reset || !drop_waiting) begin
            drop_wait <= '0;
        end else if (!drop_arrived) begin
            drop_wait <= drop_wait + 1'b1;
        end
    end

    // Registered, so the NAK leaves one cycle after confirmed gets there
    always_ff @(posedge clk) begin
        if (channel_reset) begin
            drop_reached <= 1'b0;
        end else begin
            drop_reached <= drop_held && !wait_drop && !drop_margin[9] && !native_nak_sent;
        end
    end

    // Native receive needs a fresh update after its own reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resync_due <= 1'b0;
        end else if (nrx_peer_reset) begin
            resync_due <= 1'b1;
        end else if (update_send) begin
            resync_due <= 1'b0;
        end
    end

    // Stored and confirmed native sequences. The stored sequence is a base
    // and the candidate of the last half written, so that a write decided
    // late in the cycle loads one flop instead of ten.
    logic [9:0] stored_base;
    logic [9:0] stored_candidate;
    logic       stored_written;

    assign stored_seq = stored_written ? stored_candidate : stored_base;

    always_ff @(posedge clk) begin
        stored_candidate <= flit_native_seq;
        if (!rst_n) begin
            stored_base    <= NATIVE_LAST;
            stored_written <= 1'b0;
        end else begin
            stored_written <= !wait_drop && flit_written;
            if (wait_drop && drop_held) begin
                stored_base <= drop_before;
            end else begin
                stored_base <= stored_seq;
            end
        end
    end

    // The NAK of a held drop is due one cycle after confirmed reaches it,
    // so an ack of a fresh confirmed value waits that cycle while a drop
    // is held. The NAK then goes first, also right after WAIT_DROP.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            confirmed_q     <= NATIVE_LAST;
            confirmed_fresh <= 1'b0;
            wait_drop       <= 1'b1;
        end else if (wait_drop) begin
            confirmed_fresh <= drop_held;
            if (drop_held) begin
                confirmed_q <= drop_before;
                wait_drop   <= 1'b0;
            end
        end else begin
            confirmed_fresh <= update_answered && !nrx_peer_reset;
            if (update_answered && !nrx_peer_reset) begin
                confirmed_q <= update_seq_q;
            end
        end
    end

    // Native output stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            native_valid_q <= 1'b0;
            native_nak_q   <= 1'b0;
            native_seq_q   <= NATIVE_LAST;
            native_last    <= NATIVE_LAST;
            ev_native_nak  <= 1'b0;
        end else begin
            ev_native_nak <= native_nak_sent;
            if (native_load) begin
                native_valid_q <= nak_due || ack_due;
                if (nak_due || ack_due) begin
                    native_nak_q <= nak_due;
                    native_seq_q <= confirmed_q;
                    native_last  <= confirmed_q;
                end
            end
        end
    end

    assign sib_native_valid = native_valid_q & rst_n;
    assign sib_native_data  = {15'b0, native_nak_q, 6'b0, native_seq_q};
    assign update_seq       = update_seq_q;
    assign update_toggle    = update_toggle_q;
    assign drop_ack_toggle  = drop_ack_q;

    // ------------------------------------------------------------------
    // Writer control and status
    // ------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] held_flits;
    /* verilator lint_on UNUSEDSIGNAL */

    assign held_flits      = next_seq_q - oldest_q;
    assign window_count    = held_flits[9:0];
    assign write_enable    = !wait_drop;

    // Room for the next flit and the one after, as equality tests against
    // oldest + W so that the writer's decision stays shallow
    logic [11:0] window_end;

    assign window_end    = {oldest_q[11:INDEX_BITS] + 1'b1, oldest_q[INDEX_BITS-1:0]};
    assign write_room[0] = next_seq_q != window_end;
    assign write_room[1] = next_seq_q != window_end && next_after != window_end;

    assign next_seq        = next_seq_q;
    assign oldest_seq      = oldest_q;
    assign restart_pending = restart_pending_q;
    assign confirmed_seq   = confirmed_q;

endmodule
