// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Flush test of every scan chain in shift mode
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    import scan_chain_table_pkg::*;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam real TCLK_PERIOD = 5.0;
    localparam int  FLUSH_BITS  = 160;

    function automatic int longest_chain();
        int longest = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
        end
        return longest;
    endfunction

    localparam int SHIFT_CYCLES = longest_chain() + FLUSH_BITS;

    // ------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------
    // Every domain runs on tclk. The resets reach the registers directly
    // in test mode and stay released, and the functional inputs are held.

    logic          tclk = 1'b0;
    logic [31:0]   scan_in = '0;
    logic [31:0]   scan_out;
    logic [1023:0] ltx_data;
    logic          ltx_valid;
    logic          sib_ack_ready;
    logic          sib_native_valid;
    logic [31:0]   sib_native_data;
    logic [7:0]    ring_out_data;
    logic          ring_out_frame;

    replay_egress dut (
        .clk_core         (1'b0),
        .clk_nrx          (1'b0),
        .clk_ltx          (1'b0),
        .clk_ring         (1'b0),
        .tclk             (tclk),
        .rst_core_n       (1'b1),
        .rst_nrx_n        (1'b1),
        .rst_ltx_n        (1'b1),
        .rst_ring_n       (1'b1),
        .nrx_data         ('0),
        .nrx_flit_start   (1'b0),
        .nrx_valid        (1'b0),
        .ltx_data         (ltx_data),
        .ltx_valid        (ltx_valid),
        .sib_ack_valid    (1'b0),
        .sib_ack_ready    (sib_ack_ready),
        .sib_ack_data     ('0),
        .sib_native_valid (sib_native_valid),
        .sib_native_ready (1'b0),
        .sib_native_data  (sib_native_data),
        .ring_in_data     ('0),
        .ring_in_frame    (1'b0),
        .ring_out_data    (ring_out_data),
        .ring_out_frame   (ring_out_frame),
        .test_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    always #(TCLK_PERIOD / 2) tclk = !tclk;

    // ------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------
    // Each chain gets its own sequence: the 0011 flush, then bits of a
    // 32-bit LFSR seeded by the chain number, so that a chain shorter or
    // longer than listed cannot line up with its own pattern.

    bit pattern [CHAIN_COUNT][SHIFT_CYCLES];

    function automatic void make_patterns();
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            automatic logic [31:0] state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
                if (cycle < 8) begin
                    pattern[chain][cycle] = cycle[1];
                end else begin
                    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                    pattern[chain][cycle] = state[0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------
    // The first bit is applied before the first rising edge and the next
    // ones at each falling edge. After rising edge n, scan_out shows the
    // bit applied before edge n - length + 1, and is unknown before that
    // because the registers start unknown.

    int first_known [CHAIN_COUNT];
    int mismatches  [CHAIN_COUNT];
    int compared    [CHAIN_COUNT];

    initial begin
        automatic int failures = 0;

        make_patterns();
        foreach (first_known[chain]) begin
            first_known[chain] = -1;
            mismatches[chain]  = 0;
            compared[chain]    = 0;
        end

        for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
            if (cycle > 0) begin
                @(negedge tclk);
                for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                    automatic int applied = cycle - CHAIN_LENGTH[chain];
                    if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
                        first_known[chain] = cycle;
                    end
                    if (applied >= 0 && applied < SHIFT_CYCLES) begin
                        compared[chain]++;
                        if (scan_out[chain] !== (pattern[chain][applied] ^ CHAIN_INVERTED[chain])) begin
                            if (mismatches[chain] < 3) begin
                                $display("scan-shift: chain %0d edge %0d: scan_out %b, expected %b",
                                         chain, cycle, scan_out[chain],
                                         pattern[chain][applied] ^ CHAIN_INVERTED[chain]);
                            end
                            mismatches[chain]++;
                        end
                    end
                end
            end
            if (cycle < SHIFT_CYCLES) begin
                for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                    scan_in[chain] = pattern[chain][cycle];
                end
            end
        end

        // ------------------------------------------------------------------
        // Report
        // ------------------------------------------------------------------

        $display("scan-shift: chain  domain  length  inverted  first known  compared  mismatches  result");
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            automatic bit passed = mismatches[chain] == 0
                      && compared[chain] >= FLUSH_BITS
                      && first_known[chain] == CHAIN_LENGTH[chain];
            failures += !passed;
            $display("scan-shift: %5d  %6s  %6d  %8s  %11d  %8d  %10d  %s",
                     chain, CHAIN_DOMAIN[chain], CHAIN_LENGTH[chain],
                     CHAIN_INVERTED[chain] ? "yes" : "no", first_known[chain],
                     compared[chain], mismatches[chain], passed ? "pass" : "FAIL");
        end
        if (failures != 0) begin
            $display("scan-shift: fail, %0d of %0d chains", failures, CHAIN_COUNT);
            $fatal(1);
        end
        $display("scan-shift: pass, %0d chains flushed in %0d shift cycles", CHAIN_COUNT, SHIFT_CYCLES);
        $finish;
    end

endmodule
