// ----------------------------------------------------------------------
// cdc_fifo.sv
// Two-clock crossing on register-file macros
// ----------------------------------------------------------------------

module cdc_fifo #(
    parameter int WIDTH     = 1024,
    parameter int ADDR_BITS = 6,
    parameter int STEP_BITS = 1
) (
    // Write side
    input  logic                         wr_clk,
    input  logic                         wr_rst_n,
    input  logic                         wr_en,
    input  logic [ADDR_BITS-1:0]         wr_addr,
    input  logic [WIDTH-1:0]             wr_data,
    input  logic                         wr_commit,
    output logic [ADDR_BITS-STEP_BITS:0] wr_ptr,
    output logic [ADDR_BITS-STEP_BITS:0] wr_free,
    output logic                         wr_ready,
    output logic                         wr_peer_reset,

    // Read side
    input  logic                         rd_clk,
    input  logic                         rd_rst_n,
    input  logic                         rd_en,
    input  logic [ADDR_BITS-1:0]         rd_addr,
    output logic [WIDTH-1:0]             rd_data,
    input  logic                         rd_release,
    output logic [ADDR_BITS-STEP_BITS:0] rd_ptr,
    output logic [ADDR_BITS-STEP_BITS:0] rd_count,
    output logic                         rd_ready,
    output logic                         rd_peer_reset
);

    localparam int SLICES       = WIDTH / 64;
    localparam int POINTER_BITS = ADDR_BITS - STEP_BITS + 1;

    localparam logic [POINTER_BITS-1:0] CAPACITY = POINTER_BITS'(1) << (POINTER_BITS - 1);

    // ------------------------------------------------------------------
    // Reset handshake phases
    // ------------------------------------------------------------------
    // Each side walks RUN, STOP, CLEAR, RESUME and publishes its phase in
    // this Gray order, so the other side never samples a false phase.
    // STOP holds the outgoing pointer until the other side is seen out of
    // RUN, CLEAR zeroes it, and RESUME waits for the other side to clear.
    // A side only advances while the other side is at its own phase or
    // one ahead, and a reset sends a side back into the handshake from
    // wherever it is.
    localparam logic [1:0] PHASE_RUN    = 2'b00;
    localparam logic [1:0] PHASE_STOP   = 2'b01;
    localparam logic [1:0] PHASE_CLEAR  = 2'b11;
    localparam logic [1:0] PHASE_RESUME = 2'b10;

    function automatic logic [1:0] next_phase(
        input logic [1:0] phase,
        input logic [1:0] peer_phase,
        input logic       own_reset,
        input logic       peer_reset,
        input logic       peer_zero
    );
        logic [1:0] result;

        result = phase;
        if (own_reset) begin
            // Written bitwise so that an unknown power-up phase still
            // settles to STOP and then CLEAR during the reset
            result = {phase[1] | (phase[0] & peer_phase[0]), 1'b1};
        end else begin
            case (phase)
                PHASE_RUN: begin
                    if (peer_reset || peer_phase[0]) begin
                        result = PHASE_STOP;
                    end
                end
                PHASE_STOP: begin
                    if (peer_phase[0]) begin
                        result = PHASE_CLEAR;
                    end
                end
                PHASE_CLEAR: begin
                    if (!peer_reset && peer_zero && peer_phase[1]) begin
                        result = PHASE_RESUME;
                    end
                end
                default: begin
                    if (peer_phase == PHASE_STOP) begin
                        result = PHASE_CLEAR;
                    end else if (!peer_reset && !peer_phase[0]) begin
                        result = PHASE_RUN;
                    end
                end
            endcase
        end
        return result;
    endfunction

    function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
        logic [POINTER_BITS-1:0] binary;

        binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
        for (int index = POINTER_BITS - 2; index >= 0; index--) begin
            binary[index] = binary[index+1] ^ gray[index];
        end
        return binary;
    endfunction

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        crossing_ram u_ram (
            .wclk  (wr_clk),
            .rclk  (rd_clk),
            .wen   (wr_en),
            .waddr (wr_addr),
            .wdata (wr_data[64*slice +: 64]),
            .ren   (rd_en),
            .raddr (rd_addr),
            .rdata (rd_data[64*slice +: 64])
        );
    end

    // ------------------------------------------------------------------
    // Published state of both sides
    // ------------------------------------------------------------------
    logic [1:0]              wr_phase;
    logic [POINTER_BITS-1:0] wr_gray;
    logic [1:0]              rd_phase;
    logic [POINTER_BITS-1:0] rd_gray;

    // ------------------------------------------------------------------
    // Synchronizers into the write domain
    // ------------------------------------------------------------------
    // These stages take no reset, so that each side sees the other's
    // state during its own reset as well. A reset value would report a
    // peer reset or a peer phase that did not happen.
    logic                    wr_peer_running;
    logic [1:0]              wr_peer_phase;
    logic [POINTER_BITS-1:0] wr_peer_gray;

    sync_cell u_wr_sync_reset (
        .clk   (wr_clk),
        .rst_n (1'b1),
        .d     (rd_rst_n),
        .q     (wr_peer_running)
    );

    for (genvar index = 0; index < 2; index++) begin : g_wr_sync_phase
        sync_cell u_sync (
            .clk   (wr_clk),
            .rst_n (1'b1),
            .d     (rd_phase[index]),
            .q     (wr_peer_phase[index])
        );
    end

    for (genvar index = 0; index < POINTER_BITS; index++) begin : g_wr_sync_gray
        sync_cell u_sync (
            .clk   (wr_clk),
            .rst_n (1'b1),
            .d     (rd_gray[index]),
            .q     (wr_peer_gray[index])
        );
    end

    // ------------------------------------------------------------------
    // Synchronizers into the read domain
    // ------------------------------------------------------------------
    logic                    rd_peer_running;
    logic [1:0]              rd_peer_phase;
    logic [POINTER_BITS-1:0] rd_peer_gray;

    sync_cell u_rd_sync_reset (
        .clk   (rd_clk),
        .rst_n (1'b1),
        .d     (wr_rst_n),
        .q     (rd_peer_running)
    );

    for (genvar index = 0; index < 2; index++) begin : g_rd_sync_phase
        sync_cell u_sync (
            .clk   (rd_clk),
            .rst_n (1'b1),
            .d     (wr_phase[index]),
            .q     (rd_peer_phase[index])
        );
    end

    for (genvar index = 0; index < POINTER_BITS; index++) begin : g_rd_sync_gray
        sync_cell u_sync (
            .clk   (rd_clk),
            .rst_n (1'b1),
            .d     (wr_gray[index]),
            .q     (rd_peer_gray[index])
        );
    end

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------
    logic                    wr_reset;
    logic                    wr_peer_in_reset;
    logic [1:0]              wr_phase_next;
    logic                    wr_clear;
    logic                    wr_step;
    logic [POINTER_BITS-1:0] wr_ptr_step;
    logic [POINTER_BITS-1:0] wr_peer_ptr;
    logic                    wr_peer_reset_seen;
    logic                    wr_peer_restarted;

    assign wr_reset         = ~wr_rst_n;
    assign wr_peer_in_reset = ~wr_peer_running;

    assign wr_phase_next = next_phase(wr_phase, wr_peer_phase, wr_reset, wr_peer_in_reset, wr_peer_gray == '0);

    assign wr_ready = (wr_phase == PHASE_RUN) && (wr_peer_phase == PHASE_RUN) && !wr_reset && !wr_peer_in_reset;

    // A handshake that the peer starts while this side runs comes from a
    // peer reset, even one too short for the reset synchronizer to catch
    assign wr_peer_restarted = !wr_reset
                             && (((wr_phase == PHASE_RUN) && wr_peer_phase[0])
                              || ((wr_phase == PHASE_RESUME) && (wr_peer_phase == PHASE_STOP)));

    // Pointer is zero from CLEAR on and moves only while ready
    assign wr_clear    = wr_phase_next[1];
    assign wr_step     = wr_commit && wr_ready;
    assign wr_ptr_step = wr_ptr + 1'b1;

    always_ff @(posedge wr_clk) begin
        wr_phase    <= wr_phase_next;
        wr_peer_ptr <= gray_to_binary(wr_peer_gray);
        if (wr_clear) begin
            wr_ptr  <= '0;
            wr_gray <= '0;
        end else if (wr_step) begin
            wr_ptr  <= wr_ptr_step;
            wr_gray <= binary_to_gray(wr_ptr_step);
        end
    end

    // Peer reset flag
    always_ff @(posedge wr_clk) begin
        if (wr_reset) begin
            wr_peer_reset_seen <= wr_peer_in_reset;
        end else begin
            wr_peer_reset_seen <= wr_peer_in_reset || wr_peer_restarted || (wr_peer_reset_seen && !wr_ready);
        end
    end

    // Counts come from registers alone, so the commit and release inputs
    // only steer the pointer registers
    assign wr_free       = wr_ready ? CAPACITY - (wr_ptr - wr_peer_ptr) : '0;
    assign wr_peer_reset = wr_peer_in_reset || (wr_peer_reset_seen && !wr_ready);

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------
    logic                    rd_reset;
    logic                    rd_peer_in_reset;
    logic [1:0]              rd_phase_next;
    logic                    rd_clear;
    logic                    rd_step;
    logic [POINTER_BITS-1:0] rd_ptr_step;
    logic [POINTER_BITS-1:0] rd_peer_ptr;
    logic                    rd_peer_reset_seen;
    logic                    rd_peer_restarted;

    assign rd_reset         = ~rd_rst_n;
    assign rd_peer_in_reset = ~rd_peer_running;

    assign rd_phase_next = next_phase(rd_phase, rd_peer_phase, rd_reset, rd_peer_in_reset, rd_peer_gray == '0);

    assign rd_ready = (rd_phase == PHASE_RUN) && (rd_peer_phase == PHASE_RUN) && !rd_reset && !rd_peer_in_reset;

    assign rd_peer_restarted = !rd_reset
                             && (((rd_phase == PHASE_RUN) && rd_peer_phase[0])
                              || ((rd_phase == PHASE_RESUME) && (rd_peer_phase == PHASE_STOP)));

    assign rd_clear    = rd_phase_next[1];
    assign rd_step     = rd_release && rd_ready;
    assign rd_ptr_step = rd_ptr + 1'b1;

    always_ff @(posedge rd_clk) begin
        rd_phase    <= rd_phase_next;
        rd_peer_ptr <= gray_to_binary(rd_peer_gray);
        if (rd_clear) begin
            rd_ptr  <= '0;
            rd_gray <= '0;
        end else if (rd_step) begin
            rd_ptr  <= rd_ptr_step;
            rd_gray <= binary_to_gray(rd_ptr_step);
        end
    end


    always_ff @(posedge rd_clk) begin
        if (rd_reset) begin
            rd_peer_reset_seen <= rd_peer_in_reset;
        end else begin
            rd_peer_reset_seen <= rd_peer_in_reset || rd_peer_restarted || (rd_peer_reset_seen && !rd_ready);
        end
    end

    assign rd_count      = rd_ready ? rd_peer_ptr - rd_ptr : '0;
    assign rd_peer_reset = rd_peer_in_reset || (rd_peer_reset_seen && !rd_ready);

endmodule
