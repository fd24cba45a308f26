// ----------------------------------------------------------------------
// replay_buffer.sv
// Replay storage, crossing writer and replay read port
// ----------------------------------------------------------------------

module replay_buffer (
    input  logic          clk,
    input  logic          rst_n,

    // Ingress crossing read side
    output logic          rd_en,
    output logic [5:0]    rd_addr,
    input  logic [1023:0] rd_data,
    output logic          rd_release,
    input  logic [5:0]    rd_ptr,
    input  logic [5:0]    rd_count,
    input  logic          rd_ready,
    input  logic          rd_peer_reset,

    // Window control
    input  logic [8:0]    next_slot,
    input  logic [1:0]    write_room,
    input  logic          write_enable,
    output logic          flit_written,
    output logic [9:0]    flit_native_seq,
    input  logic          read_start,
    input  logic [8:0]    read_slot,
    input  logic          tx_issue,
    input  logic [11:0]   issue_seq,
    input  logic [1:0]    issue_kind,
    input  logic          issue_replay,

    // Extended framer
    output logic          tx_valid,
    output logic          tx_half,
    output logic [1023:0] tx_data,
    output logic [11:0]   tx_seq,
    output logic [1:0]    tx_kind,
    output logic          tx_replay
);

    localparam int GROUPS = 4;
    localparam int SLICES = 4;
    localparam int LANES  = 16;

    // ------------------------------------------------------------------
    // Crossing reads
    // ------------------------------------------------------------------
    // Positions count halves from half 0 of the oldest flit still in the
    // crossing (0..3, so two flits at most). A half is read from the
    // crossing, written two cycles later, and read again if its bank group
    // was taken by a replay read or the window had no room.
    logic [2:0] fetch_next;
    logic       fetch_valid;
    logic [1:0] fetch_pos;
    logic [5:0] head_step;
    logic [1:0] room_hint;
    logic       release_q;

    logic [5:0] waiting_none;
    logic [5:0] waiting_one;
    logic       fetch_flit;
    logic       steps_enough;
    logic       read_allowed;
    logic [4:0] read_step;

    // More steps waiting than fetch_flit, tested as rd_count against the
    // two counts that leave zero or one step, since rd_count comes late
    assign waiting_none  = head_step - rd_ptr;
    assign waiting_one   = waiting_none + 6'd1;
    assign fetch_flit    = fetch_next[1];
    assign steps_enough  = rd_count != waiting_none && (!fetch_flit || rd_count != waiting_one);
    assign read_allowed  = write_enable && rd_ready && !rd_peer_reset && !fetch_next[2]
                        && steps_enough && room_hint[fetch_flit];
    assign read_step     = head_step[4:0] + 5'(fetch_flit);

    assign rd_en      = read_allowed;
    assign rd_addr    = {read_step, fetch_next[0]};
    assign rd_release = release_q;

    // ------------------------------------------------------------------
    // Bank group claims
    // ------------------------------------------------------------------
    // A replay read holds its group for the edge of the choice and the
    // next one (half 0 then half 1) and always wins over the writer.
    logic [GROUPS-1:0] read_first;
    logic [GROUPS-1:0] read_first_q;
    logic [GROUPS-1:0] read_second;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            read_first[g] = read_start && read_slot[1:0] == 2'(g);
        end
    end

    // ------------------------------------------------------------------
    // Replay writes
    // ------------------------------------------------------------------
    logic [8:0]  write_seq;
    logic [1:0]  write_group;
    logic        room_now;
    logic        write_ready;
    logic        read_claim;
    logic        write_taken;
    logic        flit_done;

    // Only a claim by the read chosen in this cycle comes late, from the
    // scheduler's search, so it is kept apart from the rest of the test.
    assign write_seq   = next_slot + 9'(fetch_pos[1]);
    assign write_group = write_seq[1:0];
    assign room_now    = write_room[fetch_pos[1]];
    assign write_ready = fetch_valid && room_now && !read_first_q[write_group];
    assign read_claim  = read_start && read_slot[1:0] == write_group;
    assign write_taken = write_ready && !read_claim;
    assign flit_done   = write_taken && fetch_pos[0];

    // Native sequence from flit bytes 236 and 237 (half 1 bytes 108, 109)
    assign flit_written    = flit_done;
    assign flit_native_seq = {rd_data[8*108 +: 2], rd_data[8*109 +: 8]};

    // Next writer state for both outcomes of the claim. The claim picks one
    // at the flops, behind the writer reset, so its fan-out stays short.
    logic       writer_reset;
    logic [2:0] fetch_next_kept;
    logic [2:0] fetch_next_done;
    logic [1:0] fetch_pos_kept;
    logic [1:0] fetch_pos_done;

    logic [2:0] fetch_next_held;
    logic       fetch_valid_held;
    logic [1:0] fetch_pos_held;
    logic [5:0] head_step_held;
    logic [2:0] fetch_next_free;
    logic       fetch_valid_free;
    logic [1:0] fetch_pos_free;
    logic [5:0] head_step_free;
    logic       release_free;

    assign writer_reset    = !rst_n || rd_peer_reset || !rd_ready;
    assign fetch_next_kept = fetch_next + 3'(read_allowed);
    assign fetch_next_done = fetch_pos[0] ? fetch_next_kept - 3'd2 : fetch_next_kept;
    assign fetch_pos_kept  = fetch_next[1:0];
    assign fetch_pos_done  = fetch_pos[0] ? fetch_next[1:0] - 2'd2 : fetch_next[1:0];

    always_comb begin
        // Claimed, so a half that was fetched is read again later
        if (fetch_valid) begin
            fetch_next_held  = {1'b0, fetch_pos};
            fetch_valid_held = 1'b0;
            fetch_pos_held   = fetch_pos;
        end else begin
            fetch_next_held  = fetch_next_kept;
            fetch_valid_held = read_allowed;
            fetch_pos_held   = fetch_pos_kept;
        end
        head_step_held = head_step;

        // Not claimed, so the write goes ahead when it is ready
        if (write_ready) begin
            fetch_next_free  = fetch_next_done;
            fetch_valid_free = read_allowed;
            fetch_pos_free   = fetch_pos_done;
        end else begin
            fetch_next_free  = fetch_next_held;
            fetch_valid_free = fetch_valid_held;
            fetch_pos_free   = fetch_pos_held;
        end
        head_step_free = head_step + 6'(write_ready && fetch_pos[0]);
        release_free   = write_ready && fetch_pos[0];

        if (writer_reset) begin
            fetch_next_held  = '0;
            fetch_valid_held = 1'b0;
            fetch_pos_held   = '0;
            head_step_held   = rd_ptr;
            fetch_next_free  = '0;
            fetch_valid_free = 1'b0;
            fetch_pos_free   = '0;
            head_step_free   = rd_ptr;
            release_free     = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        fetch_next  <= read_claim ? fetch_next_held : fetch_next_free;
        fetch_valid <= read_claim ? fetch_valid_held : fetch_valid_free;
        fetch_pos   <= read_claim ? fetch_pos_held : fetch_pos_free;
        head_step   <= read_claim ? head_step_held : head_step_free;
        release_q   <= !read_claim && release_free;
        room_hint   <= writer_reset ? 2'b00 : write_room;
    end

    // ------------------------------------------------------------------
    // Bank control registers
    // ------------------------------------------------------------------
    // Reads and the write keep separate registers and meet in a mux in
    // front of the macro pins, so the scheduler's choice reaches a
    // register without passing the group decode. The write registers
    // leave out the claim: a claimed write meets its group's read at the
    // macro edge, where the read takes the group and masks the write
    // enable.
    logic [GROUPS-1:0] write_bank;
    logic [7:0]        write_addr_q;
    logic [6:0]        read_row_first;
    logic [6:0]        read_row_second;
    logic [GROUPS-1:0] read_select [LANES];
    logic [GROUPS-1:0] bank_ce;
    logic [GROUPS-1:0] bank_we;
    logic [7:0]        bank_addr [GROUPS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_first_q <= '0;
            read_second  <= '0;
            write_bank   <= '0;
            for (int l = 0; l < LANES; l++) begin
                read_select[l] <= '0;
            end
        end else begin
            read_first_q <= read_first;
            read_second  <= read_first_q;
            for (int l = 0; l < LANES; l++) begin
                read_select[l] <= read_first_q | read_second;
            end
            for (int g = 0; g < GROUPS; g++) begin
                write_bank[g] <= write_ready && write_group == 2'(g);
            end
        end
    end

    always_ff @(posedge clk) begin
        read_row_first  <= read_slot[8:2];
        read_row_second <= read_row_first;
        write_addr_q    <= {write_seq[8:2], fetch_pos[0]};
    end

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            bank_ce[g] = read_first_q[g] || read_second[g] || write_bank[g];
            bank_we[g] = write_bank[g] && !read_first_q[g];
            if (read_first_q[g]) begin
                bank_addr[g] = {read_row_first, 1'b0};
            end else if (read_second[g]) begin
                bank_addr[g] = {read_row_second, 1'b1};
            end else begin
                bank_addr[g] = write_addr_q;
            end
        end
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------
    // The crossing output is registered once before the macros, so each
    // write lands one edge after its data is loaded.
    logic [1023:0] write_data;
    logic [255:0]  bank_rdata [GROUPS][SLICES];

    always_ff @(posedge clk) begin
        write_data <= rd_data;
    end

    for (genvar G = 0; G < GROUPS; G++) begin : g_group
        for (genvar S = 0; S < SLICES; S++) begin : g_slice
            replay_ram u_ram (
                .clk   (clk),
                .ce    (bank_ce[G]),
                .we    (bank_we[G]),
                .addr  (bank_addr[G]),
                .wdata (write_data[256*S +: 256]),
                .rdata (bank_rdata[G][S])
            );
        end
    end

    // ------------------------------------------------------------------
    // Read register and framer outputs
    // ------------------------------------------------------------------
    // Only the group read at the last macro edge is selected, so the
    // register holds zero otherwise, which is also the restart payload.
    // The select is kept once per 64-bit lane, so that each copy drives
    // one lane of the read muxes near its own slice of macros.
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            tx_data[64*l +: 64] <= ({64{read_select[l][0]}} & bank_rdata[0][l/4][64*(l%4) +: 64])
                                 | ({64{read_select[l][1]}} & bank_rdata[1][l/4][64*(l%4) +: 64])
                                 | ({64{read_select[l][2]}} & bank_rdata[2][l/4][64*(l%4) +: 64])
                                 | ({64{read_select[l][3]}} & bank_rdata[3][l/4][64*(l%4) +: 64]);
        end
    end

    logic        issue_valid_q;
    logic [11:0] issue_seq_q;
    logic [1:0]  issue_kind_q;
    logic        issue_replay_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid_q <= 1'b0;
            tx_valid      <= 1'b0;
            tx_half       <= 1'b0;
        end else begin
            issue_valid_q <= tx_issue;
            if (issue_valid_q) begin
                tx_valid <= 1'b1;
                tx_half  <= 1'b0;
            end else begin
                tx_valid <= tx_valid && !tx_half;
                tx_half  <= tx_valid && !tx_half;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tx_issue) begin
            issue_seq_q    <= issue_seq;
            issue_kind_q   <= issue_kind;
            issue_replay_q <= issue_replay;
        end
        if (issue_valid_q) begin
            tx_seq    <= issue_seq_q;
            tx_kind   <= issue_kind_q;
            tx_replay <= issue_replay_q;
        end
    end

endmodule
