// ----------------------------------------------------------------------
// latency_tb.sv
// NAK and replay read latencies at internal probes
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module latency_tb;

    import flit_codes_pkg::*;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam real CORE_PERIOD = 0.6779;
    localparam real NRX_PERIOD  = 1.0;
    localparam real LTX_PERIOD  = 0.8888;
    localparam real RING_PERIOD = 10.0;
    localparam real DRIVE_DELAY = 0.1;

    localparam int NAK_LIMIT   = 9;
    localparam int READ_CYCLES = 1;

    localparam int          FLITS     = 24;
    localparam logic [63:0] FLIT_SEED = 64'h0000_0000_0000_1A7E;

    localparam int  QUIET_CYCLES = 32;
    localparam int  EVENT_CYCLES = 64;
    localparam real STEP_LIMIT   = 4000.0;
    localparam real RUN_LIMIT    = 20000.0;

    localparam logic [7:0] RING_NODE_ID       = 8'h10;
    localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h02;

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------

    logic          clk_core = 1'b0;
    logic          clk_nrx  = 1'b0;
    logic          clk_ltx  = 1'b0;
    logic          clk_ring = 1'b0;
    logic          tclk     = 1'b0;

    logic          rst_core_n = 1'b0;
    logic          rst_nrx_n  = 1'b0;
    logic          rst_ltx_n  = 1'b0;
    logic          rst_ring_n = 1'b0;

    logic [1023:0] nrx_data         = '0;
    logic          nrx_flit_start   = 1'b0;
    logic          nrx_valid        = 1'b0;
    logic [1023:0] ltx_data;
    logic          ltx_valid;
    logic          sib_ack_valid    = 1'b0;
    logic          sib_ack_ready;
    logic [63:0]   sib_ack_data     = '0;
    logic          sib_native_valid;
    logic          sib_native_ready = 1'b1;
    logic [31:0]   sib_native_data;
    logic [7:0]    ring_in_data     = '0;
    logic          ring_in_frame    = 1'b0;
    logic [7:0]    ring_out_data;
    logic          ring_out_frame;
    logic          test_mode        = 1'b0;
    logic          scan_en          = 1'b0;
    logic [31:0]   scan_in          = '0;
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

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    always #(CORE_PERIOD / 2) clk_core = !clk_core;
    always #(NRX_PERIOD / 2)  clk_nrx  = !clk_nrx;
    always #(LTX_PERIOD / 2)  clk_ltx  = !clk_ltx;
    always #(RING_PERIOD / 2) clk_ring = !clk_ring;

    longint core_edge = 0;

    always @(posedge clk_core) begin
        core_edge++;
    end

    // ------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------
    // The replay macros of one bank group share their enable and address,
    // so slice 0 stands for its group. The line crossing is probed at the
    // pins of all 16 macros.

    logic [3:0]    replay_enable;
    logic [3:0]    replay_write;
    logic [7:0]    replay_address [4];
    logic [15:0]   line_enable;
    logic [1023:0] line_data;
    logic [1023:0] read_register;

    for (genvar group = 0; group < 4; group++) begin : g_replay_probe
        assign replay_enable[group]  = dut.u_replay_buffer.g_group[group].g_slice[0].u_ram.u_macro.ce_in;
        assign replay_write[group]   = dut.u_replay_buffer.g_group[group].g_slice[0].u_ram.u_macro.we_in;
        assign replay_address[group] = dut.u_replay_buffer.g_group[group].g_slice[0].u_ram.u_macro.addr_in;
    end

    for (genvar slice = 0; slice < 16; slice++) begin : g_line_probe
        assign line_enable[slice]          = dut.u_line_fifo.g_slice[slice].u_ram.u_macro.wen_in;
        assign line_data[64*slice +: 64]   = dut.u_line_fifo.g_slice[slice].u_ram.u_macro.wdata_in;
    end

    assign read_register = dut.u_replay_buffer.tx_data;

    // ------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------

    int failures = 0;

    function automatic void fail(string text);
        failures++;
        $display("latency: fail, %s", text);
    endfunction

    task automatic finish_run();
        if (failures != 0) begin
            $display("latency: fail, %0d finding%s", failures, failures == 1 ? "" : "s");
            $fatal(1);
        end
        $display("latency: pass");
        $finish;
    endtask

    initial begin
        #(RUN_LIMIT);
        fail($sformatf("watchdog at %0.1f ns", $realtime));
        finish_run();
    end

    // ------------------------------------------------------------------
    // Flits
    // ------------------------------------------------------------------

    native_flit_t flits [FLITS];

    // Half 0 of an extended flit as the framer hands it on: the header,
    // then native bytes 0 to 123
    function automatic logic [1023:0] first_chunk(int index, bit replay);
        return {flits[index][991:0], make_header(KIND_DATA, replay, 12'(index))};
    endfunction

    // Chunk blocks from 0 at beat blocks from position
    function automatic bit chunk_at(logic [1023:0] beat, logic [1023:0] chunk, int position);
        logic [1023:0] mask;
        mask = {1024{1'b1}} >> (128 * position);
        return (beat >> (128 * position)) === (chunk & mask);
    endfunction

    // ------------------------------------------------------------------
    // Native sender
    // ------------------------------------------------------------------

    int send_next   = 0;
    int send_end    = 0;
    bit send_second = 1'b0;

    always @(posedge clk_nrx) begin
        #(DRIVE_DELAY);
        if (send_next < send_end) begin
            nrx_valid      = 1'b1;
            nrx_flit_start = !send_second;
            nrx_data       = send_second ? flits[send_next][2047:1024] : flits[send_next][1023:0];
            if (send_second) begin
                send_next++;
            end
            send_second = !send_second;
        end else begin
            nrx_valid      = 1'b0;
            nrx_flit_start = 1'b0;
            nrx_data       = '0;
        end
    end

    // Native NAK after reset
    bit         native_nak_seen = 1'b0;
    logic [9:0] native_nak_seq;

    always @(negedge clk_core) begin
        if (sib_native_valid === 1'b1 && sib_native_ready === 1'b1 && sib_native_data[16] === 1'b1
            && !native_nak_seen) begin
            native_nak_seen = 1'b1;
            native_nak_seq  = sib_native_data[9:0];
        end
    end

    // ------------------------------------------------------------------
    // Line crossing writes
    // ------------------------------------------------------------------
    // Every write is searched for the restart header and for the first
    // chunk of each new flit, so that extended sequence n is known to
    // carry native flit n.

    bit restart_seen = 1'b0;
    bit sent_new [FLITS];

    always @(negedge clk_core) begin
        logic [31:0] header;
        int          index;

        if (line_enable === 16'hFFFF) begin
            for (int position = 0; position < 8; position++) begin
                header = line_data[128*position +: 32];
                if (header === make_header(KIND_RESTART, 1'b0, 12'd0)) begin
                    restart_seen = 1'b1;
                end
                index = int'({header[3:0], header[15:8]});
                if (index < FLITS && header === make_header(KIND_DATA, 1'b0, 12'(index))
                    && chunk_at(line_data, first_chunk(index, 1'b0), position)) begin
                    sent_new[index] = 1'b1;
                end
            end
        end else if (line_enable !== 16'h0000) begin
            fail($sformatf("line crossing write enables %04h at core edge %0d", line_enable, core_edge + 1));
        end
    end

    // ------------------------------------------------------------------
    // Quiet core
    // ------------------------------------------------------------------
    // No flit in flight, no bank access, no crossing read or write and no
    // NAK bit set

    int quiet_cycles = 0;

    always @(negedge clk_core) begin
        if (dut.tx_issue === 1'b0 && dut.tx_valid === 1'b0 && dut.fr_valid === 1'b0
            && dut.u_line_gearbox.tail_valid === 1'b0 && replay_enable === 4'h0
            && line_enable === 16'h0000 && dut.ingress_rd_en === 1'b0
            && dut.u_window_control.nak_bitmap === '0) begin
            quiet_cycles++;
        end else begin
            quiet_cycles = 0;
        end
    end

    // ------------------------------------------------------------------
    // NAK measurement
    // ------------------------------------------------------------------
    // Events are sampled at the falling edge before the rising edge that
    // takes them and carry that edge's number. The read register is
    // sampled after the edge that loaded it. Up to eight NAKs can be in
    // flight together, each with its own slot.

    localparam int SLOTS = 8;

    typedef struct {
        bit            active;
        logic [11:0]   seq;
        logic [63:0]   message;
        logic [1023:0] half;
        logic [1023:0] chunk;
        longint        ack_edge;
        longint        bitmap_edge;
        longint        issue_edge;
        longint        read_edge;
        longint        register_edge;
        longint        framer_edge;
        longint        gearbox_edge;
        longint        line_edge;
        int            position;
        int            issues;
    } target_t;

    target_t targets [SLOTS];
    int      other_accesses;
    bit      measuring = 1'b0;

    function automatic bit target_access(int group, logic [7:0] address);
        foreach (targets[slot]) begin
            if (targets[slot].active && group == int'(targets[slot].seq[1:0])
                && address[7:1] == targets[slot].seq[8:2]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    always @(negedge clk_core) begin
        longint     edge_taken;
        bit         own_issue;
        logic [1:0] group;
        logic [6:0] row;

        edge_taken = core_edge + 1;

        // Competing issues and bank accesses
        if (measuring) begin
            if (dut.tx_issue === 1'b1) begin
                own_issue = 1'b0;
                foreach (targets[slot]) begin
                    if (targets[slot].active && dut.issue_seq === targets[slot].seq) begin
                        targets[slot].issues++;
                        own_issue = 1'b1;
                    end
                end
                if (!own_issue) begin
                    other_accesses++;
                end
            end
            for (int other = 0; other < 4; other++) begin
                if (replay_write[other] !== 1'b0
                    || (replay_enable[other] !== 1'b0 && !target_access(other, replay_address[other]))) begin
                    other_accesses++;
                end
            end
        end

        foreach (targets[slot]) begin
            group = targets[slot].seq[1:0];
            row   = targets[slot].seq[8:2];
            if (targets[slot].active) begin
                if (targets[slot].ack_edge < 0 && sib_ack_valid === 1'b1 && sib_ack_ready === 1'b1
                    && sib_ack_data === targets[slot].message) begin
                    targets[slot].ack_edge = edge_taken;
                end

                if (targets[slot].ack_edge >= 0) begin
                    // Stages between, for the table of the NAK path
                    if (targets[slot].bitmap_edge < 0
                        && dut.u_window_control.nak_bitmap[targets[slot].seq % $bits(dut.u_window_control.nak_bitmap)] === 1'b1) begin
                        targets[slot].bitmap_edge = core_edge;
                    end
                    if (targets[slot].issue_edge < 0 && dut.tx_issue === 1'b1
                        && dut.issue_seq === targets[slot].seq) begin
                        targets[slot].issue_edge = core_edge;
                    end
                    if (targets[slot].framer_edge < 0 && dut.fr_valid === 1'b1 && dut.fr_second === 1'b0
                        && dut.fr_data === targets[slot].chunk) begin
                        targets[slot].framer_edge = core_edge;
                    end
                    if (targets[slot].gearbox_edge < 0 && dut.u_line_gearbox.beat_valid === 1'b1) begin
                        for (int position = 0; position < 8; position++) begin
                            if (chunk_at(dut.line_wr_data, targets[slot].chunk, position)) begin
                                targets[slot].gearbox_edge = core_edge;
                            end
                        end
                    end

                    // Macro read of half 0
                    if (targets[slot].read_edge < 0 && replay_enable[group] === 1'b1
                        && replay_write[group] === 1'b0 && replay_address[group] === {row, 1'b0}) begin
                        targets[slot].read_edge = edge_taken;
                    end

                    // Read register after the bank-group mux
                    if (targets[slot].read_edge >= 0 && targets[slot].register_edge < 0
                        && core_edge >= targets[slot].read_edge && read_register === targets[slot].half) begin
                        targets[slot].register_edge = core_edge;
                    end

                    // First beat that carries the replayed flit
                    if (line_enable === 16'hFFFF) begin
                        for (int position = 0; position < 8; position++) begin
                            if (targets[slot].line_edge < 0
                                && chunk_at(line_data, targets[slot].chunk, position)) begin
                                targets[slot].line_edge = edge_taken;
                                targets[slot].position  = position;
                            end
                        end
                    end
                end
            end
        end
    end

    task automatic wait_quiet();
        real start;
        start = $realtime;
        while (quiet_cycles < QUIET_CYCLES && $realtime - start < STEP_LIMIT) begin
            @(posedge clk_core);
        end
        if (quiet_cycles < QUIET_CYCLES) begin
            fail($sformatf("no quiet interval of %0d core cycles within %0.0f ns", QUIET_CYCLES, STEP_LIMIT));
            finish_run();
        end
    endtask

    function automatic bit targets_done(int count);
        for (int slot = 0; slot < count; slot++) begin
            if (targets[slot].line_edge < 0 || targets[slot].register_edge < 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Edge number counted from the edge that takes the message, as 1,
    // and 0 for a stage that was not seen
    function automatic int stage(longint edge_seen, int slot);
        return edge_seen < 0 ? 0 : int'(edge_seen - targets[slot].ack_edge) + 1;
    endfunction

    int nak_worst  = 0;
    int read_worst = 0;
    int read_best  = 1 << 30;

    // Messages are taken gap core cycles apart, so gap is at least 2
    task automatic measure_naks(input logic [11:0] seqs [$], input int gap);
        int    nak_cycles;
        int    read_cycles;
        string follows;

        wait_quiet();

        foreach (seqs[slot]) begin
            targets[slot].seq           = seqs[slot];
            targets[slot].message       = {32'd0, seqs[slot], 1'b1, 1'b0, 5'd0, 1'b0, 12'd0};
            targets[slot].half          = flits[seqs[slot]][1023:0];
            targets[slot].chunk         = first_chunk(int'(seqs[slot]), 1'b1);
            targets[slot].ack_edge      = -1;
            targets[slot].bitmap_edge   = -1;
            targets[slot].issue_edge    = -1;
            targets[slot].read_edge     = -1;
            targets[slot].register_edge = -1;
            targets[slot].framer_edge   = -1;
            targets[slot].gearbox_edge  = -1;
            targets[slot].line_edge     = -1;
            targets[slot].position      = -1;
            targets[slot].issues        = 0;
            targets[slot].active        = 1'b1;
        end
        other_accesses = 0;
        measuring      = 1'b1;

        foreach (seqs[slot]) begin
            @(posedge clk_core);
            #(DRIVE_DELAY);
            sib_ack_valid = 1'b1;
            sib_ack_data  = targets[slot].message;
            @(posedge clk_core);
            #(DRIVE_DELAY);
            sib_ack_valid = 1'b0;
            sib_ack_data  = '0;
            repeat (gap - 2) @(posedge clk_core);
        end

        repeat (EVENT_CYCLES) begin
            if (!targets_done(seqs.size())) begin
                @(posedge clk_core);
            end
        end
        measuring = 1'b0;
        foreach (targets[slot]) begin
            targets[slot].active = 1'b0;
        end

        if (other_accesses != 0) begin
            fail($sformatf("seq %0d: %0d competing issues or bank accesses, so the measurement is void",
                           seqs[0], other_accesses));
        end

        foreach (seqs[slot]) begin
            follows = slot == 0 ? "" : $sformatf(", %0d cycles behind seq %0d", gap, seqs[slot-1]);
            if (targets[slot].ack_edge < 0) begin
                fail($sformatf("seq %0d: NAK message never taken", seqs[slot]));
                continue;
            end
            if (targets[slot].read_edge < 0 || targets[slot].register_edge < 0 || targets[slot].line_edge < 0) begin
                fail($sformatf("seq %0d: taken at core edge %0d, but within %0d core cycles no %s", seqs[slot],
                               targets[slot].ack_edge, EVENT_CYCLES,
                               targets[slot].read_edge < 0     ? "macro read of half 0"
                             : targets[slot].register_edge < 0 ? "half 0 in the read register"
                                                               : "replayed beat in the line crossing"));
                continue;
            end
            if (targets[slot].issues != 1) begin
                fail($sformatf("seq %0d: issued %0d times", seqs[slot], targets[slot].issues));
            end

            nak_cycles  = int'(targets[slot].line_edge - targets[slot].ack_edge) + 1;
            read_cycles = int'(targets[slot].register_edge - targets[slot].read_edge);
            $display("latency: seq %0d (group %0d, row %0d%s): NAK taken at core edge %0d, line crossing write at block %0d",
                     seqs[slot], seqs[slot][1:0], seqs[slot][8:2], follows, targets[slot].ack_edge,
                     targets[slot].position);
            $display("latency: seq %0d: edges bitmap %0d, issue %0d, macro read %0d, read register %0d, framer %0d, gearbox %0d, line crossing %0d",
                     seqs[slot], stage(targets[slot].bitmap_edge, slot), stage(targets[slot].issue_edge, slot),
                     stage(targets[slot].read_edge, slot), stage(targets[slot].register_edge, slot),
                     stage(targets[slot].framer_edge, slot), stage(targets[slot].gearbox_edge, slot),
                     stage(targets[slot].line_edge, slot));
            $display("latency: seq %0d: nak_to_line_crossing %0d, replay_read %0d core cycles", seqs[slot],
                     nak_cycles, read_cycles);

            nak_worst  = nak_cycles > nak_worst ? nak_cycles : nak_worst;
            read_worst = read_cycles > read_worst ? read_cycles : read_worst;
            read_best  = read_cycles < read_best ? read_cycles : read_best;
        end
    endtask

    // ------------------------------------------------------------------
    // Register ring write
    // ------------------------------------------------------------------

    task automatic ring_write(logic [7:0] address, logic [31:0] value);
        logic [7:0] frame [7];
        frame = '{RING_NODE_ID, 8'h01, address, value[7:0], value[15:8], value[23:16], value[31:24]};
        foreach (frame[index]) begin
            @(negedge clk_ring);
            ring_in_frame = 1'b1;
            ring_in_data  = frame[index];
        end
        @(negedge clk_ring);
        ring_in_frame = 1'b0;
        ring_in_data  = '0;
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    real step_start;

    task automatic step_failed(input string what);
        fail($sformatf("%s not seen within %0.0f ns", what, STEP_LIMIT));
        finish_run();
    endtask

    function automatic bit every_flit_sent();
        foreach (sent_new[index]) begin
            if (!sent_new[index]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    initial begin
        init_tables();
        for (int index = 0; index < FLITS; index++) begin
            flits[index]    = make_native(64'(index), 1'b1, FLIT_SEED);
            sent_new[index] = 1'b0;
        end

        // Power-up
        #(100.0);
        rst_ring_n = 1'b1;
        #(3.1);
        rst_ltx_n  = 1'b1;
        #(2.9);
        rst_nrx_n  = 1'b1;
        #(1.7);
        rst_core_n = 1'b1;

        // The replay timer is switched off, so that no go-back competes
        // with the measured replays.
        #(200.0);
        ring_write(REG_REPLAY_TIMEOUT, 32'd0);
        repeat (20) @(posedge clk_ring);
        if (dut.replay_timeout !== 16'd0) begin
            fail($sformatf("REPLAY_TIMEOUT is %0h after its ring write", dut.replay_timeout));
            finish_run();
        end

        // Native flits from the sequence after the one the native NAK names
        step_start = $realtime;
        while (!native_nak_seen && $realtime - step_start < STEP_LIMIT) begin
            @(posedge clk_core);
        end
        if (!native_nak_seen) begin
            step_failed("native NAK after reset");
        end
        if (native_nak_seq !== 10'd1023) begin
            fail($sformatf("native NAK names %0d, expected 1023", native_nak_seq));
            finish_run();
        end
        send_end = FLITS;

        // Restart handshake
        step_start = $realtime;
        while (!restart_seen && $realtime - step_start < STEP_LIMIT) begin
            @(posedge clk_core);
        end
        if (!restart_seen) begin
            step_failed("restart flit in the line crossing");
        end
        @(posedge clk_core);
        #(DRIVE_DELAY);
        sib_ack_valid = 1'b1;
        sib_ack_data  = 64'd1 << 18;
        @(posedge clk_core);
        #(DRIVE_DELAY);
        sib_ack_valid = 1'b0;
        sib_ack_data  = '0;
        repeat (8) @(posedge clk_core);
        if (dut.restart_pending !== 1'b0) begin
            step_failed("end of the restart");
        end

        // Every flit sent once as new
        step_start = $realtime;
        while (!every_flit_sent() && $realtime - step_start < STEP_LIMIT) begin
            @(posedge clk_core);
        end
        if (!every_flit_sent()) begin
            foreach (sent_new[index]) begin
                if (!sent_new[index]) begin
                    fail($sformatf("new flit %0d never written into the line crossing", index));
                end
            end
            finish_run();
        end
        $display("latency: %0d new flits in the line crossing by %0.1f ns", FLITS, $realtime);

        // One NAK at a time, two in each bank group on different rows
        measure_naks('{12'd4}, 2);
        measure_naks('{12'd9}, 2);
        measure_naks('{12'd14}, 2);
        measure_naks('{12'd19}, 2);
        measure_naks('{12'd0}, 2);
        measure_naks('{12'd21}, 2);
        measure_naks('{12'd6}, 2);
        measure_naks('{12'd23}, 2);

        // Pairs, and a train at the scheduler's full rate of one flit per
        // two cycles, place each later header behind the earlier flits in
        // the gearbox, at blocks 1 to 7 of its beat
        measure_naks('{12'd8, 12'd13}, 3);
        measure_naks('{12'd16, 12'd11}, 4);
        measure_naks('{12'd1, 12'd2, 12'd3, 12'd5, 12'd10, 12'd15, 12'd20, 12'd22}, 2);

        if (nak_worst == 0) begin
            fail("no NAK measured");
        end else begin
            $display("latency: nak_to_line_crossing %0d core cycles", nak_worst);
            $display("latency: replay_read %0d core cycles", read_worst);
            assert (nak_worst <= NAK_LIMIT)
                else fail($sformatf("nak_to_line_crossing %0d core cycles exceeds %0d", nak_worst, NAK_LIMIT));
            assert (read_worst == READ_CYCLES && read_best == READ_CYCLES)
                else fail($sformatf("replay_read %0d to %0d core cycles, %0d required", read_best, read_worst,
                                    READ_CYCLES));
        end
        finish_run();
    end

endmodule
