// ----------------------------------------------------------------------
// four_state_tb.sv
// Unknown values on control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam real CORE_PERIOD = 0.6779;
    localparam real NRX_PERIOD  = 1.0;
    localparam real LTX_PERIOD  = 0.8888;
    localparam real RING_PERIOD = 10.0;

    // The checks start once every domain has seen a few edges of its reset.
    localparam real RESET_LENGTH = 200.0;
    localparam real CHECK_START  = 100.0;

    // The first restart flit leaves after 2048 core cycles (1.39 us).
    localparam real RUN_LENGTH   = 2600.0;

    localparam logic [7:0] RING_NODE_ID = 8'h10;
    localparam int         REPORT_LIMIT = 5;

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

    // ------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------
    // Outputs are sampled at the falling edge of their own clock, half a
    // period after the registers have moved.

    bit checking = 1'b0;
    int failures = 0;

    int unknown_count [string];
    int high_count    [string];

    function automatic void expect_known(string name, logic [1023:0] value, bit known);
        if (known) begin
            return;
        end
        if (!unknown_count.exists(name)) begin
            unknown_count[name] = 0;
        end
        unknown_count[name]++;
        failures++;
        if (unknown_count[name] <= REPORT_LIMIT) begin
            $display("four-state: %0t ps: %s is unknown (%0h)", $time, name, value);
        end
    endfunction

    function automatic void count_high(string name);
        if (!high_count.exists(name)) begin
            high_count[name] = 0;
        end
        high_count[name]++;
    endfunction

    always @(negedge clk_core) begin
        if (checking) begin
            expect_known("sib_ack_ready", sib_ack_ready, !$isunknown(sib_ack_ready));
            expect_known("sib_native_valid", sib_native_valid, !$isunknown(sib_native_valid));
            if (sib_native_valid === 1'b1) begin
                count_high("sib_native_valid");
                expect_known("sib_native_data", sib_native_data, !$isunknown(sib_native_data));
            end
            if (sib_ack_ready === 1'b1) begin
                count_high("sib_ack_ready");
            end
        end
    end

    always @(negedge clk_ltx) begin
        if (checking) begin
            expect_known("ltx_valid", ltx_valid, !$isunknown(ltx_valid));
            if (ltx_valid === 1'b1) begin
                count_high("ltx_valid");
                expect_known("ltx_data", ltx_data, !$isunknown(ltx_data));
            end
        end
    end

    always @(negedge clk_ring) begin
        if (checking) begin
            expect_known("ring_out_frame", ring_out_frame, !$isunknown(ring_out_frame));
            if (ring_out_frame === 1'b1) begin
                count_high("ring_out_frame");
                expect_known("ring_out_data", ring_out_data, !$isunknown(ring_out_data));
            end
        end
    end

    // ------------------------------------------------------------------
    // Ring read of BLOCK_ID
    // ------------------------------------------------------------------

    task automatic send_ring_read(logic [7:0] address);
        logic [7:0] frame [7];
        frame = '{RING_NODE_ID, 8'h00, address, 8'h00, 8'h00, 8'h00, 8'h00};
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

    initial begin
        #(CHECK_START);
        checking = 1'b1;
        #(RESET_LENGTH - CHECK_START);
        rst_core_n = 1'b1;
        rst_nrx_n  = 1'b1;
        rst_ltx_n  = 1'b1;
        rst_ring_n = 1'b1;

        #(300.0);
        send_ring_read(8'h00);

        #(RUN_LENGTH - 300.0 - 9 * RING_PERIOD);
        checking = 1'b0;

        foreach (unknown_count[name]) begin
            $display("four-state: %s unknown at %0d samples", name, unknown_count[name]);
        end
        foreach (high_count[name]) begin
            $display("four-state: %s high at %0d samples", name, high_count[name]);
        end
        check_seen("sib_ack_ready");
        check_seen("sib_native_valid");
        check_seen("ltx_valid");
        check_seen("ring_out_frame");

        if (failures != 0) begin
            $display("four-state: fail, %0d unknown or missing samples", failures);
            $fatal(1);
        end else begin
            $display("four-state: pass, checked from %0.0f ns to %0.0f ns", CHECK_START, $realtime);
        end
        $finish;
    end

    // A valid that never rose leaves its data unchecked, which fails too.
    function automatic void check_seen(string name);
        if (!high_count.exists(name)) begin
            failures++;
            $display("four-state: %s never high, so its data went unchecked", name);
        end
    endfunction

endmodule
