// ----------------------------------------------------------------------
// block_revision.v
// BLOCK_ID revision bits from spare cells
// ----------------------------------------------------------------------

module block_revision (
    input  wire       addr_nonzero,
    input  wire [7:0] value_in,
    output wire [7:0] value_out
);

    wire nonzero;
    wire select_in;
    wire select;
    wire one_5;
    wire one_6;
    wire one_7;

    // BLOCK_ID answered
    // Each polarity has a buffer of its own, so that addr_nonzero, which
    // also steers the read multiplexer, takes two loads and no long wire.
    BUFx2_ASAP7_75t_R u_nonzero (.A(addr_nonzero), .Y(nonzero));
    INVx1_ASAP7_75t_R u_select_in (.A(addr_nonzero), .Y(select_in));
    BUFx2_ASAP7_75t_R u_select (.A(select_in), .Y(select));

    // Revision 0x02
    // Bits 0, 2, 3 and 4 carry the value and bits 1, 5, 6 and 7 its
    // complement, as the answer logic takes them. Each A2 is the tie for
    // a 0 or an inverter on the tie for a 1, so a later metal change can
    // set any bit.
    INVx1_ASAP7_75t_R u_one_5 (.A(1'b0), .Y(one_5));
    INVx1_ASAP7_75t_R u_one_6 (.A(1'b0), .Y(one_6));
    INVx1_ASAP7_75t_R u_one_7 (.A(1'b0), .Y(one_7));

    AO22x1_ASAP7_75t_R u_bit_0 (.A1(select), .A2(1'b0),  .B1(nonzero), .B2(value_in[0]), .Y(value_out[0]));
    AO22x1_ASAP7_75t_R u_bit_1 (.A1(select), .A2(1'b0),  .B1(nonzero), .B2(value_in[1]), .Y(value_out[1]));
    AO22x1_ASAP7_75t_R u_bit_2 (.A1(select), .A2(1'b0),  .B1(nonzero), .B2(value_in[2]), .Y(value_out[2]));
    AO22x1_ASAP7_75t_R u_bit_3 (.A1(select), .A2(1'b0),  .B1(nonzero), .B2(value_in[3]), .Y(value_out[3]));
    AO22x1_ASAP7_75t_R u_bit_4 (.A1(select), .A2(1'b0),  .B1(nonzero), .B2(value_in[4]), .Y(value_out[4]));
    AO22x1_ASAP7_75t_R u_bit_5 (.A1(select), .A2(one_5), .B1(nonzero), .B2(value_in[5]), .Y(value_out[5]));
    AO22x1_ASAP7_75t_R u_bit_6 (.A1(select), .A2(one_6), .B1(nonzero), .B2(value_in[6]), .Y(value_out[6]));
    AO22x1_ASAP7_75t_R u_bit_7 (.A1(select), .A2(one_7), .B1(nonzero), .B2(value_in[7]), .Y(value_out[7]));

endmodule
