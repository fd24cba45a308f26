// ----------------------------------------------------------------------
// crc64_check.sv
// CRC-64 remainder step over one half-flit
// ----------------------------------------------------------------------

module crc64_check (
    input  logic [1023:0] data,
    input  logic          second_half,
    input  logic [63:0]   remainder_in,
    output logic [63:0]   remainder_out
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
    // Step
    // ------------------------------------------------------------------
    // The FEC bytes 250..255 (second half bytes 122..127) count as zero.
    logic [1023:0] message;
    logic [63:0]   carried;

    assign message = second_half ? {48'd0, data[975:0]} : data;
    assign carried = second_half ? remainder_in : 64'd0;

    always_comb begin
        for (int o = 0; o < 64; o++) begin
            remainder_out[o] = ^(message & DATA_ROWS[o]) ^ ^(carried & SHIFT_ROWS[o]);
        end
    end

endmodule
