// ----------------------------------------------------------------------
// replay_cancel.sv
// Replay cancel logic of release 1.2, for the netlist ECO
// ----------------------------------------------------------------------
// The inputs are the complements that the scan flops of window_control
// give on QN, so the logic joins their output nets directly. The window
// is 256 flits, so bit 8 of the offset decides. The gates that join
// cancel with issued_valid are added by the ECO script beside their loads.

module replay_cancel (
    input  logic        valid_n,
    input  logic        selective_n,
    input  logic        timer_n,
    input  logic [8:0]  seq_n,
    input  logic [8:0]  oldest_n,

    output logic        cancel,
    output logic        selective_event_n,
    output logic        timer_event_n
);

    logic [8:0] offset;

    assign offset = ~seq_n - ~oldest_n;
    assign cancel = !(selective_n && timer_n) && offset[8];

    assign selective_event_n = !(!selective_n && !cancel);
    assign timer_event_n     = !(!timer_n && !cancel);

endmodule
