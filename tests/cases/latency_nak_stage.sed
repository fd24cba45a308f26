# ----------------------------------------------------------------------
# latency_nak_stage.sed
# Extra register ahead of the acknowledgement input registers
# ----------------------------------------------------------------------

/^    logic        ack_ready_q;$/a\
    logic        late_valid;\
    logic [63:0] late_data;\
\
    always_ff @(posedge clk) begin\
        late_valid <= sib_ack_valid && ack_ready_q;\
        late_data  <= sib_ack_data;\
    end
s/pins_valid  <= sib_ack_valid && ack_ready_q;/pins_valid  <= late_valid;/
s/pins_ack <= sib_ack_data\[12:0\];/pins_ack <= late_data[12:0];/
s/pins_nak <= sib_ack_data\[63:18\];/pins_nak <= late_data[63:18];/
