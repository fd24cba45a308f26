// ----------------------------------------------------------------------
// clock_mux.sv
// Functional or test clock selection
// ----------------------------------------------------------------------

module clock_mux (
    input  logic clk,
    input  logic tclk,
    input  logic test_mode,
    output logic clk_out
);

    logic functional_select;

    assign functional_select = ~test_mode;

    // The kit has no two-input mux, so an AND-OR cell selects. Its
    // instance keeps synthesis from folding the clock into other logic,
    // and test_mode is static in every mode, so the select never glitches.
    AO22x2_ASAP7_75t_R u_mux (
        .A1 (tclk),
        .A2 (test_mode),
        .B1 (clk),
        .B2 (functional_select),
        .Y  (clk_out)
    );

endmodule
