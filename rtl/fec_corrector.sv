// ----------------------------------------------------------------------
// fec_corrector.sv
// Single-symbol correction per native FEC interleave
// ----------------------------------------------------------------------

module fec_corrector (
    input  logic [1023:0]   data,
    input  logic            second_half,
    input  logic [2:0][7:0] s0,
    input  logic [2:0][7:0] s1,
    output logic [1023:0]   corrected,
    output logic [2:0]      clean,
    output logic [2:0]      found
);

    // ------------------------------------------------------------------
    // Field constants
    // ------------------------------------------------------------------

    function automatic logic [254:0][7:0] alpha_powers();
        logic [254:0][7:0] powers;
        powers[0] = 8'h01;
        for (int e = 1; e < 255; e++) begin
            powers[e] = {powers[e-1][6:0], 1'b0} ^ (powers[e-1][7] ? 8'h1D : 8'h00);
        end
        return powers;
    endfunction

    localparam logic [254:0][7:0] ALPHA_POWERS = alpha_powers();

    // ------------------------------------------------------------------
    // Error position
    // ------------------------------------------------------------------
    // A single error of value e at position j gives s0 = e and
    // s1 = e * alpha^j. The s1 input comes divided by alpha^43
    // (interleaves 0 and 1) or alpha^42 (interleave 2), so each flit byte k
    // compares it with s0 * alpha^(k div 3 - 43) or alpha^(k div 3 - 42).
    // At most one byte per interleave hits. Column t of the constant
    // product is alpha^(j+t) with the same offset.
    logic [255:0]    hit;
    logic [2:0]      s0_nonzero;
    logic [7:0]      scaled;
    int              interleave;
    int              exponent;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            s0_nonzero[i] = |s0[i];
            clean[i]      = ~s0_nonzero[i] & ~(|s1[i]);
        end

        for (int k = 0; k < 256; k++) begin
            interleave = k % 3;
            exponent   = k / 3 + 255 - (interleave == 2 ? 42 : 43);
            scaled     = 8'h00;
            for (int t = 0; t < 8; t++) begin
                scaled = scaled ^ ({8{s0[interleave][t]}} & ALPHA_POWERS[(exponent + t) % 255]);
            end
            hit[k] = s0_nonzero[interleave] & (scaled == s1[interleave]);
        end

        found = '0;
        for (int k = 0; k < 256; k++) begin
            found[k%3] = found[k%3] | hit[k];
        end
    end

    // ------------------------------------------------------------------
    // Half correction
    // ------------------------------------------------------------------
    // Byte b of the first half is flit byte b, of the second half flit
    // byte 128+b, which lies in interleave (b+2) mod 3.
    logic [7:0] first_mask;
    logic [7:0] second_mask;

    always_comb begin
        for (int b = 0; b < 128; b++) begin
            first_mask          = {8{hit[b]}} & s0[b%3];
            second_mask         = {8{hit[128+b]}} & s0[(b+2)%3];
            corrected[8*b +: 8] = data[8*b +: 8] ^ (second_half ? second_mask : first_mask);
        end
    end

endmodule
