# ----------------------------------------------------------------------
# latency_read_stage.sed
# Extra register between the replay macros and the read mux
# ----------------------------------------------------------------------

# The select and tx_valid are delayed with the data, so that the flit
# still leaves whole, one cycle late.
/^    logic \[GROUPS-1:0\] read_second;$/a\
    logic [GROUPS-1:0] read_late;\
    logic              issue_late;
s/read_select\[l\] <= read_first_q | read_second;/read_select[l] <= read_late;/
/^    logic \[255:0\]  bank_rdata \[GROUPS\]\[SLICES\];$/a\
    logic [255:0]  bank_early [GROUPS][SLICES];\
\
    always_ff @(posedge clk) begin\
        bank_rdata <= bank_early;\
        read_late  <= read_first_q | read_second;\
        issue_late <= tx_issue;\
    end
s/\.rdata (bank_rdata\[G\]\[S\])/.rdata (bank_early[G][S])/
s/issue_valid_q <= tx_issue;/issue_valid_q <= issue_late;/
