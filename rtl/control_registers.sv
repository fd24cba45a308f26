// ----------------------------------------------------------------------
// control_registers.sv
// Core register file, counters and ring access
// ----------------------------------------------------------------------

module control_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,

    // Register access from the ring
    input  logic        req_toggle,
    input  logic        req_write,
    input  logic [7:0]  req_addr,
    input  logic [31:0] req_wdata,
    output logic        ack_toggle,
    output logic [31:0] ack_rdata,

    // Events
    input  logic        ev_tx_new,
    input  logic        ev_tx_selective,
    input  logic        ev_tx_timer,
    input  logic        ev_timer_expiry,
    input  logic        ev_nak_accepted,
    input  logic        ev_ack_ignored,
    input  logic        ev_native_nak,
    input  logic        ev_restart_done,

    // Status
    input  logic [11:0] next_seq,
    input  logic [11:0] oldest_seq,
    input  logic [9:0]  window_count,
    input  logic        restart_pending,
    input  logic [9:0]  confirmed_seq,

    // Native receive counters, Gray coded in clk_nrx
    input  logic [15:0] nrx_fec_corrected_gray,
    input  logic [15:0] nrx_fec_uncorrectable_gray,
    input  logic [15:0] nrx_crc_errors_gray,
    input  logic [15:0] nrx_drops_gray,
    input  logic [15:0] nrx_nop_flits_gray,
    input  logic [15:0] nrx_duplicates_gray,

    // Settings
    output logic [15:0] replay_timeout
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------
    localparam logic [7:0] ADDR_BLOCK_ID              = 8'h00;
    localparam logic [7:0] ADDR_SCRATCH               = 8'h01;
    localparam logic [7:0] ADDR_REPLAY_TIMEOUT        = 8'h02;
    localparam logic [7:0] ADDR_WINDOW_STATUS         = 8'h04;
    localparam logic [7:0] ADDR_WINDOW_COUNT          = 8'h05;
    localparam logic [7:0] ADDR_NATIVE_STATUS         = 8'h06;
    localparam logic [7:0] ADDR_TX_NEW_FLITS          = 8'h08;
    localparam logic [7:0] ADDR_TX_SELECTIVE_REPLAYS  = 8'h09;
    localparam logic [7:0] ADDR_TX_TIMER_REPLAYS      = 8'h0A;
    localparam logic [7:0] ADDR_TIMER_EXPIRIES        = 8'h0B;
    localparam logic [7:0] ADDR_NAKS_ACCEPTED         = 8'h0C;
    localparam logic [7:0] ADDR_ACKS_IGNORED          = 8'h0D;
    localparam logic [7:0] ADDR_NATIVE_NAKS_SENT      = 8'h0E;
    localparam logic [7:0] ADDR_FLITS_LOST_AT_RESET   = 8'h0F;
    localparam logic [7:0] ADDR_NRX_FEC_CORRECTED     = 8'h10;
    localparam logic [7:0] ADDR_NRX_FEC_UNCORRECTABLE = 8'h11;
    localparam logic [7:0] ADDR_NRX_CRC_ERRORS        = 8'h12;
    localparam logic [7:0] ADDR_NRX_DROPS             = 8'h13;
    localparam logic [7:0] ADDR_NRX_NOP_FLITS         = 8'h14;
    localparam logic [7:0] ADDR_NRX_DUPLICATES        = 8'h15;
    localparam logic [7:0] ADDR_RESTARTS              = 8'h16;

    localparam logic [31:0] BLOCK_ID               = 32'h5245_0001;
    localparam logic [15:0] REPLAY_TIMEOUT_DEFAULT = 16'h0800;

    localparam int CORE_COUNTERS = 8;
    localparam int NRX_COUNTERS  = 6;

    // ------------------------------------------------------------------
    // Ring state seen from the core
    // ------------------------------------------------------------------
    logic ring_running;
    logic request_seen;

    sync_cell u_sync_ring_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_rst_n),
        .q     (ring_running)
    );

    // Kept out of reset, so that the core leaves its own reset with the
    // ring's current toggle and never replays an old request
    sync_cell u_sync_request (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (req_toggle),
        .q     (request_seen)
    );

    // ------------------------------------------------------------------
    // Native receive counters
    // ------------------------------------------------------------------
    logic [15:0] nrx_gray      [NRX_COUNTERS];
    logic [15:0] nrx_gray_seen [NRX_COUNTERS];

    assign nrx_gray[0] = nrx_fec_corrected_gray;
    assign nrx_gray[1] = nrx_fec_uncorrectable_gray;
    assign nrx_gray[2] = nrx_crc_errors_gray;
    assign nrx_gray[3] = nrx_drops_gray;
    assign nrx_gray[4] = nrx_nop_flits_gray;
    assign nrx_gray[5] = nrx_duplicates_gray;

    for (genvar counter = 0; counter < NRX_COUNTERS; counter++) begin : g_nrx_counter
        for (genvar index = 0; index < 16; index++) begin : g_bit
            sync_cell u_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (nrx_gray[counter][index]),
                .q     (nrx_gray_seen[counter][index])
            );
        end
    end

    function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
        logic [15:0] binary;

        binary[15] = gray[15];
        for (int index = 14; index >= 0; index--) begin
            binary[index] = binary[index+1] ^ gray[index];
        end
        return binary;
    endfunction

    // ------------------------------------------------------------------
    // Core event counters
    // ------------------------------------------------------------------
    logic [CORE_COUNTERS-1:0] events;
    logic [15:0]              count_low  [CORE_COUNTERS];
    logic [15:0]              count_high [CORE_COUNTERS];
    logic [CORE_COUNTERS-1:0] count_low_full;
    logic [31:0]              core_count [CORE_COUNTERS];

    // Events are registered first, so that the 32-bit increments start
    // from a register and not late in the cycle of another unit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            events <= '0;
        end else begin
            events <= {ev_restart_done,
                       ev_native_nak,
                       ev_ack_ignored,
                       ev_nak_accepted,
                       ev_timer_expiry,
                       ev_tx_timer,
                       ev_tx_selective,
                       ev_tx_new};
        end
    end

    // Each counter is split in halves. The upper half counts on a flag
    // that marks a full lower half, so no carry runs through 32 bits.
    always_ff @(posedge clk) begin
        for (int counter = 0; counter < CORE_COUNTERS; counter++) begin
            if (!rst_n) begin
                count_low[counter]      <= '0;
                count_high[counter]     <= '0;
                count_low_full[counter] <= 1'b0;
            end else if (events[counter]) begin
                count_low[counter]      <= count_low[counter] + 16'd1;
                count_low_full[counter] <= count_low[counter] == 16'hFFFE;
                if (count_low_full[counter]) begin
                    count_high[counter] <= count_high[counter] + 16'd1;
                end
            end
        end
    end

    for (genvar counter = 0; counter < CORE_COUNTERS; counter++) begin : g_core_count
        assign core_count[counter] = {count_high[counter], count_low[counter]};
    end

    // ------------------------------------------------------------------
    // Flits lost at reset
    // ------------------------------------------------------------------
    // Captured at the first edge of a core reset, while window_count still
    // shows the flits held before it. The register itself is never reset.
    logic       reset_seen;
    logic [9:0] flits_lost;

    always_ff @(posedge clk) begin
        reset_seen <= !rst_n;
        if (!rst_n && !reset_seen) begin
            flits_lost <= window_count;
        end
    end

    // ------------------------------------------------------------------
    // Access pipeline
    // ------------------------------------------------------------------
    // The held request is taken one core cycle after its toggle is seen,
    // the register is read or written in the next, and the answer
    // toggles in the one after.
    logic        channel_reset;
    logic        request_taken;
    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic        result_valid;
    logic        result_gray;
    logic [31:0] result_value;
    logic [31:0] scratch;
    logic [31:0] read_value;
    logic        read_gray;

    assign channel_reset = !rst_n || !ring_running;

    always_ff @(posedge clk) begin
        if (channel_reset) begin
            request_taken <= request_seen;
            access_valid  <= 1'b0;
            access_write  <= 1'b0;
            access_addr   <= '0;
            access_wdata  <= '0;
        end else begin
            access_valid <= request_seen != request_taken;
            if (request_seen != request_taken) begin
                request_taken <= request_seen;
                access_write  <= req_write;
                access_addr   <= req_addr;
                access_wdata  <= req_wdata;
            end
        end
    end

    // Writable registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scratch        <= '0;
            replay_timeout <= REPLAY_TIMEOUT_DEFAULT;
        end else if (access_valid && access_write) begin
            if (access_addr == ADDR_SCRATCH) begin
                scratch <= access_wdata;
            end
            if (access_addr == ADDR_REPLAY_TIMEOUT) begin
                replay_timeout <= access_wdata[15:0];
            end
        end
    end

    // Read multiplexer
    always_comb begin
        read_value = '0;
        read_gray  = 1'b0;
        case (access_addr)
            ADDR_BLOCK_ID:              read_value = BLOCK_ID;
            ADDR_SCRATCH:               read_value = scratch;
            ADDR_REPLAY_TIMEOUT:        read_value = {16'd0, replay_timeout};
            ADDR_WINDOW_STATUS:         read_value = {4'd0, oldest_seq, 4'd0, next_seq};
            ADDR_WINDOW_COUNT:          read_value = {15'd0, restart_pending, 6'd0, window_count};
            ADDR_NATIVE_STATUS:         read_value = {22'd0, confirmed_seq};
            ADDR_TX_NEW_FLITS:          read_value = core_count[0];
            ADDR_TX_SELECTIVE_REPLAYS:  read_value = core_count[1];
            ADDR_TX_TIMER_REPLAYS:      read_value = core_count[2];
            ADDR_TIMER_EXPIRIES:        read_value = core_count[3];
            ADDR_NAKS_ACCEPTED:         read_value = core_count[4];
            ADDR_ACKS_IGNORED:          read_value = core_count[5];
            ADDR_NATIVE_NAKS_SENT:      read_value = core_count[6];
            ADDR_FLITS_LOST_AT_RESET:   read_value = {22'd0, flits_lost};
            ADDR_NRX_FEC_CORRECTED:     read_value = {16'd0, nrx_gray_seen[0]};
            ADDR_NRX_FEC_UNCORRECTABLE: read_value = {16'd0, nrx_gray_seen[1]};
            ADDR_NRX_CRC_ERRORS:        read_value = {16'd0, nrx_gray_seen[2]};
            ADDR_NRX_DROPS:             read_value = {16'd0, nrx_gray_seen[3]};
            ADDR_NRX_NOP_FLITS:         read_value = {16'd0, nrx_gray_seen[4]};
            ADDR_NRX_DUPLICATES:        read_value = {16'd0, nrx_gray_seen[5]};
            ADDR_RESTARTS:              read_value = core_count[7];
            default:                    read_value = '0;
        endcase
        if ((access_addr >= ADDR_NRX_FEC_CORRECTED) && (access_addr <= ADDR_NRX_DUPLICATES)) begin
            read_gray = 1'b1;
        end
    end

    // Answer
    always_ff @(posedge clk) begin
        if (channel_reset) begin
            result_valid <= 1'b0;
            result_gray  <= 1'b0;
            result_value <= '0;
            ack_toggle   <= request_seen;
            ack_rdata    <= '0;
        end else begin
            result_valid <= access_valid;
            if (access_valid) begin
                result_gray  <= read_gray;
                result_value <= read_value;
            end
            if (result_valid) begin
                ack_toggle <= request_taken;
                ack_rdata  <= result_gray ? {16'd0, gray_to_binary(result_value[15:0])} : result_value;
            end
        end
    end

endmodule
