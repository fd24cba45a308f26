// ----------------------------------------------------------------------
// replay_egress.sv
// Egress flit replay adapter, top level
// ----------------------------------------------------------------------

module replay_egress #(
    parameter int         WINDOW_FLITS = 256,
    parameter logic [7:0] RING_NODE_ID = 8'h10
) (
    input  logic          clk_core,
    input  logic          clk_nrx,
    input  logic          clk_ltx,
    input  logic          clk_ring,
    input  logic          tclk,

    input  logic          rst_core_n,
    input  logic          rst_nrx_n,
    input  logic          rst_ltx_n,
    input  logic          rst_ring_n,

    input  logic [1023:0] nrx_data,
    input  logic          nrx_flit_start,
    input  logic          nrx_valid,

    output logic [1023:0] ltx_data,
    output logic          ltx_valid,

    input  logic          sib_ack_valid,
    output logic          sib_ack_ready,
    input  logic [63:0]   sib_ack_data,
    output logic          sib_native_valid,
    input  logic          sib_native_ready,
    output logic [31:0]   sib_native_data,

    input  logic [7:0]    ring_in_data,
    input  logic          ring_in_frame,
    output logic [7:0]    ring_out_data,
    output logic          ring_out_frame,

    input  logic          test_mode,
    input  logic          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]   scan_out
);

    // ------------------------------------------------------------------
    // Domain clocks
    // ------------------------------------------------------------------

    logic core_clk;
    logic nrx_clk;
    logic ltx_clk;
    logic ring_clk;

    clock_mux u_clock_mux_core (
        .clk       (clk_core),
        .tclk      (tclk),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    clock_mux u_clock_mux_nrx (
        .clk       (clk_nrx),
        .tclk      (tclk),
        .test_mode (test_mode),
        .clk_out   (nrx_clk)
    );

    clock_mux u_clock_mux_ltx (
        .clk       (clk_ltx),
        .tclk      (tclk),
        .test_mode (test_mode),
        .clk_out   (ltx_clk)
    );

    clock_mux u_clock_mux_ring (
        .clk       (clk_ring),
        .tclk      (tclk),
        .test_mode (test_mode),
        .clk_out   (ring_clk)
    );

    // ------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------

    logic core_rst_n;
    logic nrx_rst_n;
    logic ltx_rst_n;
    logic ring_rst_n;

    reset_sync u_reset_sync_core (
        .clk       (core_clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reset_sync_nrx (
        .clk       (nrx_clk),
        .rst_in_n  (rst_nrx_n),
        .test_mode (test_mode),
        .rst_out_n (nrx_rst_n)
    );

    reset_sync u_reset_sync_ltx (
        .clk       (ltx_clk),
        .rst_in_n  (rst_ltx_n),
        .test_mode (test_mode),
        .rst_out_n (ltx_rst_n)
    );

    reset_sync u_reset_sync_ring (
        .clk       (ring_clk),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_n)
    );

    // ------------------------------------------------------------------
    // Native receive and ingress crossing
    // ------------------------------------------------------------------

    logic          ingress_wr_en;
    logic [5:0]    ingress_wr_addr;
    logic [1023:0] ingress_wr_data;
    logic          ingress_wr_commit;
    logic [5:0]    ingress_wr_ptr;
    logic [5:0]    ingress_wr_free;
    logic          ingress_wr_ready;
    logic          ingress_wr_peer_reset;

    logic          ingress_rd_en;
    logic [5:0]    ingress_rd_addr;
    logic [1023:0] ingress_rd_data;
    logic          ingress_rd_release;
    logic [5:0]    ingress_rd_ptr;
    logic [5:0]    ingress_rd_count;
    logic          ingress_rd_ready;
    logic          ingress_rd_peer_reset;

    logic [9:0]    update_seq;
    logic          update_toggle;
    logic          update_ack_toggle;
    logic [9:0]    drop_seq;
    logic          drop_toggle;
    logic          drop_ack_toggle;

    logic [15:0]   nrx_fec_corrected_gray;
    logic [15:0]   nrx_fec_uncorrectable_gray;
    logic [15:0]   nrx_crc_errors_gray;
    logic [15:0]   nrx_drops_gray;
    logic [15:0]   nrx_nop_flits_gray;
    logic [15:0]   nrx_duplicates_gray;

    native_receive u_native_receive (
        .clk                        (nrx_clk),
        .rst_n                      (nrx_rst_n),
        .nrx_data                   (nrx_data),
        .nrx_flit_start             (nrx_flit_start),
        .nrx_valid                  (nrx_valid),
        .wr_en                      (ingress_wr_en),
        .wr_addr                    (ingress_wr_addr),
        .wr_data                    (ingress_wr_data),
        .wr_commit                  (ingress_wr_commit),
        .wr_ptr                     (ingress_wr_ptr),
        .wr_free                    (ingress_wr_free),
        .wr_ready                   (ingress_wr_ready),
        .wr_peer_reset              (ingress_wr_peer_reset),
        .update_seq                 (update_seq),
        .update_toggle              (update_toggle),
        .update_ack_toggle          (update_ack_toggle),
        .drop_seq                   (drop_seq),
        .drop_toggle                (drop_toggle),
        .drop_ack_toggle            (drop_ack_toggle),
        .nrx_fec_corrected_gray     (nrx_fec_corrected_gray),
        .nrx_fec_uncorrectable_gray (nrx_fec_uncorrectable_gray),
        .nrx_crc_errors_gray        (nrx_crc_errors_gray),
        .nrx_drops_gray             (nrx_drops_gray),
        .nrx_nop_flits_gray         (nrx_nop_flits_gray),
        .nrx_duplicates_gray        (nrx_duplicates_gray)
    );

    cdc_fifo #(
        .WIDTH     (1024),
        .ADDR_BITS (6),
        .STEP_BITS (1)
    ) u_ingress_fifo (
        .wr_clk        (nrx_clk),
        .wr_rst_n      (nrx_rst_n),
        .wr_en         (ingress_wr_en),
        .wr_addr       (ingress_wr_addr),
        .wr_data       (ingress_wr_data),
        .wr_commit     (ingress_wr_commit),
        .wr_ptr        (ingress_wr_ptr),
        .wr_free       (ingress_wr_free),
        .wr_ready      (ingress_wr_ready),
        .wr_peer_reset (ingress_wr_peer_reset),
        .rd_clk        (core_clk),
        .rd_rst_n      (core_rst_n),
        .rd_en         (ingress_rd_en),
        .rd_addr       (ingress_rd_addr),
        .rd_data       (ingress_rd_data),
        .rd_release    (ingress_rd_release),
        .rd_ptr        (ingress_rd_ptr),
        .rd_count      (ingress_rd_count),
        .rd_ready      (ingress_rd_ready),
        .rd_peer_reset (ingress_rd_peer_reset)
    );

    // ------------------------------------------------------------------
    // Window control and replay buffer
    // ------------------------------------------------------------------

    logic          tx_ready;
    logic          tx_issue;
    logic          read_start;
    logic [8:0]    read_slot;
    logic [11:0]   issue_seq;
    logic [1:0]    issue_kind;
    logic          issue_replay;
    logic          write_enable;
    logic [1:0]    write_room;
    logic          flit_written;
    logic [9:0]    flit_native_seq;

    logic [15:0]   replay_timeout;
    logic          ev_tx_new;
    logic          ev_tx_selective;
    logic          ev_tx_timer;
    logic          ev_timer_expiry;
    logic          ev_nak_accepted;
    logic          ev_ack_ignored;
    logic          ev_native_nak;
    logic          ev_restart_done;
    logic [11:0]   next_seq;
    logic [11:0]   oldest_seq;
    logic [9:0]    window_count;
    logic          restart_pending;
    logic [9:0]    confirmed_seq;

    window_control #(
        .WINDOW_FLITS (WINDOW_FLITS)
    ) u_window_control (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .sib_ack_valid     (sib_ack_valid),
        .sib_ack_ready     (sib_ack_ready),
        .sib_ack_data      (sib_ack_data),
        .sib_native_valid  (sib_native_valid),
        .sib_native_ready  (sib_native_ready),
        .sib_native_data   (sib_native_data),
        .update_seq        (update_seq),
        .update_toggle     (update_toggle),
        .update_ack_toggle (update_ack_toggle),
        .drop_seq          (drop_seq),
        .drop_toggle       (drop_toggle),
        .drop_ack_toggle   (drop_ack_toggle),
        .nrx_peer_reset    (ingress_rd_peer_reset),
        .tx_ready          (tx_ready),
        .tx_issue          (tx_issue),
        .read_start        (read_start),
        .read_slot         (read_slot),
        .issue_seq         (issue_seq),
        .issue_kind        (issue_kind),
        .issue_replay      (issue_replay),
        .write_enable      (write_enable),
        .write_room        (write_room),
        .flit_written      (flit_written),
        .flit_native_seq   (flit_native_seq),
        .replay_timeout    (replay_timeout),
        .ev_tx_new         (ev_tx_new),
        .ev_tx_selective   (ev_tx_selective),
        .ev_tx_timer       (ev_tx_timer),
        .ev_timer_expiry   (ev_timer_expiry),
        .ev_nak_accepted   (ev_nak_accepted),
        .ev_ack_ignored    (ev_ack_ignored),
        .ev_native_nak     (ev_native_nak),
        .ev_restart_done   (ev_restart_done),
        .next_seq          (next_seq),
        .oldest_seq        (oldest_seq),
        .window_count      (window_count),
        .restart_pending   (restart_pending),
        .confirmed_seq     (confirmed_seq)
    );

    logic          tx_valid;
    logic          tx_half;
    logic [1023:0] tx_data;
    logic [11:0]   tx_seq;
    logic [1:0]    tx_kind;
    logic          tx_replay;

    replay_buffer u_replay_buffer (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .rd_en           (ingress_rd_en),
        .rd_addr         (ingress_rd_addr),
        .rd_data         (ingress_rd_data),
        .rd_release      (ingress_rd_release),
        .rd_ptr          (ingress_rd_ptr),
        .rd_count        (ingress_rd_count),
        .rd_ready        (ingress_rd_ready),
        .rd_peer_reset   (ingress_rd_peer_reset),
        .next_slot       (next_seq[8:0]),
        .write_room      (write_room),
        .write_enable    (write_enable),
        .flit_written    (flit_written),
        .flit_native_seq (flit_native_seq),
        .read_start      (read_start),
        .read_slot       (read_slot),
        .tx_issue        (tx_issue),
        .issue_seq       (issue_seq),
        .issue_kind      (issue_kind),
        .issue_replay    (issue_replay),
        .tx_valid        (tx_valid),
        .tx_half         (tx_half),
        .tx_data         (tx_data),
        .tx_seq          (tx_seq),
        .tx_kind         (tx_kind),
        .tx_replay       (tx_replay)
    );

    // ------------------------------------------------------------------
    // Framer, gearbox and line crossing
    // ------------------------------------------------------------------

    logic          fr_valid;
    logic          fr_second;
    logic [1023:0] fr_data;
    logic [127:0]  fr_tail;

    extended_framer u_extended_framer (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .tx_valid  (tx_valid),
        .tx_half   (tx_half),
        .tx_data   (tx_data),
        .tx_seq    (tx_seq),
        .tx_kind   (tx_kind),
        .tx_replay (tx_replay),
        .fr_valid  (fr_valid),
        .fr_second (fr_second),
        .fr_data   (fr_data),
        .fr_tail   (fr_tail)
    );

    logic          line_wr_en;
    logic [5:0]    line_wr_addr;
    logic [1023:0] line_wr_data;
    logic          line_wr_commit;
    logic [6:0]    line_wr_ptr;
    logic [6:0]    line_wr_free;
    logic          line_wr_ready;
    logic          line_wr_peer_reset;

    logic          line_rd_en;
    logic [5:0]    line_rd_addr;
    logic [1023:0] line_rd_data;
    logic          line_rd_release;
    logic [6:0]    line_rd_ptr;
    logic [6:0]    line_rd_count;
    logic          line_rd_ready;
    logic          line_rd_peer_reset;

    line_gearbox u_line_gearbox (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .fr_valid      (fr_valid),
        .fr_second     (fr_second),
        .fr_data       (fr_data),
        .fr_tail       (fr_tail),
        .tx_issue      (tx_issue),
        .tx_ready      (tx_ready),
        .wr_en         (line_wr_en),
        .wr_addr       (line_wr_addr),
        .wr_data       (line_wr_data),
        .wr_commit     (line_wr_commit),
        .wr_ptr        (line_wr_ptr),
        .wr_free       (line_wr_free),
        .wr_ready      (line_wr_ready),
        .wr_peer_reset (line_wr_peer_reset)
    );

    cdc_fifo #(
        .WIDTH     (1024),
        .ADDR_BITS (6),
        .STEP_BITS (0)
    ) u_line_fifo (
        .wr_clk        (core_clk),
        .wr_rst_n      (core_rst_n),
        .wr_en         (line_wr_en),
        .wr_addr       (line_wr_addr),
        .wr_data       (line_wr_data),
        .wr_commit     (line_wr_commit),
        .wr_ptr        (line_wr_ptr),
        .wr_free       (line_wr_free),
        .wr_ready      (line_wr_ready),
        .wr_peer_reset (line_wr_peer_reset),
        .rd_clk        (ltx_clk),
        .rd_rst_n      (ltx_rst_n),
        .rd_en         (line_rd_en),
        .rd_addr       (line_rd_addr),
        .rd_data       (line_rd_data),
        .rd_release    (line_rd_release),
        .rd_ptr        (line_rd_ptr),
        .rd_count      (line_rd_count),
        .rd_ready      (line_rd_ready),
        .rd_peer_reset (line_rd_peer_reset)
    );

    line_transmit u_line_transmit (
        .clk           (ltx_clk),
        .rst_n         (ltx_rst_n),
        .rd_en         (line_rd_en),
        .rd_addr       (line_rd_addr),
        .rd_data       (line_rd_data),
        .rd_release    (line_rd_release),
        .rd_ptr        (line_rd_ptr),
        .rd_count      (line_rd_count),
        .rd_ready      (line_rd_ready),
        .rd_peer_reset (line_rd_peer_reset),
        .ltx_data      (ltx_data),
        .ltx_valid     (ltx_valid)
    );

    // ------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------

    logic        req_toggle;
    logic        req_write;
    logic [7:0]  req_addr;
    logic [31:0] req_wdata;
    logic        ack_toggle;
    logic [31:0] ack_rdata;

    ring_node #(
        .RING_NODE_ID (RING_NODE_ID)
    ) u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_n),
        .core_rst_n     (core_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .req_toggle     (req_toggle),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .ack_toggle     (ack_toggle),
        .ack_rdata      (ack_rdata)
    );

    control_registers u_control_registers (
        .clk                        (core_clk),
        .rst_n                      (core_rst_n),
        .ring_rst_n                 (ring_rst_n),
        .req_toggle                 (req_toggle),
        .req_write                  (req_write),
        .req_addr                   (req_addr),
        .req_wdata                  (req_wdata),
        .ack_toggle                 (ack_toggle),
        .ack_rdata                  (ack_rdata),
        .replay_timeout             (replay_timeout),
        .ev_tx_new                  (ev_tx_new),
        .ev_tx_selective            (ev_tx_selective),
        .ev_tx_timer                (ev_tx_timer),
        .ev_timer_expiry            (ev_timer_expiry),
        .ev_nak_accepted            (ev_nak_accepted),
        .ev_ack_ignored             (ev_ack_ignored),
        .ev_native_nak              (ev_native_nak),
        .ev_restart_done            (ev_restart_done),
        .next_seq                   (next_seq),
        .oldest_seq                 (oldest_seq),
        .window_count               (window_count),
        .restart_pending            (restart_pending),
        .confirmed_seq              (confirmed_seq),
        .nrx_fec_corrected_gray     (nrx_fec_corrected_gray),
        .nrx_fec_uncorrectable_gray (nrx_fec_uncorrectable_gray),
        .nrx_crc_errors_gray        (nrx_crc_errors_gray),
        .nrx_drops_gray             (nrx_drops_gray),
        .nrx_nop_flits_gray         (nrx_nop_flits_gray),
        .nrx_duplicates_gray        (nrx_duplicates_gray)
    );

    // ------------------------------------------------------------------
    // Scan outputs
    // ------------------------------------------------------------------
    // Chains are stitched in the layout, which drives these ports.

    assign scan_out = '0;

endmodule
