// ---------------------------------------------------------------------------
// ite_top_core.v : dispatch, arbitration, tags and completion core
// ---------------------------------------------------------------------------

module ite_top_core (
    // Clock, reset and test
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_rst_n,
    input  wire         test_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    // Host descriptors
    input  wire         host_desc_valid,
    output wire         host_desc_ready,
    input  wire [127:0] host_desc_data,

    // Host completions
    output wire         host_cpl_valid,
    input  wire         host_cpl_ready,
    output wire [63:0]  host_cpl_data,

    // Requests, retires and broadcasts to the slices
    output wire [3:0]   req_valid,
    output wire [3:0]   req_first,
    output wire [127:0] req_data,
    output wire [3:0]   req_retire_valid,
    output wire [23:0]  req_retire_slot,
    output wire [3:0]   req_bcast_valid,
    output wire [31:0]  req_bcast_target,
    output wire [127:0] req_bcast_sactive,
    output wire [7:0]   req_bcast_flags,
    output wire         req_rec_hold,
    output wire [3:0]   req_abort,

    // Inbound frame stop of each slice's phys
    output wire [3:0]   inbound_stop,

    // Credits, records and freed slots from the slices (after the clamps)
    input  wire [7:0]   ret_credit,
    input  wire [7:0]   ret_sent_valid,
    input  wire [47:0]  ret_sent_slot,
    input  wire [3:0]   ret_rec_valid,
    input  wire [255:0] ret_rec_data,
    input  wire [3:0]   ret_freed_valid,
    input  wire [255:0] ret_freed_mask,
    input  wire [255:0] ret_failed_mask,

    // Connection starts and ends at the phy ports
    input  wire [7:0]   link_inbound,
    input  wire [7:0]   link_open,
    input  wire [7:0]   link_closed,
    input  wire [7:0]   link_refused,

    // Configuration from the shell
    input  wire [3:0]   cfg_retry_limit,
    input  wire         pwr_isolate,
    input  wire         pwr_hold,
    input  wire [7:0]   pwr_phy_enable,
    input  wire         tbl_wr_valid,
    output wire         tbl_wr_ready,
    input  wire         tbl_wr_sel,
    input  wire [7:0]   tbl_wr_index,
    input  wire [63:0]  tbl_wr_data,
    input  wire         quarantine_release,

    // Status to the shell
    output wire [8:0]   stat_outstanding_sw,
    output wire [7:0]   stat_dropped,
    output wire         stat_abort_seen,
    output wire         stat_quarantine_busy,

    // Memory BIST
    input  wire         mbist_active,
    input  wire [3:0]   mbist_bist_en,
    input  wire         mbist_men,
    input  wire         mbist_we,
    input  wire         mbist_re,
    input  wire [7:0]   mbist_addr,
    input  wire [63:0]  mbist_wdata,
    output wire [255:0] mbist_rdata
);

    // -----------------------------------------------------------------------
    // Core registers
    // -----------------------------------------------------------------------

    // Every unit takes its own copy of the hold, placed beside it, because the hold
    // fans out into deep logic in each unit. The sender's context read grant has a copy
    // of its own, since that grant starts the completion unit's longest path.
    reg       hold_host;
    reg       hold_dispatch;
    reg       hold_arbiter;
    reg       hold_sender;
    reg       hold_read;
    reg       hold_completion;
    reg       isolate;
    reg [7:0] phy_enable;
    reg       rec_hold;
    reg [1:0] abort_sw;
    reg [3:0] rx_stop;

    wire       table_high;
    wire       rec_fifo_high;
    wire [3:0] lane_high;
    wire       error_high;
    wire       error_stop;
    wire       chain_core;

    assign req_rec_hold = rec_hold;
    assign req_abort    = {abort_sw, 2'b00};
    assign inbound_stop = rx_stop;

    wire [21:0] core_chain = {hold_host, hold_dispatch, hold_arbiter, hold_sender, hold_read, hold_completion,
                              isolate, phy_enable, rec_hold, abort_sw, rx_stop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_host       <= 1'b0;
            hold_arbiter    <= 1'b0;
            hold_read       <= 1'b0;
            isolate         <= 1'b0;
            phy_enable      <= 8'd0;
            rec_hold        <= 1'b0;
            abort_sw        <= 2'b00;
            rx_stop         <= 4'd0;
        end else if (scan_en) begin
            hold_host <= hold_dispatch;
            {hold_arbiter, hold_read} <= {hold_sender, hold_completion};
            {isolate, phy_enable, rec_hold, abort_sw, rx_stop} <= {core_chain[14:0], chain_core};
        end else begin
            hold_host       <= mbist_active;
            hold_arbiter    <= mbist_active;
            hold_read       <= mbist_active;
            // Slices 2 and 3 held in reset count as isolated: their phys are disabled, their
            // credits are zero and their I/O is aborted
            isolate         <= pwr_isolate | pwr_hold;
            phy_enable      <= pwr_phy_enable & {~{4{pwr_isolate | pwr_hold}}, 4'hf};
            rec_hold        <= table_high | rec_fifo_high | error_high;
            abort_sw        <= {2{pwr_isolate | pwr_hold}};
            // A slice's phys take no new frame while its record lane or the ATA status
            // table has no room for the records that are still on their way
            rx_stop         <= lane_high | {4{error_stop}};
        end
    end

    // The holds that reach the target tables' SRAM ports take the clocked core reset
    always @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            hold_dispatch   <= 1'b0;
            hold_sender     <= 1'b0;
            hold_completion <= 1'b0;
        end else if (!edge_rst_n) begin
            hold_dispatch   <= 1'b0;
            hold_sender     <= 1'b0;
            hold_completion <= 1'b0;
        end else if (scan_en) begin
            {hold_dispatch, hold_sender, hold_completion} <= {hold_arbiter, hold_read, isolate};
        end else begin
            hold_dispatch   <= mbist_active;
            hold_sender     <= mbist_active;
            hold_completion <= mbist_active;
        end
    end

    assign scan_out = core_chain[21];

    // -----------------------------------------------------------------------
    // Interconnect
    // -----------------------------------------------------------------------

    wire         chain_host;
    wire         chain_dispatch;
    wire         chain_arbiter;
    wire         chain_tags;
    wire         chain_sender;
    wire         chain_match;

    wire         desc_valid;
    wire [127:0] desc_data;
    wire         desc_take;
    wire         cpl_push;
    wire [63:0]  cpl_data;
    wire         cpl_room;

    wire         retry_push;
    wire [114:0] retry_io;
    wire         retry_busy;
    wire         sas_wr_valid;
    wire [7:0]   sas_wr_index;
    wire [63:0]  sas_wr_data;
    wire         sas_wr_ready;

    wire         attr_en;
    wire         attr_we;
    wire [7:0]   attr_addr;
    wire [63:0]  attr_wdata;
    wire [63:0]  attr_rdata;

    wire         push_valid;
    wire [114:0] push_io;
    wire [7:0]   push_wide;
    wire         room;

    wire         dsp_valid;
    wire [114:0] dsp_io;
    wire [3:0]   dsp_code;
    wire         dsp_ready;

    wire         pf_push;
    wire [7:0]   pf_target;
    wire [31:0]  pf_mask;
    wire         pf_halt;
    wire [3:0]   pf_level;

    wire [3:0]   tag_any_next;
    wire [3:0]   lane_busy_next;
    wire [3:0]   lane_idle;
    wire         credit_reset;

    wire         grant_valid;
    wire [2:0]   grant_phy;
    wire [1:0]   grant_slice;
    wire [3:0]   grant_slices;
    wire [114:0] grant_io;

    wire         drain_valid;
    wire [114:0] drain_io;
    wire         drain_ready;

    wire [7:0]   alloc_itt;
    wire         alloc_pending;
    wire [3:0]   lane_wait;
    wire [31:0]  lane_itt;
    wire         request_wait;

    wire [3:0]   record_free_valid;
    wire [31:0]  record_free_itt;
    wire [255:0] match_free_set;
    wire [3:0]   match_free_any;
    wire [255:0] match_pending_set;
    wire [255:0] match_quar_set;
    wire [255:0] cpl_free_set;
    wire [3:0]   cpl_free_any;
    wire [255:0] cpl_quar_set;
    wire [255:0] cpl_pending_set;
    wire         quar_clear_valid;
    wire [7:0]   quar_clear_itt;
    wire         pending_clear_valid;
    wire [7:0]   pending_clear_itt;

    wire [127:0] free_mask_sw;
    wire [255:0] quarantine_mask;
    wire [255:0] pending_mask;
    wire [127:0] awaiting_sw;
    wire [127:0] record_free_sw;
    wire [255:0] owed_good_set;
    wire [255:0] owed_fail_set;

    wire [3:0]   rec_arriving;
    wire [3:0]   rec_push;
    wire [87:0]  rec_entry;
    wire [3:0]   halt_push;
    wire [31:0]  halt_target;
    wire         error_pending;
    wire [7:0]   error_target;
    wire [7:0]   error_status;

    wire         ctx_read_request;
    wire [7:0]   ctx_read_itt;
    wire         ctx_read_ack;
    wire         ctx_en;
    wire         ctx_we;
    wire [7:0]   ctx_addr;
    wire [63:0]  ctx_a_wdata;
    wire [63:0]  ctx_b_wdata;
    wire [63:0]  ctx_a_rdata;
    wire [63:0]  ctx_b_rdata;

    wire         sas_en;
    wire         sas_we;
    wire [7:0]   sas_addr;
    wire [63:0]  sas_wdata;
    wire [63:0]  sas_rdata;

    // No request of slices 2 and 3 between grant and last beat
    wire lanes_sw_idle = lane_idle[2] & lane_idle[3] & ~(grant_valid & grant_phy[2]);

    // -----------------------------------------------------------------------
    // Units in placement order
    // -----------------------------------------------------------------------

    ite_host_if u_host_if (
        .clk             (clk),
        .rst_n           (rst_n),
        .edge_rst_n      (edge_rst_n),
        .test_rst_n      (test_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (chain_host),
        .hold            (hold_host),
        .host_desc_valid (host_desc_valid),
        .host_desc_ready (host_desc_ready),
        .host_desc_data  (host_desc_data),
        .desc_valid      (desc_valid),
        .desc_data       (desc_data),
        .desc_take       (desc_take),
        .host_cpl_valid  (host_cpl_valid),
        .host_cpl_ready  (host_cpl_ready),
        .host_cpl_data   (host_cpl_data),
        .cpl_push        (cpl_push),
        .cpl_data        (cpl_data),
        .cpl_room        (cpl_room)
    );

    ite_dispatch u_dispatch (
        .clk          (clk),
        .rst_n        (rst_n),
        .edge_rst_n   (edge_rst_n),
        .test_rst_n   (test_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (chain_host),
        .scan_out     (chain_dispatch),
        .desc_valid   (desc_valid),
        .desc_data    (desc_data),
        .desc_take    (desc_take),
        .retry_push   (retry_push),
        .retry_io     (retry_io),
        .retry_busy   (retry_busy),
        .tbl_wr_valid (tbl_wr_valid),
        .tbl_wr_ready (tbl_wr_ready),
        .tbl_wr_sel   (tbl_wr_sel),
        .tbl_wr_index (tbl_wr_index),
        .tbl_wr_data  (tbl_wr_data),
        .sas_wr_valid (sas_wr_valid),
        .sas_wr_index (sas_wr_index),
        .sas_wr_data  (sas_wr_data),
        .sas_wr_ready (sas_wr_ready),
        .phy_enable   (phy_enable),
        .hold         (hold_dispatch),
        .request_wait (request_wait),
        .attr_en      (attr_en),
        .attr_we      (attr_we),
        .attr_addr    (attr_addr),
        .attr_wdata   (attr_wdata),
        .attr_rdata   (attr_rdata),
        .push_valid   (push_valid),
        .push_io      (push_io),
        .push_wide    (push_wide),
        .room         (room),
        .dcpl_valid   (dsp_valid),
        .dcpl_io      (dsp_io),
        .dcpl_code    (dsp_code),
        .dcpl_ready   (dsp_ready),
        .pf_push      (pf_push),
        .pf_target    (pf_target),
        .pf_mask      (pf_mask),
        .pf_halt      (pf_halt),
        .pf_level     (pf_level),
        .table_high   (table_high)
    );

    ite_arbiter u_arbiter (
        .clk            (clk),
        .rst_n          (rst_n),
        .edge_rst_n     (edge_rst_n),
        .test_rst_n     (test_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (chain_dispatch),
        .scan_out       (chain_arbiter),
        .push_valid     (push_valid),
        .push_io        (push_io),
        .push_wide      (push_wide),
        .room           (room),
        .ret_credit     (ret_credit),
        .tag_any_next   (tag_any_next),
        .lane_busy_next (lane_busy_next),
        .phy_enable     (phy_enable),
        .isolate        (isolate),
        .credit_reset   (credit_reset),
        .hold           (hold_arbiter),
        .link_inbound   (link_inbound),
        .link_open      (link_open),
        .link_closed    (link_closed),
        .link_refused   (link_refused),
        .grant_valid    (grant_valid),
        .grant_phy      (grant_phy),
        .grant_slice    (grant_slice),
        .grant_slices   (grant_slices),
        .grant_io       (grant_io),
        .drain_valid    (drain_valid),
        .drain_io       (drain_io),
        .drain_ready    (drain_ready)
    );

    ite_tag_alloc u_tag_alloc (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (chain_arbiter),
        .scan_out            (chain_tags),
        .grant_valid         (grant_valid),
        .grant_slice         (grant_slice),
        .grant_slices        (grant_slices),
        .alloc_itt           (alloc_itt),
        .alloc_pending       (alloc_pending),
        .record_free_valid   (record_free_valid),
        .record_free_itt     (record_free_itt),
        .free_set            (match_free_set | cpl_free_set),
        .free_any            (match_free_any | cpl_free_any),
        .quar_set            (match_quar_set | cpl_quar_set),
        .quar_clear_valid    (quar_clear_valid),
        .quar_clear_itt      (quar_clear_itt),
        .pending_set         (match_pending_set | cpl_pending_set),
        .pending_clear_valid (pending_clear_valid),
        .pending_clear_itt   (pending_clear_itt),
        .tag_any_next        (tag_any_next),
        .free_mask_sw        (free_mask_sw),
        .quarantine_mask     (quarantine_mask),
        .pending_mask        (pending_mask),
        .outstanding_sw      (stat_outstanding_sw)
    );

    ite_req_sender u_req_sender (
        .clk                 (clk),
        .rst_n               (rst_n),
        .edge_rst_n          (edge_rst_n),
        .test_rst_n          (test_rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (chain_tags),
        .scan_out            (chain_sender),
        .grant_valid         (grant_valid),
        .grant_phy           (grant_phy),
        .grant_io            (grant_io),
        .alloc_itt           (alloc_itt),
        .alloc_pending       (alloc_pending),
        .pending_mask        (pending_mask),
        .lane_busy_next      (lane_busy_next),
        .lane_idle           (lane_idle),
        .lane_wait           (lane_wait),
        .lane_itt            (lane_itt),
        .request_wait        (request_wait),
        .pending_clear_valid (pending_clear_valid),
        .pending_clear_itt   (pending_clear_itt),
        .ctx_read_request    (ctx_read_request),
        .ctx_read_itt        (ctx_read_itt),
        .ctx_read_ack        (ctx_read_ack),
        .sas_wr_valid        (sas_wr_valid),
        .sas_wr_index        (sas_wr_index),
        .sas_wr_data         (sas_wr_data),
        .sas_wr_ready        (sas_wr_ready),
        .hold                (hold_sender),
        .hold_read           (hold_read),
        .ctx_en              (ctx_en),
        .ctx_we              (ctx_we),
        .ctx_addr            (ctx_addr),
        .ctx_a_wdata         (ctx_a_wdata),
        .ctx_b_wdata         (ctx_b_wdata),
        .sas_en              (sas_en),
        .sas_we              (sas_we),
        .sas_addr            (sas_addr),
        .sas_wdata           (sas_wdata),
        .sas_rdata           (sas_rdata),
        .req_valid           (req_valid),
        .req_first           (req_first),
        .req_data            (req_data)
    );

    ite_resp_match u_resp_match (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (chain_sender),
        .scan_out          (chain_match),
        .ret_sent_valid    (ret_sent_valid),
        .ret_sent_slot     (ret_sent_slot),
        .ret_rec_valid     (ret_rec_valid),
        .ret_rec_data      (ret_rec_data),
        .ret_freed_valid   (ret_freed_valid),
        .ret_freed_mask    (ret_freed_mask),
        .ret_failed_mask   (ret_failed_mask),
        .abort_clear       (credit_reset),
        .rec_arriving      (rec_arriving),
        .record_free_valid (record_free_valid),
        .record_free_itt   (record_free_itt),
        .free_set          (match_free_set),
        .free_any          (match_free_any),
        .pending_set       (match_pending_set),
        .quar_set          (match_quar_set),
        .owed_good_set     (owed_good_set),
        .owed_fail_set     (owed_fail_set),
        .awaiting_sw       (awaiting_sw),
        .record_free_sw    (record_free_sw),
        .rec_push          (rec_push),
        .rec_entry         (rec_entry),
        .halt_push         (halt_push),
        .halt_target       (halt_target),
        .error_pending     (error_pending),
        .error_target      (error_target),
        .error_status      (error_status),
        .error_high        (error_high),
        .error_stop        (error_stop),
        .req_bcast_valid   (req_bcast_valid),
        .req_bcast_target  (req_bcast_target),
        .req_bcast_sactive (req_bcast_sactive),
        .req_bcast_flags   (req_bcast_flags),
        .stat_dropped      (stat_dropped)
    );

    ite_completion u_completion (
        .clk                 (clk),
        .rst_n               (rst_n),
        .edge_rst_n          (edge_rst_n),
        .test_rst_n          (test_rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (chain_match),
        .scan_out            (chain_core),
        .cfg_retry_limit     (cfg_retry_limit),
        .isolate             (isolate),
        .quarantine_release  (quarantine_release),
        .hold                (hold_completion),
        .rec_arriving        (rec_arriving),
        .rec_push            (rec_push),
        .rec_entry           (rec_entry),
        .halt_push           (halt_push),
        .halt_target         (halt_target),
        .error_status        (error_status),
        .error_target        (error_target),
        .error_pending       (error_pending),
        .owed_good_set       (owed_good_set),
        .owed_fail_set       (owed_fail_set),
        .dsp_valid           (dsp_valid),
        .dsp_io              (dsp_io),
        .dsp_code            (dsp_code),
        .dsp_ready           (dsp_ready),
        .drain_valid         (drain_valid),
        .drain_io            (drain_io),
        .drain_ready         (drain_ready),
        .cpl_room            (cpl_room),
        .cpl_push            (cpl_push),
        .cpl_data            (cpl_data),
        .retry_busy          (retry_busy),
        .retry_push          (retry_push),
        .retry_io            (retry_io),
        .lane_wait           (lane_wait),
        .lane_itt            (lane_itt),
        .request_wait        (request_wait),
        .pf_level            (pf_level),
        .pf_push             (pf_push),
        .pf_target           (pf_target),
        .pf_mask             (pf_mask),
        .pf_halt             (pf_halt),
        .ctx_read_request    (ctx_read_request),
        .ctx_read_itt        (ctx_read_itt),
        .ctx_read_ack        (ctx_read_ack),
        .ctx_a_rdata         (ctx_a_rdata),
        .ctx_b_rdata         (ctx_b_rdata),
        .free_mask_sw        (free_mask_sw),
        .quarantine_mask     (quarantine_mask),
        .pending_mask        (pending_mask),
        .awaiting_sw         (awaiting_sw),
        .record_free_sw      (record_free_sw),
        .lanes_sw_idle       (lanes_sw_idle),
        .free_set            (cpl_free_set),
        .free_any            (cpl_free_any),
        .quar_set            (cpl_quar_set),
        .pending_set         (cpl_pending_set),
        .quar_clear_valid    (quar_clear_valid),
        .quar_clear_itt      (quar_clear_itt),
        .pending_clear_valid (pending_clear_valid),
        .pending_clear_itt   (pending_clear_itt),
        .abort_clear         (credit_reset),
        .req_retire_valid    (req_retire_valid),
        .req_retire_slot     (req_retire_slot),
        .rec_fifo_high       (rec_fifo_high),
        .lane_high           (lane_high),
        .stat_abort_seen     (stat_abort_seen),
        .stat_quarantine     (stat_quarantine_busy)
    );

    // -----------------------------------------------------------------------
    // SRAMs: context A, context B, target SAS address, target attributes
    // -----------------------------------------------------------------------

    ite_sram_256x64 u_ctx_a (
        .clk        (clk),
        .en         (ctx_en),
        .we         (ctx_we),
        .addr       (ctx_addr),
        .wdata      (ctx_a_wdata),
        .rdata      (ctx_a_rdata),
        .bist_en    (mbist_bist_en[0]),
        .bist_men   (mbist_men),
        .bist_we    (mbist_we),
        .bist_re    (mbist_re),
        .bist_addr  (mbist_addr),
        .bist_wdata (mbist_wdata)
    );

    ite_sram_256x64 u_ctx_b (
        .clk        (clk),
        .en         (ctx_en),
        .we         (ctx_we),
        .addr       (ctx_addr),
        .wdata      (ctx_b_wdata),
        .rdata      (ctx_b_rdata),
        .bist_en    (mbist_bist_en[1]),
        .bist_men   (mbist_men),
        .bist_we    (mbist_we),
        .bist_re    (mbist_re),
        .bist_addr  (mbist_addr),
        .bist_wdata (mbist_wdata)
    );

    // The target tables keep their words through rst_n. Their port registers have no
    // reset and are fed from registers on the clocked core reset, so no pin moves
    // between clock edges when rst_n asserts, and each enable falls at the fourth edge
    // after the assertion, since its sources are reset at the third.
    wire sas_enable  = sas_en;
    wire attr_enable = attr_en;

    ite_sram_256x64 #(
        .KEPT (1)
    ) u_sas (
        .clk        (clk),
        .en         (sas_enable),
        .we         (sas_we),
        .addr       (sas_addr),
        .wdata      (sas_wdata),
        .rdata      (sas_rdata),
        .bist_en    (mbist_bist_en[2]),
        .bist_men   (mbist_men),
        .bist_we    (mbist_we),
        .bist_re    (mbist_re),
        .bist_addr  (mbist_addr),
        .bist_wdata (mbist_wdata)
    );

    ite_sram_256x64 #(
        .KEPT (1)
    ) u_attr (
        .clk        (clk),
        .en         (attr_enable),
        .we         (attr_we),
        .addr       (attr_addr),
        .wdata      (attr_wdata),
        .rdata      (attr_rdata),
        .bist_en    (mbist_bist_en[3]),
        .bist_men   (mbist_men),
        .bist_we    (mbist_we),
        .bist_re    (mbist_re),
        .bist_addr  (mbist_addr),
        .bist_wdata (mbist_wdata)
    );

    assign mbist_rdata = {attr_rdata, sas_rdata, ctx_b_rdata, ctx_a_rdata};

endmodule
