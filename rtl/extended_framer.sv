// ----------------------------------------------------------------------
// extended_framer.sv
// Extended flit header and Reed-Solomon parity
// ----------------------------------------------------------------------

module extended_framer (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          tx_valid,
    input  logic          tx_half,
    input  logic [1023:0] tx_data,
    input  logic [11:0]   tx_seq,
    input  logic [1:0]    tx_kind,
    input  logic          tx_replay,

    output logic          fr_valid,
    output logic          fr_second,
    output logic [1023:0] fr_data,
    output logic [127:0]  fr_tail
);

    // ------------------------------------------------------------------
    // Code constants
    // ------------------------------------------------------------------
    // A parity vector holds six symbols, byte s being the coefficient of
    // x^(5-s), so byte 0 is the first parity byte sent.

    localparam int CHUNK_BITS    = 512;
    localparam int GROUPS        = 4;
    localparam int GROUP_SYMBOLS = 64 / GROUPS;
    localparam int PARITY_BITS   = 48;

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

    // low coefficients of g(x) = (x + 1)(x + a)(x + a^2)...(x + a^5)
    function automatic logic [5:0][7:0] generator_low();
        logic [6:0][7:0] poly;
        logic [7:0]      root;
        poly    = '0;
        poly[0] = 8'h01;
        root    = 8'h01;
        for (int i = 0; i < 6; i++) begin
            for (int k = 6; k > 0; k--) begin
                poly[k] = poly[k-1] ^ gf_multiply(poly[k], root);
            end
            poly[0] = gf_multiply(poly[0], root);
            root    = gf_multiply(root, 8'h02);
        end
        return poly[5:0];
    endfunction

    // Column masks of x^degree mod g(x) for consecutive symbols.
    // Symbol k sits at degree top_degree - k; masks[o][8k+b] tells whether
    // bit b of symbol k feeds parity bit o.
    function automatic logic [PARITY_BITS-1:0][CHUNK_BITS-1:0] remainder_masks(int top_degree, int symbols);
        logic [5:0][7:0]                           generator;
        logic [5:0][7:0]                           remainder;
        logic [7:0]                                overflow;
        logic [7:0]                                term;
        logic [PARITY_BITS-1:0][CHUNK_BITS-1:0]    masks;
        int                                        symbol;
        generator    = generator_low();
        remainder    = '0;
        remainder[0] = 8'h01;
        for (int o = 0; o < PARITY_BITS; o++) begin
            masks[o] = '0;
        end
        for (int degree = 0; degree <= top_degree; degree++) begin
            if (degree > top_degree - symbols) begin
                symbol = top_degree - degree;
                for (int b = 0; b < 8; b++) begin
                    for (int s = 0; s < 6; s++) begin
                        term = gf_multiply(8'(1 << b), remainder[5-s]);
                        for (int o = 0; o < 8; o++) begin
                            masks[8*s+o][8*symbol+b] = term[o];
                        end
                    end
                end
            end
            overflow = remainder[5];
            for (int i = 5; i > 0; i--) begin
                remainder[i] = remainder[i-1] ^ gf_multiply(overflow, generator[i]);
            end
            remainder[0] = gf_multiply(overflow, generator[0]);
        end
        return masks;
    endfunction

    // half-flit chunk of 64 symbols, the state carried over 64 symbols,
    // and the two header symbols ahead of half 0
    localparam logic [PARITY_BITS-1:0][CHUNK_BITS-1:0] CHUNK_MASKS  = remainder_masks(69, 64);
    localparam logic [PARITY_BITS-1:0][CHUNK_BITS-1:0] STATE_MASKS  = remainder_masks(69, 6);
    localparam logic [PARITY_BITS-1:0][CHUNK_BITS-1:0] HEADER_MASKS = remainder_masks(71, 2);

    function automatic logic [7:0] header_check(logic [23:0] message);
        logic [7:0] crc;
        crc = 8'h00;
        for (int i = 23; i >= 0; i--) begin
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[i]) ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    // ------------------------------------------------------------------
    // Header
    // ------------------------------------------------------------------

    logic [7:0]  header_kind;
    logic [7:0]  header_seq;
    logic [31:0] header;

    assign header_kind = {tx_kind, tx_replay, 1'b0, tx_seq[11:8]};
    assign header_seq  = tx_seq[7:0];
    assign header      = {header_check({header_kind, header_seq, 8'h00}), 8'h00, header_seq, header_kind};

    // ------------------------------------------------------------------
    // Chunk output
    // ------------------------------------------------------------------
    // Half 0 gives blocks 0 to 7 behind the header, half 1 gives blocks 8
    // to 15 behind the last four bytes of half 0.

    logic [31:0] half_end;
    logic [31:0] flit_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fr_valid  <= 1'b0;
            fr_second <= 1'b0;
        end else begin
            fr_valid  <= tx_valid;
            fr_second <= tx_half;
        end
    end

    always_ff @(posedge clk) begin
        fr_data  <= {tx_data[991:0], tx_half ? half_end : header};
        half_end <= tx_data[1023:992];
        flit_end <= half_end;
    end

    // ------------------------------------------------------------------
    // Parity, first stage
    // ------------------------------------------------------------------
    // Code c takes the bytes of the half-flit with index mod 2 equal to c.
    // Each symbol is multiplied by its own column first and the products are
    // summed in four groups of 16 symbols. Sums over the whole chunk let
    // synthesis share terms into trees too deep for one cycle.

    logic [1:0][CHUNK_BITS-1:0]               code_data;
    logic [1:0][63:0][PARITY_BITS-1:0]        symbol_term;
    logic [1:0][GROUPS-1:0][PARITY_BITS-1:0]  partial_sum;
    logic [1:0][GROUPS-1:0][PARITY_BITS-1:0]  partial_q;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            for (int j = 0; j < 64; j++) begin
                code_data[c][8*j +: 8] = tx_data[8*(2*j+c) +: 8];
            end
        end
    end

    for (genvar c = 0; c < 2; c++) begin : g_code
        for (genvar j = 0; j < 64; j++) begin : g_symbol
            always_comb begin
                for (int o = 0; o < PARITY_BITS; o++) begin
                    symbol_term[c][j][o] = ^(code_data[c][8*j +: 8] & CHUNK_MASKS[o][8*j +: 8]);
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            for (int g = 0; g < GROUPS; g++) begin
                partial_sum[c][g] = '0;
                for (int j = 0; j < GROUP_SYMBOLS; j++) begin
                    partial_sum[c][g] = partial_sum[c][g] ^ symbol_term[c][GROUP_SYMBOLS*g + j];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        partial_q <= partial_sum;
    end

    // ------------------------------------------------------------------
    // Parity, second stage
    // ------------------------------------------------------------------
    // After half 0 the state is the remainder of the header and half 0.
    // After half 1 it is the parity. The header symbols are read back from
    // the chunk output, which holds block 0 in the same cycle.

    logic [1:0][PARITY_BITS-1:0] parity_state;
    logic [1:0][PARITY_BITS-1:0] parity_next;
    logic [1:0][15:0]            header_symbols;

    assign header_symbols[0] = {fr_data[23:16], fr_data[7:0]};
    assign header_symbols[1] = {fr_data[31:24], fr_data[15:8]};

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            for (int o = 0; o < PARITY_BITS; o++) begin
                parity_next[c][o] = fr_second ? ^(parity_state[c] & STATE_MASKS[o][PARITY_BITS-1:0])
                                              : ^(header_symbols[c] & HEADER_MASKS[o][15:0]);
                for (int g = 0; g < GROUPS; g++) begin
                    parity_next[c][o] = parity_next[c][o] ^ partial_q[c][g][o];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        parity_state <= parity_next;
    end

    // ------------------------------------------------------------------
    // Block 16
    // ------------------------------------------------------------------
    // Block 16 is valid in the cycle after the second chunk. Flit bytes
    // 256 to 259 end the native flit, and parity byte 2s + c follows as
    // symbol 130 + s of code c.

    always_comb begin
        fr_tail[31:0] = flit_end;
        for (int s = 0; s < 6; s++) begin
            for (int c = 0; c < 2; c++) begin
                fr_tail[32 + 8*(2*s+c) +: 8] = parity_state[c][8*s +: 8];
            end
        end
    end

endmodule
