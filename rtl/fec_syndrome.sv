// ----------------------------------------------------------------------
// fec_syndrome.sv
// Native flit FEC syndromes over one half-flit
// ----------------------------------------------------------------------

module fec_syndrome (
    input  logic [1023:0]   data,
    input  logic [2:0][7:0] partial_s0,
    input  logic [2:0][7:0] partial_s1,
    output logic [2:0][7:0] first_s0,
    output logic [2:0][7:0] first_s1,
    output logic [2:0][7:0] flit_s0,
    output logic [2:0][7:0] flit_s1
);

    // ------------------------------------------------------------------
    // Field constants
    // ------------------------------------------------------------------

    function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
        logic [7:0] product;
        logic [7:0] term;
        product = 8'h00;
        term    = a;
        for (int i = 0; i < 8; i++) begin
            if (b[i]) begin
                product = product ^ term;
            end
            term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
        end
        return product;
    endfunction

    function automatic logic [7:0] alpha_power(int exponent);
        logic [7:0] power;
        power = 8'h01;
        for (int i = 0; i < exponent; i++) begin
            power = gf_multiply(power, 8'h02);
        end
        return power;
    endfunction

    // Sums by residue r = b mod 3 of the half's byte b. Row 16r+t is bit t
    // of the plain sum, row 16r+8+t bit t of the sum weighted by
    // alpha^(b div 3).
    function automatic logic [47:0][1023:0] residue_rows();
        logic [47:0][1023:0] rows;
        logic [7:0]          weight;
        logic [7:0]          column;
        int                  residue;
        for (int o = 0; o < 48; o++) begin
            rows[o] = '0;
        end
        for (int b = 0; b < 128; b++) begin
            residue = b % 3;
            weight  = alpha_power(b / 3);
            for (int t = 0; t < 8; t++) begin
                rows[16*residue+t][8*b+t] = 1'b1;
                column = gf_multiply(weight, 8'h01 << t);
                for (int o = 0; o < 8; o++) begin
                    rows[16*residue+8+o][8*b+t] = column[o];
                end
            end
        end
        return rows;
    endfunction

    localparam logic [47:0][1023:0] RESIDUE_ROWS = residue_rows();

    // ------------------------------------------------------------------
    // Residue sums
    // ------------------------------------------------------------------
    logic [2:0][7:0] plain_sum;
    logic [2:0][7:0] weighted_sum;

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            for (int t = 0; t < 8; t++) begin
                plain_sum[r][t]    = ^(data & RESIDUE_ROWS[16*r+t]);
                weighted_sum[r][t] = ^(data & RESIDUE_ROWS[16*r+8+t]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Interleave syndromes
    // ------------------------------------------------------------------
    // Flit byte 128+b of the second half belongs to interleave (b+2) mod 3
    // at position 42 + (b+2) div 3, so its residue sums move one interleave
    // down and would take a factor alpha^42 or alpha^43. The flit S1 is
    // given divided by that factor instead (alpha^43 for interleaves 0 and
    // 1, alpha^42 for interleave 2), which puts the multiply on the
    // registered first-half sums and keeps it off the residue trees.
    localparam logic [7:0] ALPHA_MINUS_42 = alpha_power(255 - 42);
    localparam logic [7:0] ALPHA_MINUS_43 = alpha_power(255 - 43);

    assign first_s0 = plain_sum;
    assign first_s1 = weighted_sum;

    always_comb begin
        flit_s0[2] = partial_s0[2] ^ plain_sum[0];
        flit_s0[0] = partial_s0[0] ^ plain_sum[1];
        flit_s0[1] = partial_s0[1] ^ plain_sum[2];
        flit_s1[2] = gf_multiply(ALPHA_MINUS_42, partial_s1[2]) ^ weighted_sum[0];
        flit_s1[0] = gf_multiply(ALPHA_MINUS_43, partial_s1[0]) ^ weighted_sum[1];
        flit_s1[1] = gf_multiply(ALPHA_MINUS_43, partial_s1[1]) ^ weighted_sum[2];
    end

endmodule
