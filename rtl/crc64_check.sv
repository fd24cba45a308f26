// ----------------------------------------------------------------------
// crc64_check.sv
// Two-stage CRC-64 remainder over the halves of a flit
// ----------------------------------------------------------------------

module crc64_check (
    input  logic          clk,
    input  logic          rst_n,
    input  logic [1023:0] data,
    input  logic          load,
    input  logic          second_half,
    output logic [63:0]   remainder
);

    // ------------------------------------------------------------------
    // Remainder matrices
    // ------------------------------------------------------------------
    // Polynomial 0x42F0E1EBA9EA3693 (ECMA-182). Byte b of a half is the
    // coefficient block of x^(1023-8b) down to x^(1016-8b), so the bit at
    // degree d sits at data[8*(127 - d/8) + d%8]. The flit remainder is
    // rem(first * x^1024 + second), which lets one matrix serve both
    // halves, with a 64 x 64 matrix for the x^1024 shift.
    localparam logic [63:0] POLYNOMIAL = 64'h42F0_E1EB_A9EA_3693;

    function automatic logic [63:0][1023:0] data_rows();
        logic [63:0][1023:0] rows;
        logic [63:0]         power;
        for (int o = 0; o < 64; o++) begin
            rows[o] = '0;
        end
        power = 64'd1;
        for (int d = 0; d < 1024; d++) begin
            for (int o = 0; o < 64; o++) begin
                rows[o][8*(127 - d/8) + d%8] = power[o];
            end
            power = {power[62:0], 1'b0} ^ (power[63] ? POLYNOMIAL : 64'd0);
        end
        return rows;
    endfunction

    function automatic logic [63:0][63:0] shift_rows();
        logic [63:0][63:0] rows;
        logic [63:0]       power;
        power = 64'd1;
        for (int d = 0; d < 1024; d++) begin
            power = {power[62:0], 1'b0} ^ (power[63] ? POLYNOMIAL : 64'd0);
        end
        for (int m = 0; m < 64; m++) begin
            for (int o = 0; o < 64; o++) begin
                rows[o][m] = power[o];
            end
            power = {power[62:0], 1'b0} ^ (power[63] ? POLYNOMIAL : 64'd0);
        end
        return rows;
    endfunction

    localparam logic [63:0][1023:0] DATA_ROWS  = data_rows();
    localparam logic [63:0][63:0]   SHIFT_ROWS = shift_rows();

    // ------------------------------------------------------------------
    // Quarter remainders
    // ------------------------------------------------------------------
    // Each 256-bit quarter of the half gives its own share of the
    // remainder, registered before the shares are added. The FEC bytes
    // 250..255 (second half bytes 122..127) count as zero.
    logic [1023:0]        message;
    logic [3:0][63:0]     share;
    logic [3:0][63:0]     share_q;
    logic                 share_valid;
    logic                 share_second;

    assign message = second_half ? {48'd0, data[975:0]} : data;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            for (int o = 0; o < 64; o++) begin
                share[q][o] = ^(message[256*q +: 256] & DATA_ROWS[o][256*q +: 256]);
            end
        end
    end

    always_ff @(posedge clk) begin
        share_q <= share;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            share_valid  <= 1'b0;
            share_second <= 1'b0;
        end else begin
            share_valid  <= load;
            share_second <= second_half;
        end
    end

    // ------------------------------------------------------------------
    // Half remainder
    // ------------------------------------------------------------------
    logic [63:0] carried;
    logic [63:0] shifted;

    assign carried = share_second ? remainder : 64'd0;

    always_comb begin
        for (int o = 0; o < 64; o++) begin
            shifted[o] = ^(carried & SHIFT_ROWS[o]);
        end
    end

    always_ff @(posedge clk) begin
        if (share_valid) begin
            remainder <= share_q[0] ^ share_q[1] ^ share_q[2] ^ share_q[3] ^ shifted;
        end
    end

endmodule
