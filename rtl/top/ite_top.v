// ---------------------------------------------------------------------------
// ite_top.v : task engine top level with four phy-pair slices
// ---------------------------------------------------------------------------

module ite_top (
    // Clocks and resets
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    // Host descriptors
    input  wire         host_desc_valid,
    output wire         host_desc_ready,
    input  wire [127:0] host_desc_data,

    // Host completions
    output wire         host_cpl_valid,
    input  wire         host_cpl_ready,
    output wire [63:0]  host_cpl_data,

    // Phy transmit
    output wire [7:0]   phy_tx_valid,
    input  wire [7:0]   phy_tx_ready,
    output wire [255:0] phy_tx_data,
    output wire [7:0]   phy_tx_sof,
    output wire [7:0]   phy_tx_eof,
    output wire [15:0]  phy_tx_type,
    output wire [7:0]   phy_close,

    // Phy receive
    input  wire [7:0]   phy_rx_valid,
    output wire [7:0]   phy_rx_ready,
    input  wire [255:0] phy_rx_data,
    input  wire [7:0]   phy_rx_sof,
    input  wire [7:0]   phy_rx_eof,
    input  wire [15:0]  phy_rx_type,

    // Phy link events
    input  wire [7:0]   phy_ev_valid,
    input  wire [23:0]  phy_ev_code,

    // Register ring
    input  wire         ring_in_valid,
    input  wire         ring_in_first,
    input  wire [15:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire         ring_out_first,
    output wire [15:0]  ring_out_data,

    // Test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out,
    input  wire         mbist_start,
    output wire         mbist_done,
    output wire         mbist_fail
);

    // =======================================================================
    // Resets
    // =======================================================================

    wire         core_rst_n;
    wire         core_edge_rst_n;
    wire         core_test_rst_n;
    wire         ring_sync_rst_n;

    // The registers in front of the target tables' SRAM ports take the clocked output
    // as a synchronous reset, because those tables keep their words through rst_n and an
    // asynchronous clear there could move a port register's input into its setup window.
    // Both outputs release at the same edge.
    ite_core_reset_sync u_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_rst_n),
        .edge_rst_n (core_edge_rst_n),
        .test_rst_n (core_test_rst_n)
    );

    ite_reset_sync u_ring_rst_sync (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (ring_sync_rst_n)
    );

    // =======================================================================
    // Top scan chains
    // =======================================================================

    wire [3:0]   clk_chain;
    wire [1:0]   ring_chain;

    // =======================================================================
    // Power control
    // =======================================================================

    wire         power_wr_valid;
    wire [9:0]   power_wr_data;
    wire [9:0]   power_state;
    wire         isolate;
    wire         hold;
    wire [7:0]   phy_enable;
    wire [3:0]   slice_rst_n;
    wire [1:0]   clamp_phy;
    wire [1:0]   clamp_ret;
    wire [1:0]   clamp_test;
    wire         ring_bypass;

    wire [2:0]   slice_ring_valid;
    wire [2:0]   slice_ring_first;
    wire [47:0]  slice_ring_data;

    ite_power_ctrl u_power_ctrl (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_sync_rst_n),
        .test_mode      (test_mode),
        .power_wr_valid (power_wr_valid),
        .power_wr_data  (power_wr_data),
        .power_state    (power_state),
        .isolate        (isolate),
        .hold           (hold),
        .phy_enable     (phy_enable),
        .slice_rst_n    (slice_rst_n),
        .clamp_phy      (clamp_phy),
        .clamp_ret      (clamp_ret),
        .clamp_test     (clamp_test),
        .segment_valid  (slice_ring_valid[1]),
        .segment_first  (slice_ring_first[1]),
        .ring_bypass    (ring_bypass),
        .scan_en        (scan_en),
        .scan_in        (clk_chain[0]),
        .scan_out       (clk_chain[1]),
        .ring_scan_in   (ring_chain[0]),
        .ring_scan_out  (ring_chain[1])
    );

    // Ring clamps close with the bypass, in the domain of the signals they hold
    wire         clamp_ring = ring_bypass & ~test_mode;

    // =======================================================================
    // Ring node, top registers and return path
    // =======================================================================

    wire [3:0]   cfg_retry_limit;
    wire         quarantine_release;
    wire         tbl_wr_valid;
    wire         tbl_wr_ready;
    wire         tbl_wr_sel;
    wire [7:0]   tbl_wr_index;
    wire [63:0]  tbl_wr_data;
    wire [8:0]   stat_outstanding_sw;
    wire [7:0]   stat_dropped;
    wire         stat_abort_seen;
    wire         stat_quarantine_busy;
    wire         top_mbist_done;
    wire         top_mbist_fail;

    wire         node_out_valid;
    wire         node_out_first;
    wire [15:0]  node_out_data;
    wire         return_valid;
    wire         return_first;
    wire [15:0]  return_data;

    ite_top_ring u_top_ring (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .edge_rst_n           (core_edge_rst_n),
        .test_rst_n           (core_test_rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_sync_rst_n),
        .ring_in_valid        (ring_in_valid),
        .ring_in_first        (ring_in_first),
        .ring_in_data         (ring_in_data),
        .node_out_valid       (node_out_valid),
        .node_out_first       (node_out_first),
        .node_out_data        (node_out_data),
        .ring_bypass          (ring_bypass),
        .bypass_valid         (slice_ring_valid[1]),
        .bypass_first         (slice_ring_first[1]),
        .bypass_data          (slice_ring_data[31:16]),
        .return_valid         (return_valid),
        .return_first         (return_first),
        .return_data          (return_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_first       (ring_out_first),
        .ring_out_data        (ring_out_data),
        .cfg_retry_limit      (cfg_retry_limit),
        .power_wr_valid       (power_wr_valid),
        .power_wr_data        (power_wr_data),
        .quarantine_release   (quarantine_release),
        .tbl_wr_valid         (tbl_wr_valid),
        .tbl_wr_ready         (tbl_wr_ready),
        .tbl_wr_sel           (tbl_wr_sel),
        .tbl_wr_index         (tbl_wr_index),
        .tbl_wr_data          (tbl_wr_data),
        .power_state          (power_state),
        .stat_outstanding_sw  (stat_outstanding_sw),
        .stat_dropped         (stat_dropped),
        .stat_abort_seen      (stat_abort_seen),
        .stat_quarantine_busy (stat_quarantine_busy),
        .mbist_done           (top_mbist_done),
        .mbist_fail           (top_mbist_fail),
        .scan_en              (scan_en),
        .scan_in              (scan_in[0]),
        .scan_out             (clk_chain[0]),
        .ring_scan_in         (scan_in[1]),
        .ring_scan_out        (ring_chain[0])
    );

    assign scan_out[1] = ring_chain[1];

    // =======================================================================
    // Memory BIST
    // =======================================================================

    wire         mbist_active;
    wire [3:0]   mbist_bist_en;
    wire         mbist_men;
    wire         mbist_we;
    wire         mbist_re;
    wire [7:0]   mbist_addr;
    wire [63:0]  mbist_wdata;
    wire [255:0] mbist_rdata;
    wire         slice_mbist_start;
    wire [3:0]   slice_mbist_done;
    wire [3:0]   slice_mbist_fail;

    ite_top_mbist u_top_mbist (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .mbist_start   (mbist_start),
        .mbist_done    (top_mbist_done),
        .mbist_fail    (top_mbist_fail),
        .mbist_active  (mbist_active),
        .mbist_bist_en (mbist_bist_en),
        .mbist_men     (mbist_men),
        .mbist_we      (mbist_we),
        .mbist_re      (mbist_re),
        .mbist_addr    (mbist_addr),
        .mbist_wdata   (mbist_wdata),
        .mbist_rdata   (mbist_rdata),
        .slice_start   (slice_mbist_start),
        .slice_done    (slice_mbist_done),
        .slice_fail    (slice_mbist_fail),
        .scan_en       (scan_en),
        .scan_in       (clk_chain[1]),
        .scan_out      (clk_chain[2])
    );

    assign mbist_done = top_mbist_done;
    assign mbist_fail = top_mbist_fail;

    // =======================================================================
    // Core
    // =======================================================================

    wire [3:0]   req_valid;
    wire [3:0]   req_first;
    wire [127:0] req_data;
    wire [3:0]   req_retire_valid;
    wire [23:0]  req_retire_slot;
    wire [3:0]   req_bcast_valid;
    wire [31:0]  req_bcast_target;
    wire [127:0] req_bcast_sactive;
    wire [7:0]   req_bcast_flags;
    wire         req_rec_hold;
    wire [3:0]   req_abort;
    wire [3:0]   inbound_stop;

    wire [7:0]   ret_credit;
    wire [7:0]   ret_sent_valid;
    wire [47:0]  ret_sent_slot;
    wire [3:0]   ret_rec_valid;
    wire [255:0] ret_rec_data;
    wire [3:0]   ret_freed_valid;
    wire [255:0] ret_freed_mask;
    wire [255:0] ret_failed_mask;

    // Connection starts and ends at the phy ports, for the arbiter's choice of phy:
    // an inbound OPEN address frame, our OPEN address frame, the close event and the
    // OPEN rejects and time-out
    wire [7:0]   link_inbound;
    wire [7:0]   link_open;
    wire [7:0]   link_closed;
    wire [7:0]   link_refused;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_link
            wire [2:0] code = phy_ev_code[3*p +: 3];

            assign link_inbound[p] = phy_rx_valid[p] & phy_rx_sof[p] & (phy_rx_type[2*p +: 2] == 2'd0);
            assign link_open[p]    = phy_tx_valid[p] & phy_tx_sof[p] & (phy_tx_type[2*p +: 2] == 2'd0);
            assign link_closed[p]  = phy_ev_valid[p] & (code == 3'd7);
            assign link_refused[p] = phy_ev_valid[p] & ((code == 3'd2) | (code == 3'd3) | (code == 3'd4));
        end
    endgenerate

    ite_top_core u_core (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .edge_rst_n           (core_edge_rst_n),
        .test_rst_n           (core_test_rst_n),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .scan_in              (clk_chain[2]),
        .scan_out             (clk_chain[3]),
        .host_desc_valid      (host_desc_valid),
        .host_desc_ready      (host_desc_ready),
        .host_desc_data       (host_desc_data),
        .host_cpl_valid       (host_cpl_valid),
        .host_cpl_ready       (host_cpl_ready),
        .host_cpl_data        (host_cpl_data),
        .req_valid            (req_valid),
        .req_first            (req_first),
        .req_data             (req_data),
        .req_retire_valid     (req_retire_valid),
        .req_retire_slot      (req_retire_slot),
        .req_bcast_valid      (req_bcast_valid),
        .req_bcast_target     (req_bcast_target),
        .req_bcast_sactive    (req_bcast_sactive),
        .req_bcast_flags      (req_bcast_flags),
        .req_rec_hold         (req_rec_hold),
        .req_abort            (req_abort),
        .inbound_stop         (inbound_stop),
        .ret_credit           (ret_credit),
        .ret_sent_valid       (ret_sent_valid),
        .ret_sent_slot        (ret_sent_slot),
        .ret_rec_valid        (ret_rec_valid),
        .ret_rec_data         (ret_rec_data),
        .ret_freed_valid      (ret_freed_valid),
        .ret_freed_mask       (ret_freed_mask),
        .ret_failed_mask      (ret_failed_mask),
        .link_inbound         (link_inbound),
        .link_open            (link_open),
        .link_closed          (link_closed),
        .link_refused         (link_refused),
        .cfg_retry_limit      (cfg_retry_limit),
        .pwr_isolate          (isolate),
        .pwr_hold             (hold),
        .pwr_phy_enable       (phy_enable),
        .tbl_wr_valid         (tbl_wr_valid),
        .tbl_wr_ready         (tbl_wr_ready),
        .tbl_wr_sel           (tbl_wr_sel),
        .tbl_wr_index         (tbl_wr_index),
        .tbl_wr_data          (tbl_wr_data),
        .quarantine_release   (quarantine_release),
        .stat_outstanding_sw  (stat_outstanding_sw),
        .stat_dropped         (stat_dropped),
        .stat_abort_seen      (stat_abort_seen),
        .stat_quarantine_busy (stat_quarantine_busy),
        .mbist_active         (mbist_active),
        .mbist_bist_en        (mbist_bist_en),
        .mbist_men            (mbist_men),
        .mbist_we             (mbist_we),
        .mbist_re             (mbist_re),
        .mbist_addr           (mbist_addr),
        .mbist_wdata          (mbist_wdata),
        .mbist_rdata          (mbist_rdata)
    );

    assign scan_out[0] = clk_chain[3];

    // =======================================================================
    // Slices
    // =======================================================================

    // While bypassed, slice 2 gets no beats, so a frame that returns
    // unclaimed has changed nothing in slices 2 and 3.
    wire [3:0]   slice_in_valid = {slice_ring_valid[2], slice_ring_valid[1] & ~ring_bypass,
                                   slice_ring_valid[0], node_out_valid};
    wire [3:0]   slice_in_first = {slice_ring_first[2:0], node_out_first};
    wire [63:0]  slice_in_data  = {slice_ring_data[47:0], node_out_data};

    // Slice outputs before the clamps
    wire [7:0]   raw_tx_valid;
    wire [255:0] raw_tx_data;
    wire [7:0]   raw_tx_sof;
    wire [7:0]   raw_tx_eof;
    wire [15:0]  raw_tx_type;
    wire [7:0]   raw_close;
    wire [7:0]   raw_rx_ready;
    wire [7:0]   raw_credit;
    wire [7:0]   raw_sent_valid;
    wire [47:0]  raw_sent_slot;
    wire [3:0]   raw_rec_valid;
    wire [255:0] raw_rec_data;
    wire [3:0]   raw_freed_valid;
    wire [255:0] raw_freed_mask;
    wire [255:0] raw_failed_mask;
    wire [3:0]   raw_ring_valid;
    wire [3:0]   raw_ring_first;
    wire [63:0]  raw_ring_data;
    wire [7:0]   raw_scan_out;
    wire [3:0]   raw_mbist_done;
    wire [3:0]   raw_mbist_fail;

    ite_slice u_slice_0 (
        .clk               (clk),
        .rst_n             (slice_rst_n[0]),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_sync_rst_n),
        .phy_tx_valid      (raw_tx_valid[1:0]),
        .phy_tx_ready      (phy_tx_ready[1:0]),
        .phy_tx_data       (raw_tx_data[63:0]),
        .phy_tx_sof        (raw_tx_sof[1:0]),
        .phy_tx_eof        (raw_tx_eof[1:0]),
        .phy_tx_type       (raw_tx_type[3:0]),
        .phy_close         (raw_close[1:0]),
        .phy_rx_valid      (phy_rx_valid[1:0]),
        .phy_rx_ready      (raw_rx_ready[1:0]),
        .phy_rx_data       (phy_rx_data[63:0]),
        .phy_rx_sof        (phy_rx_sof[1:0]),
        .phy_rx_eof        (phy_rx_eof[1:0]),
        .phy_rx_type       (phy_rx_type[3:0]),
        .phy_ev_valid      (phy_ev_valid[1:0]),
        .phy_ev_code       (phy_ev_code[5:0]),
        .req_valid         (req_valid[0]),
        .req_first         (req_first[0]),
        .req_data          (req_data[31:0]),
        .req_retire_valid  (req_retire_valid[0]),
        .req_retire_slot   (req_retire_slot[5:0]),
        .req_bcast_valid   (req_bcast_valid),
        .req_bcast_target  (req_bcast_target),
        .req_bcast_sactive (req_bcast_sactive),
        .req_bcast_flags   (req_bcast_flags),
        .req_rec_hold      (req_rec_hold),
        .req_abort         (req_abort[0]),
        .ret_credit        (raw_credit[1:0]),
        .ret_sent_valid    (raw_sent_valid[1:0]),
        .ret_sent_slot     (raw_sent_slot[11:0]),
        .ret_rec_valid     (raw_rec_valid[0]),
        .ret_rec_data      (raw_rec_data[63:0]),
        .ret_freed_valid   (raw_freed_valid[0]),
        .ret_freed_mask    (raw_freed_mask[63:0]),
        .ret_failed_mask   (raw_failed_mask[63:0]),
        .ring_in_valid     (slice_in_valid[0]),
        .ring_in_first     (slice_in_first[0]),
        .ring_in_data      (slice_in_data[15:0]),
        .ring_out_valid    (raw_ring_valid[0]),
        .ring_out_first    (raw_ring_first[0]),
        .ring_out_data     (raw_ring_data[15:0]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:2]),
        .scan_out          (raw_scan_out[1:0]),
        .mbist_start       (slice_mbist_start),
        .mbist_done        (raw_mbist_done[0]),
        .mbist_fail        (raw_mbist_fail[0])
    );

    ite_slice u_slice_1 (
        .clk               (clk),
        .rst_n             (slice_rst_n[1]),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_sync_rst_n),
        .phy_tx_valid      (raw_tx_valid[3:2]),
        .phy_tx_ready      (phy_tx_ready[3:2]),
        .phy_tx_data       (raw_tx_data[127:64]),
        .phy_tx_sof        (raw_tx_sof[3:2]),
        .phy_tx_eof        (raw_tx_eof[3:2]),
        .phy_tx_type       (raw_tx_type[7:4]),
        .phy_close         (raw_close[3:2]),
        .phy_rx_valid      (phy_rx_valid[3:2]),
        .phy_rx_ready      (raw_rx_ready[3:2]),
        .phy_rx_data       (phy_rx_data[127:64]),
        .phy_rx_sof        (phy_rx_sof[3:2]),
        .phy_rx_eof        (phy_rx_eof[3:2]),
        .phy_rx_type       (phy_rx_type[7:4]),
        .phy_ev_valid      (phy_ev_valid[3:2]),
        .phy_ev_code       (phy_ev_code[11:6]),
        .req_valid         (req_valid[1]),
        .req_first         (req_first[1]),
        .req_data          (req_data[63:32]),
        .req_retire_valid  (req_retire_valid[1]),
        .req_retire_slot   (req_retire_slot[11:6]),
        .req_bcast_valid   (req_bcast_valid),
        .req_bcast_target  (req_bcast_target),
        .req_bcast_sactive (req_bcast_sactive),
        .req_bcast_flags   (req_bcast_flags),
        .req_rec_hold      (req_rec_hold),
        .req_abort         (req_abort[1]),
        .ret_credit        (raw_credit[3:2]),
        .ret_sent_valid    (raw_sent_valid[3:2]),
        .ret_sent_slot     (raw_sent_slot[23:12]),
        .ret_rec_valid     (raw_rec_valid[1]),
        .ret_rec_data      (raw_rec_data[127:64]),
        .ret_freed_valid   (raw_freed_valid[1]),
        .ret_freed_mask    (raw_freed_mask[127:64]),
        .ret_failed_mask   (raw_failed_mask[127:64]),
        .ring_in_valid     (slice_in_valid[1]),
        .ring_in_first     (slice_in_first[1]),
        .ring_in_data      (slice_in_data[31:16]),
        .ring_out_valid    (raw_ring_valid[1]),
        .ring_out_first    (raw_ring_first[1]),
        .ring_out_data     (raw_ring_data[31:16]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[5:4]),
        .scan_out          (raw_scan_out[3:2]),
        .mbist_start       (slice_mbist_start),
        .mbist_done        (raw_mbist_done[1]),
        .mbist_fail        (raw_mbist_fail[1])
    );

    ite_slice u_slice_2 (
        .clk               (clk),
        .rst_n             (slice_rst_n[2]),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_sync_rst_n),
        .phy_tx_valid      (raw_tx_valid[5:4]),
        .phy_tx_ready      (phy_tx_ready[5:4]),
        .phy_tx_data       (raw_tx_data[191:128]),
        .phy_tx_sof        (raw_tx_sof[5:4]),
        .phy_tx_eof        (raw_tx_eof[5:4]),
        .phy_tx_type       (raw_tx_type[11:8]),
        .phy_close         (raw_close[5:4]),
        .phy_rx_valid      (phy_rx_valid[5:4]),
        .phy_rx_ready      (raw_rx_ready[5:4]),
        .phy_rx_data       (phy_rx_data[191:128]),
        .phy_rx_sof        (phy_rx_sof[5:4]),
        .phy_rx_eof        (phy_rx_eof[5:4]),
        .phy_rx_type       (phy_rx_type[11:8]),
        .phy_ev_valid      (phy_ev_valid[5:4]),
        .phy_ev_code       (phy_ev_code[17:12]),
        .req_valid         (req_valid[2]),
        .req_first         (req_first[2]),
        .req_data          (req_data[95:64]),
        .req_retire_valid  (req_retire_valid[2]),
        .req_retire_slot   (req_retire_slot[17:12]),
        .req_bcast_valid   (req_bcast_valid),
        .req_bcast_target  (req_bcast_target),
        .req_bcast_sactive (req_bcast_sactive),
        .req_bcast_flags   (req_bcast_flags),
        .req_rec_hold      (req_rec_hold),
        .req_abort         (req_abort[2]),
        .ret_credit        (raw_credit[5:4]),
        .ret_sent_valid    (raw_sent_valid[5:4]),
        .ret_sent_slot     (raw_sent_slot[35:24]),
        .ret_rec_valid     (raw_rec_valid[2]),
        .ret_rec_data      (raw_rec_data[191:128]),
        .ret_freed_valid   (raw_freed_valid[2]),
        .ret_freed_mask    (raw_freed_mask[191:128]),
        .ret_failed_mask   (raw_failed_mask[191:128]),
        .ring_in_valid     (slice_in_valid[2]),
        .ring_in_first     (slice_in_first[2]),
        .ring_in_data      (slice_in_data[47:32]),
        .ring_out_valid    (raw_ring_valid[2]),
        .ring_out_first    (raw_ring_first[2]),
        .ring_out_data     (raw_ring_data[47:32]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:6]),
        .scan_out          (raw_scan_out[5:4]),
        .mbist_start       (slice_mbist_start),
        .mbist_done        (raw_mbist_done[2]),
        .mbist_fail        (raw_mbist_fail[2])
    );

    ite_slice u_slice_3 (
        .clk               (clk),
        .rst_n             (slice_rst_n[3]),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_sync_rst_n),
        .phy_tx_valid      (raw_tx_valid[7:6]),
        .phy_tx_ready      (phy_tx_ready[7:6]),
        .phy_tx_data       (raw_tx_data[255:192]),
        .phy_tx_sof        (raw_tx_sof[7:6]),
        .phy_tx_eof        (raw_tx_eof[7:6]),
        .phy_tx_type       (raw_tx_type[15:12]),
        .phy_close         (raw_close[7:6]),
        .phy_rx_valid      (phy_rx_valid[7:6]),
        .phy_rx_ready      (raw_rx_ready[7:6]),
        .phy_rx_data       (phy_rx_data[255:192]),
        .phy_rx_sof        (phy_rx_sof[7:6]),
        .phy_rx_eof        (phy_rx_eof[7:6]),
        .phy_rx_type       (phy_rx_type[15:12]),
        .phy_ev_valid      (phy_ev_valid[7:6]),
        .phy_ev_code       (phy_ev_code[23:18]),
        .req_valid         (req_valid[3]),
        .req_first         (req_first[3]),
        .req_data          (req_data[127:96]),
        .req_retire_valid  (req_retire_valid[3]),
        .req_retire_slot   (req_retire_slot[23:18]),
        .req_bcast_valid   (req_bcast_valid),
        .req_bcast_target  (req_bcast_target),
        .req_bcast_sactive (req_bcast_sactive),
        .req_bcast_flags   (req_bcast_flags),
        .req_rec_hold      (req_rec_hold),
        .req_abort         (req_abort[3]),
        .ret_credit        (raw_credit[7:6]),
        .ret_sent_valid    (raw_sent_valid[7:6]),
        .ret_sent_slot     (raw_sent_slot[47:36]),
        .ret_rec_valid     (raw_rec_valid[3]),
        .ret_rec_data      (raw_rec_data[255:192]),
        .ret_freed_valid   (raw_freed_valid[3]),
        .ret_freed_mask    (raw_freed_mask[255:192]),
        .ret_failed_mask   (raw_failed_mask[255:192]),
        .ring_in_valid     (slice_in_valid[3]),
        .ring_in_first     (slice_in_first[3]),
        .ring_in_data      (slice_in_data[63:48]),
        .ring_out_valid    (raw_ring_valid[3]),
        .ring_out_first    (raw_ring_first[3]),
        .ring_out_data     (raw_ring_data[63:48]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[9:8]),
        .scan_out          (raw_scan_out[7:6]),
        .mbist_start       (slice_mbist_start),
        .mbist_done        (raw_mbist_done[3]),
        .mbist_fail        (raw_mbist_fail[3])
    );

    // Clamps and port assignments of each slice
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_slice
            wire [1:0]   tx_valid    = raw_tx_valid[2*i +: 2];
            wire [63:0]  tx_data     = raw_tx_data[64*i +: 64];
            wire [1:0]   tx_sof      = raw_tx_sof[2*i +: 2];
            wire [1:0]   tx_eof      = raw_tx_eof[2*i +: 2];
            wire [3:0]   tx_type     = raw_tx_type[4*i +: 4];
            wire [1:0]   close       = raw_close[2*i +: 2];
            wire [1:0]   rx_ready    = raw_rx_ready[2*i +: 2];
            wire [1:0]   credit      = raw_credit[2*i +: 2];
            wire [1:0]   sent_valid  = raw_sent_valid[2*i +: 2];
            wire [11:0]  sent_slot   = raw_sent_slot[12*i +: 12];
            wire         rec_valid   = raw_rec_valid[i];
            wire [63:0]  rec_data    = raw_rec_data[64*i +: 64];
            wire         freed_valid = raw_freed_valid[i];
            wire [63:0]  freed_mask  = raw_freed_mask[64*i +: 64];
            wire [63:0]  failed_mask = raw_failed_mask[64*i +: 64];
            wire         out_valid   = raw_ring_valid[i];
            wire         out_first   = raw_ring_first[i];
            wire [15:0]  out_data    = raw_ring_data[16*i +: 16];
            wire [1:0]   chain_out   = raw_scan_out[2*i +: 2];
            wire         done        = raw_mbist_done[i];
            wire         fail        = raw_mbist_fail[i];

            // Slice outputs by destination: phy ports, core, test ports
            wire [77:0]  phy_raw  = {tx_valid, tx_sof, tx_eof, tx_type, tx_data, close, rx_ready};
            wire [209:0] ret_raw  = {credit, sent_valid, sent_slot, rec_valid, rec_data,
                                     freed_valid, freed_mask, failed_mask};
            wire [3:0]   test_raw = {done, fail, chain_out[0], chain_out[1]};
            wire [77:0]  phy_out;
            wire [209:0] ret_out;
            wire [3:0]   test_out;

            if (i < 2) begin : g_on
                assign phy_out  = phy_raw;
                assign ret_out  = ret_raw;
                assign test_out = test_raw;
            end else begin : g_switched
                // Phy port clamps stand in the south strip, the others in
                // the bus strip, so each group is its own instance.
                ite_clamp #(
                    .WIDTH (78),
                    .HIGH  (78'd0)
                ) u_phy_clamp (
                    .clamp    (clamp_phy[i-2]),
                    .data_in  (phy_raw),
                    .data_out (phy_out)
                );

                ite_clamp #(
                    .WIDTH (210),
                    .HIGH  (210'd0)
                ) u_ret_clamp (
                    .clamp    (clamp_ret[i-2]),
                    .data_in  (ret_raw),
                    .data_out (ret_out)
                );

                // An isolated slice counts as done and not failed
                ite_clamp #(
                    .WIDTH (3),
                    .HIGH  (3'b100)
                ) u_test_clamp (
                    .clamp    (clamp_test[i-2]),
                    .data_in  (test_raw[3:1]),
                    .data_out (test_out[3:1])
                );

                ite_clamp #(
                    .WIDTH (1),
                    .HIGH  (1'b0)
                ) u_ring_scan_clamp (
                    .clamp    (clamp_ring),
                    .data_in  (test_raw[0]),
                    .data_out (test_out[0])
                );
            end

            assign phy_tx_valid[2*i +: 2]      = phy_out[77:76];
            assign phy_tx_sof[2*i +: 2]        = phy_out[75:74];
            assign phy_tx_eof[2*i +: 2]        = phy_out[73:72];
            assign phy_tx_type[4*i +: 4]       = phy_out[71:68];
            assign phy_tx_data[64*i +: 64]     = phy_out[67:4];
            assign phy_close[2*i +: 2]         = phy_out[3:2];
            // Inbound stop of the top, outside the slice
            assign phy_rx_ready[2*i +: 2]      = phy_out[1:0] & ~{2{inbound_stop[i]}};

            assign ret_credit[2*i +: 2]        = ret_out[209:208];
            assign ret_sent_valid[2*i +: 2]    = ret_out[207:206];
            assign ret_sent_slot[12*i +: 12]   = ret_out[205:194];
            assign ret_rec_valid[i]            = ret_out[193];
            assign ret_rec_data[64*i +: 64]    = ret_out[192:129];
            assign ret_freed_valid[i]          = ret_out[128];
            assign ret_freed_mask[64*i +: 64]  = ret_out[127:64];
            assign ret_failed_mask[64*i +: 64] = ret_out[63:0];

            assign slice_mbist_done[i]         = test_out[3];
            assign slice_mbist_fail[i]         = test_out[2];
            assign scan_out[3+2*i]             = test_out[0];

            // A slice's clk chain ends in one top register, because the slices' scan
            // outputs are up to 4 mm from the test ports on the west edge
            reg chain_end;

            always @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n)
                    chain_end <= 1'b0;
                else
                    chain_end <= test_out[1];
            end

            assign scan_out[2+2*i] = chain_end;

            // Only slice 3's ring output leaves the switched domain
            if (i == 3) begin : g_return
                wire [17:0] ring_raw = {out_valid, out_first, out_data};
                wire [17:0] ring_out;

                ite_clamp #(
                    .WIDTH (18),
                    .HIGH  (18'd0)
                ) u_ring_clamp (
                    .clamp    (clamp_ring),
                    .data_in  (ring_raw),
                    .data_out (ring_out)
                );

                assign return_valid = ring_out[17];
                assign return_first = ring_out[16];
                assign return_data  = ring_out[15:0];
            end else begin : g_pass
                assign slice_ring_valid[i]         = out_valid;
                assign slice_ring_first[i]         = out_first;
                assign slice_ring_data[16*i +: 16] = out_data;
            end
        end
    endgenerate

    // =======================================================================
    // Checks
    // =======================================================================

    // A switched slice's reset clears its output registers asynchronously, and the
    // top's registers capture those outputs at every edge on a path that no timing
    // check covers. The slice may therefore be in reset only while every clamp group
    // of its outputs is closed. Test mode opens the clamps, so the check holds outside
    // test mode only. It is judged out of reset, and only once a reset has been seen
    // at a clock edge, because in gate-level simulation every register starts from a
    // random value, the reset synchronizer's too.
`ifndef SYNTHESIS
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!core_rst_n)
            reset_seen <= 1'b1;
        if (reset_seen && core_rst_n && !scan_en && !test_mode) begin
            // A switched slice is reset only behind closed clamps
            assert (slice_rst_n[2] || (clamp_phy[0] && clamp_ret[0] && clamp_test[0]));
            assert (slice_rst_n[3] || (clamp_phy[1] && clamp_ret[1] && clamp_test[1]));
            // A frame starts only against the receive credit, which the bounds of the
            // record lanes and the ATA status table rely on
            assert ((phy_rx_valid & phy_rx_sof & ~phy_rx_ready) == 8'd0);
        end
    end
`endif

endmodule
