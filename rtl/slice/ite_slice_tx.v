// ---------------------------------------------------------------------------
// ite_slice_tx.v : slice transmit side, requests to phy frames
// ---------------------------------------------------------------------------

module ite_slice_tx #(
    parameter OPEN_SLOTS = 8
) (
    // Clock, reset and test
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    // Requests, retires and abort from the slice ports
    input  wire         req_valid,
    input  wire         req_first,
    input  wire [31:0]  req_data,
    input  wire         req_retire_valid,
    input  wire [5:0]   req_retire_slot,
    input  wire         req_abort,

    // Phy transmit
    output wire [1:0]   phy_tx_valid,
    input  wire [1:0]   phy_tx_ready,
    output wire [63:0]  phy_tx_data,
    output wire [1:0]   phy_tx_sof,
    output wire [1:0]   phy_tx_eof,
    output wire [3:0]   phy_tx_type,
    output wire [1:0]   phy_close,

    // Phy link events and inbound frame starts
    input  wire [1:0]   phy_ev_valid,
    input  wire [5:0]   phy_ev_code,
    input  wire [1:0]   phy_rx_valid,
    input  wire [1:0]   phy_rx_sof,
    input  wire [3:0]   phy_rx_type,

    // Credits and sent commands to the top
    output wire [1:0]   ret_credit,
    output wire [1:0]   ret_sent_valid,
    output wire [11:0]  ret_sent_slot,

    // Delivered commands to the matcher
    output wire [1:0]   sent_valid,
    output wire [11:0]  sent_slot,
    output wire [1:0]   sent_stp,
    output wire [15:0]  sent_target,
    output wire [9:0]   sent_ncq,

    // Delivery failures to the record builder
    output wire         fail_valid,
    output wire [5:0]   fail_slot,
    output wire [7:0]   fail_reason,
    input  wire         fail_ready,

    // Broadcast lanes, per-tag clears and configuration from the receive side
    input  wire [3:0]   bsy_clear_valid,
    input  wire [3:0]   err_valid,
    input  wire [31:0]  bsy_clear_target,
    output wire [63:0]  err_failed_mask,
    input  wire [63:0]  tag_clear_mask,
    input  wire         sent_parked,
    input  wire [3:0]   cfg_reject_retry_limit,
    input  wire [63:0]  cfg_sas_addr,
    input  wire         cfg_loaded,

    // Per-tag state read from the ring
    input  wire         tag_read_valid,
    input  wire [5:0]   tag_read_slot,
    output wire [63:0]  tag_read_data,

    // Per-tag state SRAM test port
    input  wire         bist_en,
    input  wire         bist_men,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [5:0]   bist_addr,
    input  wire [63:0]  bist_wdata,
    output wire [63:0]  bist_rdata
);

    localparam N = OPEN_SLOTS;

    // -----------------------------------------------------------------------
    // Request receiver
    // -----------------------------------------------------------------------

    wire [31:0]    req_data_q;
    wire [4:0]     req_beat;
    wire [N-1:0]   fill_slot;
    wire [N-1:0]   recv_start;
    wire [N-1:0]   recv_done;
    wire [N-1:0]   recv_arriving;
    wire [N*N-1:0] slot_before;
    wire [7:0]     fill_target;
    wire [23:0]    fill_dest;
    wire           retire_valid;
    wire [5:0]     retire_slot;
    wire           abort_all;
    wire           abort_rise;

    wire [N-1:0] slot_free;
    wire [N-1:0] slot_freed_by_write;
    wire [N-1:0] slot_freed_by_retire;
    wire [N-1:0] slot_freed_by_ack;
    wire [1:0]   ack_freed;

    wire         request_scan_out;

    ite_slice_tx_request #(
        .OPEN_SLOTS (N)
    ) u_request (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (request_scan_out),
        .req_valid        (req_valid),
        .req_first        (req_first),
        .req_data         (req_data),
        .req_retire_valid (req_retire_valid),
        .req_retire_slot  (req_retire_slot),
        .req_abort        (req_abort),
        .cfg_loaded       (cfg_loaded),
        .ret_credit       (ret_credit),
        .data             (req_data_q),
        .beat             (req_beat),
        .fill_slot        (fill_slot),
        .recv_start       (recv_start),
        .recv_done        (recv_done),
        .recv_arriving    (recv_arriving),
        .slot_before      (slot_before),
        .fill_target      (fill_target),
        .fill_dest        (fill_dest),
        .retire_valid     (retire_valid),
        .retire_slot      (retire_slot),
        .abort_all        (abort_all),
        .abort_rise       (abort_rise),
        .slot_free        (slot_free),
        .freed_by_write   (|slot_freed_by_write),
        .freed_by_retire  (|slot_freed_by_retire),
        .freed_by_ack     (ack_freed)
    );

    // -----------------------------------------------------------------------
    // OPEN slots
    // -----------------------------------------------------------------------

    wire [8*N-1:0]  slot_itt;
    wire [N-1:0]    slot_phy;
    wire [N-1:0]    slot_stp;
    wire [N-1:0]    slot_write;
    wire [8*N-1:0]  slot_target;
    wire [5*N-1:0]  slot_ncq;
    wire [64*N-1:0] slot_dest;
    wire [32*N-1:0] slot_lba;
    wire [8*N-1:0]  slot_lun;
    wire [8*N-1:0]  slot_opcode;
    wire [16*N-1:0] slot_length;
    wire [N-1:0]    slot_queued;
    wire [N-1:0]    slot_undelivered;
    wire [N-1:0]    slot_cleared;
    wire [N-1:0]    slot_failed;
    wire [N-1:0]    slot_held;
    wire [N-1:0]    slot_dirty;
    wire [N-1:0]    slot_finished;
    wire [3*N-1:0]  slot_reason;
    wire [29*N-1:0] slot_entry;

    // Events from the connection managers
    wire [N-1:0] open_start    [0:1];
    wire [N-1:0] open_retry    [0:1];
    wire [N-1:0] open_noretry  [0:1];
    wire [N-1:0] open_timeout  [0:1];
    wire [N-1:0] frame_started [0:1];
    wire [N-1:0] frame_flushed [0:1];
    wire [N-1:0] frame_done    [0:1];
    wire [N-1:0] ack           [0:1];
    wire [N-1:0] nak           [0:1];
    wire [N-1:0] hold_set      [0:1];
    wire [1:0]   close_fail;
    wire [N-1:0] err_drop;

    wire [N-1:0] fail_taken;
    wire [N-1:0] write_pick;

    wire         busy_hit;
    wire [1:0]   busy_entry;
    wire [3:0]   busy_cleared;
    wire [3:0]   busy_alloc_entry;

    wire [N:0]   slot_scan;

    assign slot_scan[0] = request_scan_out;

    genvar s;
    generate
        for (s = 0; s < N; s = s + 1) begin : g_slot
            wire on_phy1 = slot_phy[s];

            ite_slice_tx_slot u_slot (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .scan_in         (slot_scan[s]),
                .scan_out        (slot_scan[s+1]),
                .req_data        (req_data_q),
                .load_beat       (req_beat & {5{fill_slot[s]}}),
                .recv_start      (recv_start[s]),
                .recv_done       (recv_done[s]),
                .recv_hold       (busy_hit),
                .recv_hold_entry (busy_entry),
                .open_start      (open_start[0][s] | open_start[1][s]),
                .open_retry      (open_retry[0][s] | open_retry[1][s]),
                .open_noretry    (open_noretry[0][s] | open_noretry[1][s]),
                .open_timeout    (open_timeout[0][s] | open_timeout[1][s]),
                .frame_start     (frame_started[0][s] | frame_started[1][s]),
                .frame_done      (frame_done[0][s] | frame_done[1][s]),
                .frame_flush     (frame_flushed[0][s] | frame_flushed[1][s]),
                .ack             (ack[0][s] | ack[1][s]),
                .nak             (nak[0][s] | nak[1][s]),
                .close_fail      (on_phy1 ? close_fail[1] : close_fail[0]),
                .err_drop        (err_drop[s]),
                .hold_set        (hold_set[0][s] | hold_set[1][s]),
                .hold_entry      (on_phy1 ? busy_alloc_entry[3:2] : busy_alloc_entry[1:0]),
                .busy_clear      (busy_cleared),
                .reject_limit    (cfg_reject_retry_limit),
                .fail_taken      (fail_taken[s]),
                .write_pick      (write_pick[s]),
                .retire_valid    (retire_valid),
                .retire_slot     (retire_slot),
                .abort_all       (abort_all),
                .itt             (slot_itt[s*8 +: 8]),
                .phy             (slot_phy[s]),
                .stp             (slot_stp[s]),
                .write           (slot_write[s]),
                .target          (slot_target[s*8 +: 8]),
                .ncq             (slot_ncq[s*5 +: 5]),
                .dest            (slot_dest[s*64 +: 64]),
                .lba             (slot_lba[s*32 +: 32]),
                .lun             (slot_lun[s*8 +: 8]),
                .opcode          (slot_opcode[s*8 +: 8]),
                .length          (slot_length[s*16 +: 16]),
                .free            (slot_free[s]),
                .queued          (slot_queued[s]),
                .undelivered     (slot_undelivered[s]),
                .dropped         (slot_cleared[s]),
                .failed          (slot_failed[s]),
                .held            (slot_held[s]),
                .dirty           (slot_dirty[s]),
                .finished        (slot_finished[s]),
                .reason          (slot_reason[s*3 +: 3]),
                .entry           (slot_entry[s*29 +: 29]),
                .freed_by_write  (slot_freed_by_write[s]),
                .freed_by_retire (slot_freed_by_retire[s]),
                .freed_by_ack    (slot_freed_by_ack[s])
            );
        end
    endgenerate

    // Target loads of the slots, for the connection managers' same-target flags
    wire [N-1:0] slot_target_load = fill_slot & {N{req_beat[0]}};

    // Commands failed by an ERR lane, this cycle or before
    wire [N-1:0] slot_dropped = slot_cleared | err_drop;

    // Slots whose sent report is on its way into the matcher's table: in the
    // report's cycle, and for phy 1 also while the matcher parks it. A freed
    // slot keeps its fields for two cycles, since a new request loads them
    // from the cycle after its slot is seen free.
    wire [7:0]   sent_index;
    reg  [N-1:0] slot_reported;
    integer      k;

    always @* begin
        for (k = 0; k < N; k = k + 1)
            slot_reported[k] = (sent_valid[0] & (sent_index[3:0] == k[3:0])) |
                               ((sent_valid[1] | sent_parked) & (sent_index[7:4] == k[3:0]));
    end

    // Last dwords passing phy_tx
    wire [1:0] frame_passed = phy_tx_valid & phy_tx_ready & phy_tx_eof;
    wire [1:0] fis_passed   = frame_passed & {phy_tx_type[3], phy_tx_type[1]};

    // Slots returned by an ACK, one a phy at most
    assign ack_freed[0] = |(slot_freed_by_ack & ack[0]);
    assign ack_freed[1] = |(slot_freed_by_ack & ack[1]);

    // -----------------------------------------------------------------------
    // BSY holds and lane matches
    // -----------------------------------------------------------------------

    wire [1:0]  busy_free;
    wire [1:0]  busy_alloc;
    wire [1:0]  busy_retract;
    wire [15:0] busy_target;
    wire        busy_scan_out;

    ite_slice_tx_busy #(
        .OPEN_SLOTS (N)
    ) u_busy (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_in          (slot_scan[N]),
        .scan_out         (busy_scan_out),
        .abort_all        (abort_all),
        .alloc            (busy_alloc),
        .retract          (busy_retract),
        .alloc_target     (busy_target),
        .has_free         (busy_free),
        .alloc_entry      (busy_alloc_entry),
        .fis_passed       (fis_passed),
        .clear_valid      (bsy_clear_valid),
        .err_valid        (err_valid),
        .lane_target      (bsy_clear_target),
        .cleared          (busy_cleared),
        .lookup_target    (fill_target),
        .lookup_hit       (busy_hit),
        .lookup_entry     (busy_entry),
        .slot_undelivered (slot_undelivered),
        .slot_reported    (slot_reported),
        .slot_stp         (slot_stp),
        .slot_target      (slot_target),
        .slot_itt         (slot_itt),
        .err_drop         (err_drop),
        .err_failed_mask  (err_failed_mask)
    );

    // -----------------------------------------------------------------------
    // Connection managers and frame builders
    // -----------------------------------------------------------------------

    wire [2:0] phy_scan;

    assign phy_scan[0] = busy_scan_out;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_phy
            wire         frame_start;
            wire [1:0]   frame_type;
            wire [N-1:0] frame_slot;
            wire [N-1:0] frame_first_slot;
            wire         frame_first_new;
            wire         frame_open_stp;
            wire         frame_flush;
            wire         frame_busy;
            wire         frame_last;
            wire         frame_drained;
            wire         conn_scan_out;

            ite_slice_tx_conn #(
                .OPEN_SLOTS (N),
                .PHY        (p)
            ) u_conn (
                .clk              (clk),
                .rst_n            (rst_n),
                .test_mode        (test_mode),
                .scan_en          (scan_en),
                .scan_in          (phy_scan[p]),
                .scan_out         (conn_scan_out),
                .abort_all        (abort_all),
                .phy_ev_valid     (phy_ev_valid[p]),
                .phy_ev_code      (phy_ev_code[p*3 +: 3]),
                .phy_rx_valid     (phy_rx_valid[p]),
                .phy_rx_sof       (phy_rx_sof[p]),
                .phy_rx_type      (phy_rx_type[p*2 +: 2]),
                .phy_close        (phy_close[p]),
                .slot_queued      (slot_queued),
                .slot_arriving    (recv_arriving),
                .slot_phy         (slot_phy),
                .slot_stp         (slot_stp),
                .slot_held        (slot_held),
                .slot_target      (slot_target),
                .slot_target_load (slot_target_load),
                .slot_target_new  (req_data_q[15:8]),
                .slot_itt         (slot_itt),
                .slot_ncq         (slot_ncq),
                .slot_before      (slot_before),
                .slot_dropped     (slot_dropped),
                .busy_free        (busy_free[p]),
                .lane_err         (|err_valid),
                .busy_alloc       (busy_alloc[p]),
                .busy_retract     (busy_retract[p]),
                .busy_target      (busy_target[p*8 +: 8]),
                .frame_start      (frame_start),
                .frame_type       (frame_type),
                .frame_slot       (frame_slot),
                .frame_first_slot (frame_first_slot),
                .frame_first_new  (frame_first_new),
                .frame_open_stp   (frame_open_stp),
                .frame_flush      (frame_flush),
                .frame_busy       (frame_busy),
                .frame_last       (frame_last),
                .frame_drained    (frame_drained),
                .frame_passed     (frame_passed[p]),
                .open_start       (open_start[p]),
                .open_retry       (open_retry[p]),
                .open_noretry     (open_noretry[p]),
                .open_timeout     (open_timeout[p]),
                .frame_started    (frame_started[p]),
                .frame_flushed    (frame_flushed[p]),
                .frame_done       (frame_done[p]),
                .ack              (ack[p]),
                .nak              (nak[p]),
                .close_fail       (close_fail[p]),
                .hold_set         (hold_set[p]),
                .sent_valid       (sent_valid[p]),
                .sent_slot        (sent_slot[p*6 +: 6]),
                .sent_stp         (sent_stp[p]),
                .sent_target      (sent_target[p*8 +: 8]),
                .sent_ncq         (sent_ncq[p*5 +: 5]),
                .sent_index       (sent_index[p*4 +: 4])
            );

            ite_slice_tx_frame #(
                .OPEN_SLOTS (N)
            ) u_frame (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .scan_in      (conn_scan_out),
                .scan_out     (phy_scan[p+1]),
                .start        (frame_start),
                .start_type   (frame_type),
                .start_slot   (frame_slot),
                .first_slot   (frame_first_slot),
                .first_new    (frame_first_new),
                .new_dest     (fill_dest),
                .open_stp     (frame_open_stp),
                .flush        (frame_flush),
                .busy         (frame_busy),
                .last         (frame_last),
                .drained      (frame_drained),
                .slot_itt     (slot_itt),
                .slot_write   (slot_write),
                .slot_target  (slot_target),
                .slot_ncq     (slot_ncq),
                .slot_dest    (slot_dest),
                .slot_lba     (slot_lba),
                .slot_lun     (slot_lun),
                .slot_opcode  (slot_opcode),
                .slot_length  (slot_length),
                .sas_addr     (cfg_sas_addr),
                .phy_tx_valid (phy_tx_valid[p]),
                .phy_tx_ready (phy_tx_ready[p]),
                .phy_tx_data  (phy_tx_data[p*32 +: 32]),
                .phy_tx_sof   (phy_tx_sof[p]),
                .phy_tx_eof   (phy_tx_eof[p]),
                .phy_tx_type  (phy_tx_type[p*2 +: 2])
            );
        end
    endgenerate

    // The top sees the delivered commands through the same registers
    assign ret_sent_valid = sent_valid;
    assign ret_sent_slot  = sent_slot;

    // -----------------------------------------------------------------------
    // Failure records and per-tag state
    // -----------------------------------------------------------------------

    wire fail_scan_out;

    ite_slice_tx_fail #(
        .OPEN_SLOTS (N)
    ) u_fail (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .scan_in     (phy_scan[2]),
        .scan_out    (fail_scan_out),
        .abort_all   (abort_all),
        .slot_failed (slot_failed),
        .slot_itt    (slot_itt),
        .slot_reason (slot_reason),
        .taken       (fail_taken),
        .fail_valid  (fail_valid),
        .fail_slot   (fail_slot),
        .fail_reason (fail_reason),
        .fail_ready  (fail_ready)
    );

    ite_slice_tx_tag_state #(
        .OPEN_SLOTS (N)
    ) u_tag_state (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_in       (fail_scan_out),
        .scan_out      (scan_out),
        .slot_dirty    (slot_dirty),
        .slot_finished (slot_finished),
        .slot_itt      (slot_itt),
        .slot_entry    (slot_entry),
        .write_pick    (write_pick),
        .retire_valid  (retire_valid),
        .retire_slot   (retire_slot),
        .clear_mask    (tag_clear_mask),
        .abort_all     (abort_all),
        .abort_rise    (abort_rise),
        .read_valid    (tag_read_valid),
        .read_slot     (tag_read_slot),
        .read_data     (tag_read_data),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_rdata    (bist_rdata)
    );

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // Scan-loaded state breaks these invariants, so they hold outside test mode only.
    // They are judged out of reset, and only once a reset has been seen at a clock
    // edge, because in gate-level simulation every register starts from a random
    // value, the reset synchronizer's too.
    reg [23:0] arriving_dest;
    integer    check;

    always @* begin
        arriving_dest = 24'd0;
        for (check = 0; check < N; check = check + 1)
            arriving_dest = arriving_dest | ({24{recv_arriving[check]}} & slot_dest[check*64 +: 24]);
    end

`ifndef SYNTHESIS
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        if (reset_seen && rst_n && !scan_en && !test_mode) begin
            // The receiver's copy of the destination bits agrees with the arriving slot's
            assert (recv_arriving == {N{1'b0}} || fill_dest == arriving_dest);
            // A request arriving a cycle early has its last beat at the port
            assert (recv_arriving == {N{1'b0}} || recv_done != {N{1'b0}} || (req_valid && !req_first) || req_abort);
            // An ACK meets no other event of its slot but an ERR lane's failure
            assert (((ack[0] | ack[1]) & (recv_start | recv_done |
                                           open_start[0] | open_start[1] | open_retry[0] | open_retry[1] |
                                           open_noretry[0] | open_noretry[1] | open_timeout[0] | open_timeout[1] |
                                           frame_started[0] | frame_started[1] | frame_flushed[0] | frame_flushed[1] |
                                           frame_done[0] | frame_done[1])) == {N{1'b0}});
        end
    end
`endif

endmodule
