// ----------------------------------------------------------------------
// line_transmit.sv
// Line crossing read side and line output
// ----------------------------------------------------------------------

module line_transmit (
    input  logic          clk,
    input  logic          rst_n,

    output logic          rd_en,
    output logic [5:0]    rd_addr,
    input  logic [1023:0] rd_data,
    output logic          rd_release,
    input  logic [6:0]    rd_ptr,
    input  logic [6:0]    rd_count,
    input  logic          rd_ready,
    input  logic          rd_peer_reset,

    output logic [1023:0] ltx_data,
    output logic          ltx_valid
);

    // ------------------------------------------------------------------
    // Crossing read
    // ------------------------------------------------------------------
    // An entry is released in the cycle it is read, so a crossing that
    // holds beats is read on every cycle.

    logic fetched;

    assign rd_en      = rd_ready && !rd_peer_reset && rd_count != 7'd0;
    assign rd_addr    = rd_ptr[5:0];
    assign rd_release = rd_en;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetched <= 1'b0;
        end else begin
            fetched <= rd_en;
        end
    end

    // ------------------------------------------------------------------
    // Line output
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ltx_valid <= 1'b0;
            ltx_data  <= '0;
        end else begin
            ltx_valid <= fetched;
            ltx_data  <= fetched ? rd_data : '0;
        end
    end

endmodule
