// ----------------------------------------------------------------------
// transmit_scheduler.sv
// Choice of the next flit to read and send
// ----------------------------------------------------------------------

module transmit_scheduler #(
    parameter int WINDOW_FLITS = 512
) (
    input  logic [WINDOW_FLITS-1:0]              nak_bitmap,
    input  logic [WINDOW_FLITS-1:0]              after_oldest,
    input  logic [11:$clog2(WINDOW_FLITS)]       oldest_high,
    input  logic [11:0]                          replay_ptr,
    input  logic [11:0]                          sent_limit,
    input  logic [11:0]                          next_seq,
    input  logic                                 restart_pending,
    input  logic                                 restart_due,
    input  logic                                 line_free,

    output logic                                 issue,
    output logic                                 issue_restart,
    output logic                                 issue_selective,
    output logic                                 issue_timer,
    output logic                                 issue_new,
    output logic [11:0]                          issue_seq
);

    localparam int INDEX_BITS = $clog2(WINDOW_FLITS);

    // ------------------------------------------------------------------
    // Oldest set bit
    // ------------------------------------------------------------------
    // Binary tree over the bitmap, lowest index first. Each level keeps a
    // found flag and the index below it in place, so the depth is one mux
    // per level.
    function automatic logic [INDEX_BITS:0] first_set(input logic [WINDOW_FLITS-1:0] bits);
        logic [WINDOW_FLITS-1:0] found;
        logic [INDEX_BITS-1:0]   where [WINDOW_FLITS];
        logic                    left;

        found = bits;
        for (int n = 0; n < WINDOW_FLITS; n++) begin
            where[n] = '0;
        end
        for (int level = 0; level < INDEX_BITS; level++) begin
            for (int n = 0; n < (WINDOW_FLITS >> (level + 1)); n++) begin
                left               = found[2*n];
                where[n]           = left ? where[2*n] : where[2*n+1];
                where[n][level]    = !left;
                found[n]           = left | found[2*n+1];
            end
        end
        return {found[0], where[0]};
    endfunction

    // The bits at or above the oldest index come first in sequence order,
    // so the masked search wins and the plain search covers the wrap.
    logic [INDEX_BITS:0] masked_pick;
    logic [INDEX_BITS:0] plain_pick;

    assign masked_pick = first_set(nak_bitmap & after_oldest);
    assign plain_pick  = first_set(nak_bitmap);

    logic                          selective_found;
    logic [INDEX_BITS-1:0]         selective_index;
    logic [11:INDEX_BITS]          selective_high;

    assign selective_found = plain_pick[INDEX_BITS];
    assign selective_index = masked_pick[INDEX_BITS] ? masked_pick[INDEX_BITS-1:0] : plain_pick[INDEX_BITS-1:0];
    assign selective_high  = masked_pick[INDEX_BITS] ? oldest_high : oldest_high + 1'b1;

    // ------------------------------------------------------------------
    // Priorities
    // ------------------------------------------------------------------
    logic timer_waiting;
    logic new_waiting;

    assign timer_waiting = replay_ptr != sent_limit;
    assign new_waiting   = sent_limit != next_seq;

    always_comb begin
        issue_restart   = 1'b0;
        issue_selective = 1'b0;
        issue_timer     = 1'b0;
        issue_new       = 1'b0;
        if (line_free) begin
            if (restart_pending) begin
                issue_restart = restart_due;
            end else if (selective_found) begin
                issue_selective = 1'b1;
            end else if (timer_waiting) begin
                issue_timer = 1'b1;
            end else begin
                issue_new = new_waiting;
            end
        end
    end

    assign issue = issue_restart | issue_selective | issue_timer | issue_new;

    // Restart flits carry sent_limit, which is also the new flit's number
    always_comb begin
        if (restart_pending) begin
            issue_seq = sent_limit;
        end else if (selective_found) begin
            issue_seq = {selective_high, selective_index};
        end else if (timer_waiting) begin
            issue_seq = replay_ptr;
        end else begin
            issue_seq = sent_limit;
        end
    end

endmodule
