// ----------------------------------------------------------------------
// native_receive.sv
// Native flit check, correction and commit
// ----------------------------------------------------------------------

module native_receive (
    input  logic          clk,
    input  logic          rst_n,

    input  logic [1023:0] nrx_data,
    input  logic          nrx_flit_start,
    input  logic          nrx_valid,

    output logic          wr_en,
    output logic [5:0]    wr_addr,
    output logic [1023:0] wr_data,
    output logic          wr_commit,
    input  logic [5:0]    wr_ptr,
    input  logic [5:0]    wr_free,
    input  logic          wr_ready,
    input  logic          wr_peer_reset,

    input  logic [9:0]    update_seq,
    input  logic          update_toggle,
    output logic          update_ack_toggle,

    output logic [9:0]    drop_seq,
    output logic          drop_toggle,
    input  logic          drop_ack_toggle,

    output logic [15:0]   nrx_fec_corrected_gray,
    output logic [15:0]   nrx_fec_uncorrectable_gray,
    output logic [15:0]   nrx_crc_errors_gray,
    output logic [15:0]   nrx_drops_gray,
    output logic [15:0]   nrx_nop_flits_gray,
    output logic [15:0]   nrx_duplicates_gray
);

    // ------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------
    logic [1023:0] in_data;
    logic          in_start;
    logic          in_valid;

    always_ff @(posedge clk) begin
        in_data <= nrx_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_start <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            in_start <= nrx_flit_start;
            in_valid <= nrx_valid;
        end
    end

    // ------------------------------------------------------------------
    // Half-flit framing
    // ------------------------------------------------------------------
    logic expect_second;
    logic first_half;
    logic second_half;
    logic missing_start;

    assign first_half    = in_valid & ~expect_second & in_start;
    assign second_half   = in_valid & expect_second;
    assign missing_start = in_valid & ~expect_second & ~in_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_second <= 1'b0;
        end else if (first_half) begin
            expect_second <= 1'b1;
        end else if (second_half) begin
            expect_second <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Syndromes and half banks
    // ------------------------------------------------------------------
    // The first half waits in bank_first until both halves are corrected.
    // A first half arriving right behind a second half overwrites it only
    // after its correction cycle.
    logic [2:0][7:0] first_s0;
    logic [2:0][7:0] first_s1;
    logic [2:0][7:0] next_flit_s0;
    logic [2:0][7:0] next_flit_s1;
    logic [2:0][7:0] partial_s0;
    logic [2:0][7:0] partial_s1;
    logic [2:0][7:0] flit_s0;
    logic [2:0][7:0] flit_s1;
    logic [1023:0]   bank_first;
    logic [1023:0]   bank_second;

    fec_syndrome u_fec_syndrome (
        .data       (in_data),
        .partial_s0 (partial_s0),
        .partial_s1 (partial_s1),
        .first_s0   (first_s0),
        .first_s1   (first_s1),
        .flit_s0    (next_flit_s0),
        .flit_s1    (next_flit_s1)
    );

    always_ff @(posedge clk) begin
        if (first_half) begin
            partial_s0 <= first_s0;
            partial_s1 <= first_s1;
            bank_first <= in_data;
        end
        if (second_half) begin
            flit_s0     <= next_flit_s0;
            flit_s1     <= next_flit_s1;
            bank_second <= in_data;
        end
    end

    // ------------------------------------------------------------------
    // Correction
    // ------------------------------------------------------------------
    logic          correct_first;
    logic          correct_second;
    logic [1023:0] correct_in;
    logic [1023:0] corrected_half;
    logic [2:0]    interleave_clean;
    logic [2:0]    interleave_found;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            correct_first  <= 1'b0;
            correct_second <= 1'b0;
        end else begin
            correct_first  <= second_half;
            correct_second <= correct_first;
        end
    end

    assign correct_in = correct_second ? bank_second : bank_first;

    fec_corrector u_fec_corrector (
        .data        (correct_in),
        .second_half (correct_second),
        .s0          (flit_s0),
        .s1          (flit_s1),
        .corrected   (corrected_half),
        .clean       (interleave_clean),
        .found       (interleave_found)
    );

    // ------------------------------------------------------------------
    // Flit FEC status
    // ------------------------------------------------------------------
    // The syndromes hold through both correction cycles, so the status of
    // the first one is registered and summed up in the second.
    logic [2:0] status_clean;
    logic [2:0] status_found;
    logic       flit_uncorrectable;
    logic       flit_corrected;

    always_ff @(posedge clk) begin
        status_clean <= interleave_clean;
        status_found <= interleave_found;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flit_uncorrectable <= 1'b0;
            flit_corrected     <= 1'b0;
        end else if (correct_second) begin
            flit_uncorrectable <= |(~status_clean & ~status_found);
            flit_corrected     <= |status_found;
        end
    end

    // ------------------------------------------------------------------
    // Check register and CRC
    // ------------------------------------------------------------------
    // Loaded every cycle, because only the two cycles after a correction
    // are read
    logic [1023:0] check_data;
    logic          check_valid;
    logic          check_second;
    logic [63:0]   crc_remainder;

    always_ff @(posedge clk) begin
        check_data <= corrected_half;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid  <= 1'b0;
            check_second <= 1'b0;
        end else begin
            check_valid  <= correct_first | correct_second;
            check_second <= correct_second;
        end
    end

    crc64_check u_crc64_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .data        (check_data),
        .load        (check_valid),
        .second_half (check_second),
        .remainder   (crc_remainder)
    );

    // ------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------
    // Each half is written to the crossing one cycle after its check
    // register, so that the remainder of a flit is complete in the cycle
    // after its second half is written.
    logic [1023:0] write_data;
    logic          write_valid;
    logic          write_second;

    always_ff @(posedge clk) begin
        write_data <= check_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid  <= 1'b0;
            write_second <= 1'b0;
        end else begin
            write_valid  <= check_valid;
            write_second <= check_second;
        end
    end

    // ------------------------------------------------------------------
    // Native state
    // ------------------------------------------------------------------
    logic       loading;
    logic       recovering;
    logic       reset_pending;
    logic [9:0] expected;
    logic [9:0] confirmed;

    // ------------------------------------------------------------------
    // Crossing write side
    // ------------------------------------------------------------------
    // Each flit is written at the next free step before its verdict. A
    // flit in its verdict cycle decides the step of the flit being
    // written behind it: that one moves up one step only if the first
    // one commits, so a dropped flit's entries are reused.
    logic       crossing_open;
    logic       crossing_open_q;
    logic       allowed;
    logic [5:0] space_limit;
    logic [5:0] slot_base;
    logic [5:0] slot_next;
    logic [5:0] space;
    logic       room;
    logic [4:0] write_slot;
    logic       write_first_now;
    logic       write_second_now;
    logic       flit_written;
    logic       flit_blocked;
    logic       commit;
    logic       commit_q;

    assign crossing_open = wr_ready & ~wr_peer_reset;
    assign allowed       = crossing_open & crossing_open_q & ~loading & ~reset_pending;

    assign write_first_now  = write_valid & ~write_second;
    assign write_second_now = write_valid & write_second;

    assign slot_next  = slot_base + 6'd1;
    assign space      = space_limit - slot_base;
    assign room       = commit ? (|space[5:1]) : (|space);
    assign write_slot = commit ? slot_next[4:0] : slot_base[4:0];

    assign wr_en     = allowed & ((write_first_now & room) | (write_second_now & flit_written));
    assign wr_addr   = write_second ? {slot_base[4:0], 1'b1} : {write_slot, 1'b0};
    assign wr_data   = write_data;
    assign wr_commit = commit_q;

    // The crossing clears its pointers in every reset handshake
    always_ff @(posedge clk) begin
        if (!rst_n || !crossing_open) begin
            crossing_open_q <= 1'b0;
            space_limit     <= '0;
            slot_base       <= '0;
            commit_q        <= 1'b0;
        end else begin
            crossing_open_q <= 1'b1;
            space_limit     <= wr_ptr + wr_free;
            slot_base       <= commit ? slot_next : slot_base;
            commit_q        <= commit;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flit_written <= 1'b0;
            flit_blocked <= 1'b0;
        end else if (write_first_now) begin
            flit_written <= allowed & room;
            flit_blocked <= ~allowed;
        end
    end

    // ------------------------------------------------------------------
    // Verdict inputs
    // ------------------------------------------------------------------
    // A missing flit start is delayed to the verdict stage, so that every
    // event there is in the order of the halves on the pins.
    logic [9:0] flit_seq;
    logic [9:0] seq_ahead;
    logic [4:0] missing_delay;
    logic       verdict_flit;
    logic       verdict_missing;
    logic       verdict_blocked;
    logic       verdict_written;
    logic       verdict_uncorrectable;
    logic       verdict_corrected;
    logic       verdict_sequenced;
    logic       verdict_equal;
    logic       verdict_behind;

    assign flit_seq  = {write_data[865:864], write_data[879:872]};
    assign seq_ahead = flit_seq - expected;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            missing_delay         <= '0;
            verdict_flit          <= 1'b0;
            verdict_blocked       <= 1'b0;
            verdict_written       <= 1'b0;
            verdict_uncorrectable <= 1'b0;
            verdict_corrected     <= 1'b0;
            verdict_sequenced     <= 1'b0;
            verdict_equal         <= 1'b0;
            verdict_behind        <= 1'b0;
        end else begin
            missing_delay <= {missing_delay[3:0], missing_start & ~loading};
            verdict_flit  <= write_second_now;
            if (write_second_now) begin
                verdict_blocked       <= flit_blocked | ~allowed;
                verdict_written       <= flit_written & allowed;
                verdict_uncorrectable <= flit_uncorrectable;
                verdict_corrected     <= flit_corrected;
                verdict_sequenced     <= write_data[871];
                verdict_equal         <= (seq_ahead == 10'd0);
                verdict_behind        <= seq_ahead[9];
            end
        end
    end

    assign verdict_missing = missing_delay[4];

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------
    logic checked;
    logic crc_failed;
    logic intact;
    logic in_order;
    logic full_drop;
    logic gap_drop;
    logic flit_drop;

    assign checked    = verdict_flit & allowed & ~verdict_blocked;
    assign crc_failed = |crc_remainder;
    assign intact     = checked & ~verdict_uncorrectable & ~crc_failed;
    assign in_order   = intact & verdict_sequenced & verdict_equal;
    assign commit     = in_order & verdict_written;
    assign full_drop  = in_order & ~verdict_written;
    assign gap_drop   = intact & verdict_sequenced & ~verdict_equal & ~verdict_behind & ~recovering;

    assign flit_drop = (checked & ~intact) | full_drop | gap_drop | (verdict_missing & allowed);

    // ------------------------------------------------------------------
    // Update channel
    // ------------------------------------------------------------------
    // An update is applied only after it has been seen for four cycles.
    // The toggle of a core that is just entering reset can fall before
    // the crossing reports the reset, and this wait lets the reset cancel
    // that false update.
    logic       channel_reset;
    logic       update_toggle_sync;
    logic       update_waiting;
    logic [1:0] update_wait;
    logic [9:0] update_hold;
    logic       update_apply;
    logic       loading_exit;

    assign channel_reset = ~crossing_open;

    sync_cell u_sync_update (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (update_toggle),
        .q     (update_toggle_sync)
    );

    assign update_waiting = (update_toggle_sync != update_ack_toggle) & ~channel_reset;
    assign update_apply   = update_waiting & (update_wait == 2'd3);
    assign loading_exit   = update_apply & loading;

    always_ff @(posedge clk) begin
        if (!rst_n || channel_reset) begin
            update_ack_toggle <= 1'b0;
            update_wait       <= '0;
        end else if (update_apply) begin
            update_ack_toggle <= ~update_ack_toggle;
            update_wait       <= '0;
        end else if (update_waiting) begin
            update_wait <= update_wait + 2'd1;
        end else begin
            update_wait <= '0;
        end
    end

    // The sequence is taken when the toggle is first seen and held through
    // the wait. A core reset during the wait clears the core's update_seq,
    // and that reset value must not be applied in place of the update.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_hold <= '0;
        end else if (update_waiting && (update_wait == 2'd0)) begin
            update_hold <= update_seq;
        end
    end

    // ------------------------------------------------------------------
    // Native state update
    // ------------------------------------------------------------------
    // A core reset seen through the crossing restarts from the last
    // confirmed sequence. Loading holds confirmed at 1023, so the same
    // rule gives expected 0 when both sides were reset.
    logic       reset_raise;
    logic       drop_event;
    logic [9:0] drop_value;
    logic [9:0] expected_next;

    assign reset_raise = reset_pending & crossing_open;
    assign drop_event  = flit_drop | loading_exit | reset_raise;

    // A drop never falls in the cycle of a commit, so it names expected,
    // or the new expected when an update ends loading
    assign drop_value = loading ? update_hold + 10'd1 : expected;

    always_comb begin
        if (wr_peer_reset) begin
            expected_next = confirmed + 10'd1;
        end else if (loading_exit) begin
            expected_next = update_hold + 10'd1;
        end else if (commit) begin
            expected_next = expected + 10'd1;
        end else begin
            expected_next = expected;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loading       <= 1'b1;
            recovering    <= 1'b0;
            reset_pending <= 1'b0;
            expected      <= '0;
            confirmed     <= 10'h3FF;
        end else begin
            expected <= expected_next;
            if (wr_peer_reset) begin
                loading       <= 1'b0;
                recovering    <= 1'b1;
                reset_pending <= 1'b1;
            end else begin
                if (update_apply) begin
                    confirmed <= update_hold;
                end
                if (loading_exit) begin
                    loading <= 1'b0;
                end
                if (reset_raise) begin
                    reset_pending <= 1'b0;
                end
                if (drop_event) begin
                    recovering <= 1'b1;
                end else if (commit) begin
                    recovering <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Drop channel
    // ------------------------------------------------------------------
    // Drop events pass a register first, to keep the verdict logic off
    // the channel. One drop waits behind the one in flight and keeps only
    // the latest sequence. It is sent when the core answers, never merged
    // into the drop already sent.
    logic       drop_ack_sync;
    logic       drop_in_flight;
    logic       drop_raised;
    logic [9:0] drop_raised_seq;
    logic       drop_queued;
    logic [9:0] drop_queued_seq;
    logic       drop_send;

    sync_cell u_sync_drop_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (drop_ack_toggle),
        .q     (drop_ack_sync)
    );

    always_ff @(posedge clk) begin
        if (!rst_n || channel_reset) begin
            drop_raised <= 1'b0;
        end else begin
            drop_raised <= drop_event;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_raised_seq <= '0;
        end else if (drop_event) begin
            drop_raised_seq <= drop_value;
        end
    end

    assign drop_in_flight = drop_toggle != drop_ack_sync;
    assign drop_send      = ~drop_in_flight & (drop_raised | drop_queued);

    always_ff @(posedge clk) begin
        if (!rst_n || channel_reset) begin
            drop_toggle <= 1'b0;
            drop_queued <= 1'b0;
        end else if (drop_send) begin
            drop_toggle <= ~drop_toggle;
            drop_queued <= 1'b0;
        end else if (drop_raised) begin
            drop_queued <= 1'b1;
        end
    end

    // The held sequence survives a core reset unchanged
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_seq        <= '0;
            drop_queued_seq <= '0;
        end else begin
            if (drop_send) begin
                drop_seq <= drop_raised ? drop_raised_seq : drop_queued_seq;
            end
            if (drop_raised) begin
                drop_queued_seq <= drop_raised_seq;
            end
        end
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------
    gray_event_counter u_count_fec_corrected (
        .clk        (clk),
        .rst_n      (rst_n),
        .increment  (checked & verdict_corrected & ~verdict_uncorrectable),
        .count_gray (nrx_fec_corrected_gray)
    );

    gray_event_counter u_count_fec_uncorrectable (
        .clk        (clk),
        .rst_n      (rst_n),
        .increment  (checked & verdict_uncorrectable),
        .count_gray (nrx_fec_uncorrectable_gray)
    );

    gray_event_counter u_count_crc_errors (
        .clk        (clk),
        .rst_n      (rst_n),
        .increment  (checked & ~verdict_uncorrectable & crc_failed),
        .count_gray (nrx_crc_errors_gray)
    );

    gray_event_counter u_count_drops (
        .clk        (clk),
        .rst_n      (rst_n),
        .increment  (drop_event),
        .count_gray (nrx_drops_gray)
    );

    gray_event_counter u_count_nop_flits (
        .clk        (clk),
        .rst_n      (rst_n),
        .increment  (intact & ~verdict_sequenced),
        .count_gray (nrx_nop_flits_gray)
    );

    gray_event_counter u_count_duplicates (
        .clk        (clk),
        .rst_n      (rst_n),
        .increment  (intact & verdict_sequenced & verdict_behind),
        .count_gray (nrx_duplicates_gray)
    );

endmodule
