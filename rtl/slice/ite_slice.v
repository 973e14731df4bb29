// ---------------------------------------------------------------------------
// ite_slice.v : phy-pair slice of the task engine
// ---------------------------------------------------------------------------

module ite_slice #(
    parameter OPEN_SLOTS = 10
) (
    // Clocks and resets
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    // Phy transmit
    output wire [1:0]   phy_tx_valid,
    input  wire [1:0]   phy_tx_ready,
    output wire [63:0]  phy_tx_data,
    output wire [1:0]   phy_tx_sof,
    output wire [1:0]   phy_tx_eof,
    output wire [3:0]   phy_tx_type,
    output wire [1:0]   phy_close,

    // Phy receive
    input  wire [1:0]   phy_rx_valid,
    output wire [1:0]   phy_rx_ready,
    input  wire [63:0]  phy_rx_data,
    input  wire [1:0]   phy_rx_sof,
    input  wire [1:0]   phy_rx_eof,
    input  wire [3:0]   phy_rx_type,

    // Phy link events
    input  wire [1:0]   phy_ev_valid,
    input  wire [5:0]   phy_ev_code,

    // Requests, retires and broadcasts from the top
    input  wire         req_valid,
    input  wire         req_first,
    input  wire [31:0]  req_data,
    input  wire         req_retire_valid,
    input  wire [5:0]   req_retire_slot,
    input  wire [3:0]   req_bcast_valid,
    input  wire [31:0]  req_bcast_target,
    input  wire [127:0] req_bcast_sactive,
    input  wire [7:0]   req_bcast_flags,
    input  wire         req_rec_hold,
    input  wire         req_abort,

    // Credits, records and freed slots to the top
    output wire [1:0]   ret_credit,
    output wire [1:0]   ret_sent_valid,
    output wire [11:0]  ret_sent_slot,
    output wire         ret_rec_valid,
    output wire [63:0]  ret_rec_data,
    output wire         ret_freed_valid,
    output wire [63:0]  ret_freed_mask,
    output wire [63:0]  ret_failed_mask,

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
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         mbist_start,
    output wire         mbist_done,
    output wire         mbist_fail
);

    // =======================================================================
    // Resets
    // =======================================================================

    wire core_rst_n;
    wire ring_reset_n;

    ite_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_rst_n)
    );

    ite_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (ring_reset_n)
    );

    // Clk chain in placement order: receive paths, sense buffer, records,
    // matcher, transmit side, ring registers, memory test.
    wire [7:0] chain;

    // =======================================================================
    // Receive paths
    // =======================================================================

    wire         mbist_active;
    wire         abort_level;
    wire         rx_block = mbist_active | abort_level;
    wire [1:0]   reserve_valid;
    wire [5:0]   reserve_entry;
    wire [1:0]   reserve_take;
    wire [1:0]   sense_valid;
    wire [15:0]  sense_addr;
    wire [63:0]  sense_data;
    wire [1:0]   sense_pop;
    wire [1:0]   record_valid;
    wire [127:0] record_data;
    wire [1:0]   record_pop;
    wire [1:0]   second_valid;
    wire [127:0] second_data;
    wire [1:0]   second_pop;
    wire [1:0]   crc_error;
    wire [1:0]   frame_dropped;
    wire [1:0]   open_reject;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_rx
            wire path_scan_in = (p == 0) ? scan_in[0] : chain[0];

            ite_slice_rx_path u_rx_path (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .scan_en       (scan_en),
                .scan_in       (path_scan_in),
                .scan_out      (chain[p]),
                .phy_rx_valid  (phy_rx_valid[p]),
                .phy_rx_sof    (phy_rx_sof[p]),
                .phy_rx_eof    (phy_rx_eof[p]),
                .phy_rx_type   (phy_rx_type[2*p +: 2]),
                .phy_rx_data   (phy_rx_data[32*p +: 32]),
                .phy_rx_ready  (phy_rx_ready[p]),
                .phy_ev_valid  (phy_ev_valid[p]),
                .phy_ev_code   (phy_ev_code[3*p +: 3]),
                .open_reject   (open_reject[p]),
                .block         (rx_block),
                .abort         (abort_level),
                .reserve_valid (reserve_valid[p]),
                .reserve_entry (reserve_entry[3*p +: 3]),
                .reserve_take  (reserve_take[p]),
                .sense_valid   (sense_valid[p]),
                .sense_addr    (sense_addr[8*p +: 8]),
                .sense_data    (sense_data[32*p +: 32]),
                .sense_pop     (sense_pop[p]),
                .record_valid  (record_valid[p]),
                .record_data   (record_data[64*p +: 64]),
                .record_pop    (record_pop[p]),
                .second_valid  (second_valid[p]),
                .second_data   (second_data[64*p +: 64]),
                .second_pop    (second_pop[p]),
                .crc_error     (crc_error[p]),
                .frame_dropped (frame_dropped[p])
            );
        end
    endgenerate

    // =======================================================================
    // Sense buffer
    // =======================================================================

    wire        fetch_valid;
    wire [7:0]  fetch_addr;
    wire [31:0] fetch_data;
    wire        release_valid;
    wire [2:0]  release_entry;
    wire        sense_bist_en;
    wire        sense_bist_men;
    wire        sense_bist_we;
    wire        sense_bist_re;
    wire [7:0]  sense_bist_addr;
    wire [31:0] sense_bist_wdata;
    wire [31:0] sense_bist_rdata;

    ite_slice_sense u_sense (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (chain[1]),
        .scan_out      (chain[2]),
        .write_valid   (sense_valid),
        .write_addr    (sense_addr),
        .write_data    (sense_data),
        .write_pop     (sense_pop),
        .reserve_valid (reserve_valid),
        .reserve_entry (reserve_entry),
        .reserve_take  (reserve_take),
        .fetch_valid   (fetch_valid),
        .fetch_addr    (fetch_addr),
        .fetch_data    (fetch_data),
        .release_valid (release_valid),
        .release_entry (release_entry),
        .bist_en       (sense_bist_en),
        .bist_men      (sense_bist_men),
        .bist_we       (sense_bist_we),
        .bist_re       (sense_bist_re),
        .bist_addr     (sense_bist_addr),
        .bist_wdata    (sense_bist_wdata),
        .bist_rdata    (sense_bist_rdata)
    );

    // =======================================================================
    // Records
    // =======================================================================

    wire       fail_valid;
    wire [5:0] fail_slot;
    wire [7:0] fail_reason;
    wire       fail_ready;

    ite_slice_records u_records (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (chain[2]),
        .scan_out      (chain[3]),
        .req_rec_hold  (req_rec_hold),
        .abort         (abort_level),
        .path_valid    (record_valid),
        .path_data     (record_data),
        .path_pop      (record_pop),
        .second_valid  (second_valid),
        .second_data   (second_data),
        .second_pop    (second_pop),
        .fail_valid    (fail_valid),
        .fail_slot     (fail_slot),
        .fail_reason   (fail_reason),
        .fail_ready    (fail_ready),
        .ret_rec_valid (ret_rec_valid),
        .ret_rec_data  (ret_rec_data)
    );

    // =======================================================================
    // Matcher
    // =======================================================================

    wire [1:0]  sent_valid;
    wire [11:0] sent_slot;
    wire [1:0]  sent_stp;
    wire [15:0] sent_target;
    wire [9:0]  sent_ncq;
    wire [3:0]  bsy_clear_valid;
    wire [3:0]  err_valid;
    wire [31:0] bsy_clear_target;
    wire [63:0] err_failed_mask;
    wire [63:0] tag_clear_mask;
    wire        sent_parked;

    ite_slice_matcher u_matcher (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (chain[3]),
        .scan_out          (chain[4]),
        .req_bcast_valid   (req_bcast_valid),
        .req_bcast_target  (req_bcast_target),
        .req_bcast_sactive (req_bcast_sactive),
        .req_bcast_flags   (req_bcast_flags),
        .req_retire_valid  (req_retire_valid),
        .req_retire_slot   (req_retire_slot),
        .req_abort         (req_abort),
        .sent_valid        (sent_valid),
        .sent_slot         (sent_slot),
        .sent_stp          (sent_stp),
        .sent_target       (sent_target),
        .sent_ncq          (sent_ncq),
        .bsy_clear_valid   (bsy_clear_valid),
        .err_valid         (err_valid),
        .bsy_clear_target  (bsy_clear_target),
        .err_failed_mask   (err_failed_mask),
        .tag_clear_mask    (tag_clear_mask),
        .sent_parked       (sent_parked),
        .ret_freed_valid   (ret_freed_valid),
        .ret_freed_mask    (ret_freed_mask),
        .ret_failed_mask   (ret_failed_mask),
        .abort_level       (abort_level)
    );

    // =======================================================================
    // Transmit side
    // =======================================================================

    wire [3:0]  reject_retry_limit;
    wire [63:0] sas_addr;
    wire        config_loaded;
    wire        tag_bist_en;
    wire        tag_bist_men;
    wire        tag_bist_we;
    wire        tag_bist_re;
    wire [5:0]  tag_bist_addr;
    wire [63:0] tag_bist_wdata;
    wire [63:0] tag_bist_rdata;
    wire        tag_read_valid;
    wire [5:0]  tag_read_slot;
    wire [63:0] tag_read_data;

    ite_slice_tx #(
        .OPEN_SLOTS (OPEN_SLOTS)
    ) u_tx (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .test_mode              (test_mode),
        .scan_en                (scan_en),
        .scan_in                (chain[4]),
        .scan_out               (chain[5]),
        .req_valid              (req_valid),
        .req_first              (req_first),
        .req_data               (req_data),
        .req_retire_valid       (req_retire_valid),
        .req_retire_slot        (req_retire_slot),
        .req_abort              (req_abort),
        .phy_tx_valid           (phy_tx_valid),
        .phy_tx_ready           (phy_tx_ready),
        .phy_tx_data            (phy_tx_data),
        .phy_tx_sof             (phy_tx_sof),
        .phy_tx_eof             (phy_tx_eof),
        .phy_tx_type            (phy_tx_type),
        .phy_close              (phy_close),
        .phy_ev_valid           (phy_ev_valid),
        .phy_ev_code            (phy_ev_code),
        .phy_rx_valid           (phy_rx_valid),
        .phy_rx_sof             (phy_rx_sof),
        .phy_rx_type            (phy_rx_type),
        .ret_credit             (ret_credit),
        .ret_sent_valid         (ret_sent_valid),
        .ret_sent_slot          (ret_sent_slot),
        .sent_valid             (sent_valid),
        .sent_slot              (sent_slot),
        .sent_stp               (sent_stp),
        .sent_target            (sent_target),
        .sent_ncq               (sent_ncq),
        .fail_valid             (fail_valid),
        .fail_slot              (fail_slot),
        .fail_reason            (fail_reason),
        .fail_ready             (fail_ready),
        .bsy_clear_valid        (bsy_clear_valid),
        .err_valid              (err_valid),
        .bsy_clear_target       (bsy_clear_target),
        .err_failed_mask        (err_failed_mask),
        .tag_clear_mask         (tag_clear_mask),
        .sent_parked            (sent_parked),
        .cfg_reject_retry_limit (reject_retry_limit),
        .cfg_sas_addr           (sas_addr),
        .cfg_loaded             (config_loaded),
        .tag_read_valid         (tag_read_valid),
        .tag_read_slot          (tag_read_slot),
        .tag_read_data          (tag_read_data),
        .bist_en                (tag_bist_en),
        .bist_men               (tag_bist_men),
        .bist_we                (tag_bist_we),
        .bist_re                (tag_bist_re),
        .bist_addr              (tag_bist_addr),
        .bist_wdata             (tag_bist_wdata),
        .bist_rdata             (tag_bist_rdata)
    );

    // =======================================================================
    // Ring registers
    // =======================================================================

    wire core_mbist_done;
    wire core_mbist_fail;

    ite_slice_ring u_ring (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_reset_n),
        .scan_en            (scan_en),
        .scan_in            (chain[5]),
        .scan_out           (chain[6]),
        .ring_scan_in       (scan_in[1]),
        .ring_scan_out      (scan_out[1]),
        .ring_in_valid      (ring_in_valid),
        .ring_in_first      (ring_in_first),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_first     (ring_out_first),
        .ring_out_data      (ring_out_data),
        .reject_retry_limit (reject_retry_limit),
        .sas_addr           (sas_addr),
        .config_loaded      (config_loaded),
        .fetch_valid        (fetch_valid),
        .fetch_addr         (fetch_addr),
        .fetch_data         (fetch_data),
        .release_valid      (release_valid),
        .release_entry      (release_entry),
        .tag_read_valid     (tag_read_valid),
        .tag_read_slot      (tag_read_slot),
        .tag_read_data      (tag_read_data),
        .crc_error          (crc_error),
        .frame_dropped      (frame_dropped),
        .open_reject        (open_reject),
        .mbist_done         (core_mbist_done),
        .mbist_fail         (core_mbist_fail)
    );

    // =======================================================================
    // Memory test
    // =======================================================================

    ite_slice_mbist u_mbist (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .scan_in          (chain[6]),
        .scan_out         (chain[7]),
        .mbist_start      (mbist_start),
        .mbist_done       (core_mbist_done),
        .mbist_fail       (core_mbist_fail),
        .active           (mbist_active),
        .tag_bist_en      (tag_bist_en),
        .tag_bist_men     (tag_bist_men),
        .tag_bist_we      (tag_bist_we),
        .tag_bist_re      (tag_bist_re),
        .tag_bist_addr    (tag_bist_addr),
        .tag_bist_wdata   (tag_bist_wdata),
        .tag_bist_rdata   (tag_bist_rdata),
        .sense_bist_en    (sense_bist_en),
        .sense_bist_men   (sense_bist_men),
        .sense_bist_we    (sense_bist_we),
        .sense_bist_re    (sense_bist_re),
        .sense_bist_addr  (sense_bist_addr),
        .sense_bist_wdata (sense_bist_wdata),
        .sense_bist_rdata (sense_bist_rdata)
    );

    assign mbist_done  = core_mbist_done;
    assign mbist_fail  = core_mbist_fail;
    assign scan_out[0] = chain[7];

endmodule
