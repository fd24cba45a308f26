// ----------------------------------------------------------------------
// ring_node.sv
// Register ring node with fixed forwarding delay
// ----------------------------------------------------------------------

module ring_node #(
    parameter logic [7:0] RING_NODE_ID = 8'h10
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,

    // Ring
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    // Register access to the core
    output logic        req_toggle,
    output logic        req_write,
    output logic [7:0]  req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack_toggle,
    input  logic [31:0] ack_rdata
);

    localparam int STAGES = 6;

    // Byte positions within a frame; LAST_POSITION also marks bytes that
    // are passed on without decoding
    localparam logic [2:0] POSITION_DESTINATION = 3'd0;
    localparam logic [2:0] POSITION_COMMAND     = 3'd1;
    localparam logic [2:0] POSITION_DATA_FIRST  = 3'd3;
    localparam logic [2:0] POSITION_DATA_LAST   = 3'd6;
    localparam logic [2:0] LAST_POSITION        = 3'd7;

    // Command byte bits
    localparam int COMMAND_WRITE = 0;
    localparam int COMMAND_DONE  = 1;
    localparam int COMMAND_ERROR = 2;

    // ------------------------------------------------------------------
    // Core state seen from the ring
    // ------------------------------------------------------------------
    logic core_running;
    logic ack_seen;

    sync_cell u_sync_core_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    sync_cell u_sync_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_seen)
    );

    // ------------------------------------------------------------------
    // Forwarding pipeline
    // ------------------------------------------------------------------
    // Stage 0 is the input register and stage 5 the output register, so
    // every byte leaves exactly six ring cycles after it arrived.
    logic [7:0] data_pipe     [STAGES];
    logic       frame_pipe    [STAGES];
    logic [2:0] position_pipe [STAGES-1];
    logic       aligned;
    logic [2:0] input_position;

    // Bytes of a frame that was already running when the reset ended are
    // passed on undecoded
    always_comb begin
        if (frame_pipe[0]) begin
            input_position = (position_pipe[0] == LAST_POSITION) ? LAST_POSITION : position_pipe[0] + 3'd1;
        end else if (aligned) begin
            input_position = POSITION_DESTINATION;
        end else begin
            input_position = LAST_POSITION;
        end
    end

    // ------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------
    logic        core_usable;
    logic        request_open;
    logic        read_answered;
    logic [31:0] read_word;
    logic        frame_start;
    logic        launch_read;
    logic        decide;
    logic        serve;
    logic        serve_write;
    logic        serve_error;
    logic        launch_write;
    logic        answer;
    logic        replace_read;
    logic        replace_error;
    logic        replace_byte;
    logic [1:0]  replace_index;

    assign core_usable = core_running && !request_open;
    assign frame_start = ring_in_frame && (input_position == POSITION_DESTINATION);

    // A read leaves as soon as the address byte arrives, so that the
    // answer is back before the command byte has to be sent on
    assign launch_read = frame_pipe[0]
                      && (position_pipe[0] == POSITION_COMMAND)
                      && ring_in_frame
                      && (data_pipe[1] == RING_NODE_ID)
                      && !data_pipe[0][COMMAND_DONE]
                      && !data_pipe[0][COMMAND_WRITE]
                      && core_usable;

    // The command byte moves to the output register in the cycle in which
    // the seventh byte is at the input, so the frame length is taken from
    // the input pin here.
    assign decide = frame_pipe[0] && (position_pipe[0] == 3'd5);
    assign serve  = decide
                 && ring_in_frame
                 && (data_pipe[5] == RING_NODE_ID)
                 && !data_pipe[4][COMMAND_DONE];

    assign serve_write = data_pipe[4][COMMAND_WRITE];
    assign serve_error = !core_running || (serve_write ? request_open : !read_answered);
    assign launch_write = serve && serve_write && !serve_error;

    assign answer = request_open && (ack_seen == req_toggle);

    assign replace_index = 2'(position_pipe[4] - POSITION_DATA_FIRST);
    assign replace_byte  = replace_read
                        && frame_pipe[4]
                        && (position_pipe[4] >= POSITION_DATA_FIRST)
                        && (position_pipe[4] <= POSITION_DATA_LAST);

    // ------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 0; stage < STAGES; stage++) begin
                data_pipe[stage]  <= '0;
                frame_pipe[stage] <= 1'b0;
            end
            for (int stage = 0; stage < STAGES - 1; stage++) begin
                position_pipe[stage] <= LAST_POSITION;
            end

            // The frame marker is still watched during reset, so that a
            // frame starting at the first edge after release is served
            aligned <= !ring_in_frame;
        end else begin
            data_pipe[0]     <= ring_in_data;
            frame_pipe[0]    <= ring_in_frame;
            position_pipe[0] <= input_position;
            for (int stage = 1; stage < STAGES; stage++) begin
                frame_pipe[stage] <= frame_pipe[stage-1];
            end
            for (int stage = 1; stage < STAGES - 1; stage++) begin
                data_pipe[stage]     <= data_pipe[stage-1];
                position_pipe[stage] <= position_pipe[stage-1];
            end

            // Output stage
            if (serve) begin
                data_pipe[5] <= data_pipe[4] | (8'd1 << COMMAND_DONE) | (serve_error ? 8'd1 << COMMAND_ERROR : 8'd0);
            end else if (replace_byte) begin
                data_pipe[5] <= replace_error ? 8'd0 : read_word[8*replace_index +: 8];
            end else begin
                data_pipe[5] <= data_pipe[4];
            end

            if (!ring_in_frame) begin
                aligned <= 1'b1;
            end
        end
    end

    // Read data replacement
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replace_read  <= 1'b0;
            replace_error <= 1'b0;
        end else if (decide) begin
            replace_read  <= serve && !serve_write;
            replace_error <= serve_error;
        end else if (frame_start) begin
            replace_read  <= 1'b0;
            replace_error <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Request channel
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n || !core_running) begin
            req_toggle    <= 1'b0;
            req_write     <= 1'b0;
            req_addr      <= '0;
            req_wdata     <= '0;
            request_open  <= 1'b0;
            read_answered <= 1'b0;
        end else if (launch_read) begin
            req_toggle    <= !req_toggle;
            req_write     <= 1'b0;
            req_addr      <= ring_in_data;
            request_open  <= 1'b1;
            read_answered <= 1'b0;
        end else if (launch_write) begin
            req_toggle   <= !req_toggle;
            req_write    <= 1'b1;
            req_addr     <= data_pipe[3];
            req_wdata    <= {ring_in_data, data_pipe[0], data_pipe[1], data_pipe[2]};
            request_open <= 1'b1;
        end else begin
            if (answer) begin
                request_open <= 1'b0;
                if (!req_write) begin
                    read_answered <= 1'b1;
                end
            end
            if (frame_start) begin
                read_answered <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_word <= '0;
        end else if (answer && !req_write) begin
            read_word <= ack_rdata;
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------
    // The frame and data outputs drop as soon as the ring reset asserts,
    // before any clock edge
    assign ring_out_frame = frame_pipe[5] && rst_n;
    assign ring_out_data  = data_pipe[5] & {8{rst_n}};

endmodule
