// ----------------------------------------------------------------------
// line_gearbox.sv
// Block packing of extended flits into line beats
// ----------------------------------------------------------------------

module line_gearbox (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          fr_valid,
    input  logic          fr_second,
    input  logic [1023:0] fr_data,
    input  logic [127:0]  fr_tail,

    input  logic          tx_issue,
    output logic          tx_ready,

    output logic          wr_en,
    output logic [5:0]    wr_addr,
    output logic [1023:0] wr_data,
    output logic          wr_commit,
    input  logic [6:0]    wr_ptr,
    input  logic [6:0]    wr_free,
    input  logic          wr_ready,
    input  logic          wr_peer_reset
);

    // ------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------

    localparam int FLIT_BLOCKS   = 17;
    localparam int LINE_ENTRIES  = 64;
    localparam int REALIGN_BEATS = 3;

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------
    // phase counts the blocks of the current beat held in partial. The
    // select registers decode phase and block 16 one cycle ahead, so the
    // wide multiplexers start from flops.

    logic              tail_valid;
    logic [2:0]        phase;
    logic [2:0]        phase_next;
    logic [6:0][127:0] partial;
    logic [7:0]        rotate_select;
    logic [6:0]        keep_select;
    logic [7:0]        tail_select;
    logic              beat_valid;
    logic [1:0]        idle_beats;
    logic [4:0]        pending_flits;

    // ------------------------------------------------------------------
    // Beat assembly
    // ------------------------------------------------------------------
    // Block 16 of a flit can arrive together with blocks 0 to 7 of the
    // next one. It goes first, so that chunk is rotated one block further.

    logic [7:0][127:0] chunk_block;
    logic [7:0][127:0] held;
    logic [7:0]        keep_block;
    logic [7:0][127:0] rotated;
    logic [7:0][127:0] beat;

    assign chunk_block = fr_data;
    assign held        = {128'd0, partial};
    assign keep_block  = {1'b0, keep_select};

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            rotated[i] = '0;
            for (int k = 0; k < 8; k++) begin
                rotated[i] = rotated[i] | ({128{rotate_select[k]}} & chunk_block[(i - k) & 7]);
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            if (keep_block[i]) begin
                beat[i] = held[i];
            end else if (tail_select[i]) begin
                beat[i] = fr_tail;
            end else begin
                beat[i] = fr_valid ? rotated[i] : '0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Crossing state
    // ------------------------------------------------------------------
    // The crossing's state is registered before use, to keep the crossing
    // outputs off the wide select paths. The fill is the writer's view
    // plus the beats committed and loaded since that view was taken.

    logic line_down;
    logic line_low_idle;
    logic line_low_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_down     <= 1'b1;
            line_low_idle <= 1'b0;
            line_low_busy <= 1'b0;
        end else begin
            line_down     <= wr_peer_reset || !wr_ready;
            line_low_idle <= 32'(wr_free) > LINE_ENTRIES - 2 + 32'(beat_valid);
            line_low_busy <= 32'(wr_free) > LINE_ENTRIES - 1 + 32'(beat_valid);
        end
    end

    // ------------------------------------------------------------------
    // Beat decisions
    // ------------------------------------------------------------------
    // While the crossing is down or realigning, every flit that arrives is
    // dropped and stays in the replay buffer for a later resend.

    logic [2:0] shift;
    logic       discard;
    logic       data_beat;
    logic       line_low;
    logic       pad_beat;
    logic       idle_beat;
    logic       tail_next;
    logic [2:0] shift_next;

    assign shift     = phase + {2'b00, tail_valid};
    assign discard   = line_down || idle_beats != 2'd0;
    assign data_beat = !discard && (fr_valid || (tail_valid && phase == 3'd7));
    assign line_low  = beat_valid ? line_low_busy : line_low_idle;
    assign pad_beat  = !discard && !fr_valid && !tail_valid && phase != 3'd0 && line_low;
    assign idle_beat = idle_beats != 2'd0 && !line_down && pending_flits == 5'd0;

    assign phase_next = (discard || pad_beat) ? 3'd0 : shift;
    assign tail_next  = fr_valid && fr_second;
    assign shift_next = phase_next + {2'b00, tail_next};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail_valid    <= 1'b0;
            phase         <= 3'd0;
            rotate_select <= 8'd1;
            keep_select   <= 7'd0;
            tail_select   <= 8'd0;
        end else begin
            tail_valid <= tail_next;
            phase      <= phase_next;
            for (int i = 0; i < 8; i++) begin
                rotate_select[i] <= shift_next == 3'(i);
                tail_select[i]   <= tail_next && phase_next == 3'(i);
            end
            for (int i = 0; i < 7; i++) begin
                keep_select[i] <= 3'(i) < phase_next;
            end
        end
    end

    // Realignment after a reset of either side. The idle beats wait until
    // every flit in flight has arrived and been dropped, so the next header
    // lands on block 0 of the beat after them.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_beats <= 2'(REALIGN_BEATS);
        end else if (line_down) begin
            idle_beats <= 2'(REALIGN_BEATS);
        end else if (idle_beat) begin
            idle_beats <= idle_beats - 2'd1;
        end
    end

    // Issue spacing kept by the scheduler
    assert property (@(posedge clk) disable iff (!rst_n) !(fr_valid && tail_valid && phase == 3'd7 && !discard));

    // ------------------------------------------------------------------
    // Partial beat
    // ------------------------------------------------------------------

    for (genvar i = 0; i < 7; i++) begin : g_partial
        logic         load;
        logic         gated_clk;
        logic [127:0] block_q;

        assign load = fr_valid || tail_select[i];

        clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            block_q <= fr_valid ? rotated[i] : fr_tail;
        end

        assign partial[i] = block_q;
    end

    // ------------------------------------------------------------------
    // Crossing write
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= data_beat || pad_beat || idle_beat;
        end
    end

    always_ff @(posedge clk) begin
        wr_data <= beat;
    end

    assign wr_en     = beat_valid && wr_ready;
    assign wr_commit = wr_en;
    assign wr_addr   = wr_ptr[5:0];

    // ------------------------------------------------------------------
    // Flow control
    // ------------------------------------------------------------------
    // owed_blocks counts the data blocks of issued flits that have not
    // left the write register. It takes each cycle's issue and beat one
    // cycle late, so a beat in the write register is counted here until
    // the free count shows its commit.
    //
    // A flit issued with seven blocks ahead of it in its beat ends with a
    // full beat in its block 16 cycle, so the next flit must come at least
    // one cycle later than usual. Ready drops for the two cycles after such
    // an issue, which covers an issue pulse given with the choice or one
    // cycle after it.

    logic [8:0] owed_blocks;
    logic [5:0] owed_change;
    logic       issue_seen;
    logic       hold_issue;
    logic       last_in_beat;
    logic [6:0] beats_one;
    logic [6:0] beats_two;
    logic       credit_ok;

    assign beats_one    = 7'((owed_blocks + 9'(FLIT_BLOCKS + 7)) >> 3);
    assign beats_two    = 7'((owed_blocks + 9'(2 * FLIT_BLOCKS + 7)) >> 3);
    assign credit_ok    = (issue_seen || tx_issue) ? beats_two <= wr_free : beats_one <= wr_free;
    assign last_in_beat = tx_issue && owed_blocks[2:0] == 3'd7;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed_blocks   <= 9'd0;
            owed_change   <= 6'd0;
            issue_seen    <= 1'b0;
            pending_flits <= 5'd0;
            hold_issue    <= 1'b0;
            tx_ready      <= 1'b0;
        end else begin
            if (discard) begin
                owed_blocks <= 9'd0;
            end else begin
                owed_blocks <= owed_blocks + {{3{owed_change[5]}}, owed_change};
            end
            owed_change   <= (tx_issue ? 6'(FLIT_BLOCKS) : 6'd0) - (data_beat ? 6'd8 : pad_beat ? 6'(phase) : 6'd0);
            issue_seen    <= tx_issue;
            pending_flits <= pending_flits + 5'(tx_issue) - 5'(tail_valid);
            hold_issue    <= last_in_beat;
            tx_ready      <= !last_in_beat && !hold_issue && !discard && credit_ok;
        end
    end

endmodule
