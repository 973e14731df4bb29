// ---------------------------------------------------------------------------
// ite_tb.sv : self-checking top-level testbench of the task engine
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module ite_tb;

    import ite_ref_model::*;

    // =======================================================================
    // Run control
    // =======================================================================

    localparam int MAX_IO       = 8192;
    localparam int PHYS         = 8;
    localparam int TARGETS      = 256;
    localparam int RING_TIMEOUT = 200;

    // loop bounds kept in variables so that the loops are not unrolled
    int phy_count    = PHYS;
    int target_count = TARGETS;

    string  test_name;
    real    period_ns;
    real    clk_half;
    real    ring_half;
    longint cycle;
    longint ring_cycle;
    longint watchdog_limit;
    bit     finished;
    bit     trace_ring;
    bit     trace_link;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        trace_ring = $test$plusargs("trace_ring");
        trace_link = $test$plusargs("trace_link");
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.142;
        clk_half       = period_ns / 2.0;
        ring_half      = 10.0;
        watchdog_limit = 400000;
    end

    // A run of several checks sets fail_soft (port_bounds) or check_running
    // (port_rules), so that a fault is kept for the verdict of its check and
    // the run goes on to the next one.
    bit    fail_soft;
    string soft_faults[$];
    bit    check_running;
    string bench_fault;

    function automatic void fail(input string reason);
        if (fail_soft) begin
            if (soft_faults.size() < 4)
                $display("ite_tb: cycle %0d : %s", cycle, reason);
            soft_faults.push_back(reason);
            return;
        end
        if (check_running) begin
            if (bench_fault == "")
                bench_fault = $sformatf("cycle %0d: %s", cycle, reason);
            return;
        end
        if (!finished) begin
            finished = 1;
            $display("BENCH FAIL test=%s cycle=%0d : %s", test_name, cycle, reason);
            $finish;
        end
    endfunction

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    // Start values are set at the declarations, ahead of every process. A clock
    // that changed from its power-up value at time 0 would give an edge before
    // any reset has acted, and a reset low from time 0 would give the flops no
    // edge to clear on.
    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b1;
    logic ring_rst_n = 1'b1;

    initial begin
        #1;
        forever #(clk_half) clk = ~clk;
    end

    // ring clock starts at an unrelated phase
    initial begin
        #3.3;
        forever #(ring_half) ring_clk = ~ring_clk;
    end

    always @(negedge clk)
        cycle <= cycle + 1;

    always @(negedge ring_clk)
        ring_cycle <= ring_cycle + 1;

    always @(negedge clk)
        if (cycle > watchdog_limit) begin
            fail_soft     = 0;
            check_running = 0;
            fail("watchdog: run did not finish");
        end

    // =======================================================================
    // Design under test
    // =======================================================================

    logic         host_desc_valid;
    logic         host_desc_ready;
    logic [127:0] host_desc_data;
    logic         host_cpl_valid;
    logic         host_cpl_ready;
    logic [63:0]  host_cpl_data;
    logic [7:0]   phy_tx_valid;
    logic [7:0]   phy_tx_ready;
    logic [255:0] phy_tx_data;
    logic [7:0]   phy_tx_sof;
    logic [7:0]   phy_tx_eof;
    logic [15:0]  phy_tx_type;
    logic [7:0]   phy_close;
    logic [7:0]   phy_rx_valid;
    logic [7:0]   phy_rx_ready;
    logic [255:0] phy_rx_data;
    logic [7:0]   phy_rx_sof;
    logic [7:0]   phy_rx_eof;
    logic [15:0]  phy_rx_type;
    logic [7:0]   phy_ev_valid;
    logic [23:0]  phy_ev_code;
    logic         ring_in_valid;
    logic         ring_in_first;
    logic [15:0]  ring_in_data;
    logic         ring_out_valid;
    logic         ring_out_first;
    logic [15:0]  ring_out_data;
    logic         test_mode;
    logic         scan_en;
    logic [9:0]   scan_in;
    logic [9:0]   scan_out;
    logic         mbist_start;
    logic         mbist_done;
    logic         mbist_fail;

    ite_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .host_desc_valid (host_desc_valid),
        .host_desc_ready (host_desc_ready),
        .host_desc_data  (host_desc_data),
        .host_cpl_valid  (host_cpl_valid),
        .host_cpl_ready  (host_cpl_ready),
        .host_cpl_data   (host_cpl_data),
        .phy_tx_valid    (phy_tx_valid),
        .phy_tx_ready    (phy_tx_ready),
        .phy_tx_data     (phy_tx_data),
        .phy_tx_sof      (phy_tx_sof),
        .phy_tx_eof      (phy_tx_eof),
        .phy_tx_type     (phy_tx_type),
        .phy_close       (phy_close),
        .phy_rx_valid    (phy_rx_valid),
        .phy_rx_ready    (phy_rx_ready),
        .phy_rx_data     (phy_rx_data),
        .phy_rx_sof      (phy_rx_sof),
        .phy_rx_eof      (phy_rx_eof),
        .phy_rx_type     (phy_rx_type),
        .phy_ev_valid    (phy_ev_valid),
        .phy_ev_code     (phy_ev_code),
        .ring_in_valid   (ring_in_valid),
        .ring_in_first   (ring_in_first),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_first  (ring_out_first),
        .ring_out_data   (ring_out_data),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .mbist_start     (mbist_start),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail)
    );

    // =======================================================================
    // Bench view of the configuration
    // =======================================================================

    target_t     targets[TARGETS];
    int          target_policy[TARGETS];
    int          target_reject_left[TARGETS];
    int          target_delay[TARGETS];
    int          target_bsy_delay[TARGETS];
    int          target_answer_mode[TARGETS];
    bit          target_hold[TARGETS];
    bit          target_d2h_hold[TARGETS];
    bit          target_busy[TARGETS];
    logic [31:0] target_ncq_out[TARGETS];
    int          target_ncq_io[TARGETS][32];

    localparam int POLICY_ACCEPT        = 0;
    localparam int POLICY_REJECT_RETRY  = 1;
    localparam int POLICY_REJECT_ABSENT = 2;
    localparam int POLICY_TIMEOUT       = 3;
    localparam int POLICY_REJECT_FIRST  = 4;
    localparam int POLICY_SILENT        = 5;

    localparam int ANSWER_SAME    = 0;
    localparam int ANSWER_OTHER   = 1;
    localparam int ANSWER_ANY     = 2;

    logic [31:0] top_config_ring;
    logic [31:0] power_word;
    logic [31:0] power_word_old;
    longint      phy_disabled_cycle[PHYS];
    logic [63:0] slice_address[4];
    logic [31:0] slice_config_ring[4];
    logic [63:0] slice_address_previous[4];
    longint      address_settle_cycle;
    bit          ssp_response_checks;

    function automatic logic [7:0] enabled_phys();
        logic [7:0] mask;
        mask = power_word[15:8];
        if (power_word[0] || power_word[1])
            mask = mask & 8'h0F;
        return mask;
    endfunction

    // OPEN reject limit of the slice that serves a narrow target
    function automatic int slice_open_limit(int target);
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            if (targets[target].wide_mask[p])
                return int'(slice_config_ring[p / 2][3:0]);
        return 7;
    endfunction

    function automatic int retry_limit();
        return int'(top_config_ring[3:0]);
    endfunction

    function automatic logic [7:0] enabled_in(logic [31:0] word);
        logic [7:0] mask;
        mask = word[15:8];
        if (word[0] || word[1])
            mask = mask & 8'h0F;
        return mask;
    endfunction

    function automatic int home_phy_in(int target, logic [31:0] word);
        logic [7:0] mask;
        mask = targets[target].wide_mask & enabled_in(word);
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            if (mask[p])
                return p;
        return -1;
    endfunction

    function automatic int home_phy(int target);
        logic [7:0] mask;
        mask = targets[target].wide_mask & enabled_phys();
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            if (mask[p])
                return p;
        return -1;
    endfunction

    // =======================================================================
    // I/O table
    // =======================================================================

    localparam int IO_FREE      = 0;
    localparam int IO_QUEUED    = 1;
    localparam int IO_ACCEPTED  = 2;
    localparam int IO_COMPLETED = 3;
    localparam int IO_LOST      = 4;

    descriptor_t io_desc[MAX_IO];
    int          io_state[MAX_IO];
    target_t     io_target_snapshot[MAX_IO];
    logic [7:0]  io_enabled_snapshot[MAX_IO];
    int          io_limit_snapshot[MAX_IO];
    int          io_naks_left[MAX_IO];
    int          io_naks_planned[MAX_IO];
    int          io_busy_left[MAX_IO];
    int          io_busy_planned[MAX_IO];
    logic [7:0]  io_status[MAX_IO];
    logic [7:0]  io_response_code[MAX_IO];
    bit          io_corrupt_first[MAX_IO];
    int          io_sense_words[MAX_IO];
    bit          io_hold[MAX_IO];
    bit          io_aborted[MAX_IO];
    bit          io_abort_or_no_path[MAX_IO];
    bit          io_abort_allowed[MAX_IO];
    bit          io_ncq_error[MAX_IO];
    logic [7:0]  io_ncq_status[MAX_IO];
    int          io_frames[MAX_IO];
    int          io_last_itt[MAX_IO];
    int          io_cpl_itt[MAX_IO];
    int          io_cpl_code[MAX_IO];
    logic [7:0]  io_cpl_status[MAX_IO];
    longint      io_cpl_cycle[MAX_IO];
    bit          io_itt_current[MAX_IO];
    int          io_last_phy[MAX_IO];
    int          io_answer_phy[MAX_IO];
    bit          io_outstanding[MAX_IO];
    bit          io_answered[MAX_IO];
    longint      io_accept_cycle[MAX_IO];
    int          io_next;
    int          io_submitted;
    int          io_reject_planned[MAX_IO];
    int          io_completed_count;
    int          io_accepted_count;
    int          itt_owner[256];
    longint      itt_freed_cycle[256];
    bit          itt_watch[256];
    int          ios_lost;
    int          aborted_count;

    typedef struct {
        int          slice;
        int          entry;
        int          io;
    } sense_check_t;

    sense_check_t sense_checks[$];
    bit           sense_entry_held[4][8];

    function automatic int new_io(int target, int lun_pick);
        int          id;
        descriptor_t desc;
        id = io_next;
        io_next++;
        if (id >= MAX_IO)
            fail("bench I/O table full");
        desc               = '0;
        desc.target        = 8'(target);
        desc.lun           = 8'(lun_pick);
        desc.write         = $urandom_range(0, 1);
        desc.opcode        = desc.write ? 8'h8A : 8'h88;
        desc.length        = 16'($urandom_range(1, 16'hFFFF));
        desc.lba           = {16'($urandom), 16'(id)};
        desc.handle        = {16'($urandom), 16'(id)};
        io_desc[id]        = desc;
        io_state[id]       = IO_FREE;
        io_naks_left[id]   = 0;
        io_naks_planned[id] = 0;
        io_busy_left[id]   = 0;
        io_busy_planned[id] = 0;
        io_status[id]      = targets[target].stp ? ATA_STATUS_GOOD : SCSI_GOOD;
        io_sense_words[id] = 0;
        io_response_code[id] = 8'h00;
        io_corrupt_first[id] = 0;
        io_hold[id]        = 0;
        io_aborted[id]     = 0;
        io_abort_or_no_path[id] = 0;
        io_abort_allowed[id] = 0;
        io_ncq_error[id]   = 0;
        io_frames[id]      = 0;
        io_last_itt[id]    = -1;
        io_itt_current[id] = 0;
        io_last_phy[id]    = -1;
        io_answer_phy[id]  = -1;
        io_outstanding[id] = 0;
        io_answered[id]    = 0;
        return id;
    endfunction

    // =======================================================================
    // Host interface driver and completion scoreboard
    // =======================================================================

    int     host_queue[$];
    int     host_presented;
    bit     host_pause;
    int     cpl_ready_percent;
    int     desc_gap_percent;
    longint desc_accepts;
    longint last_cpl_cycle;
    bit     cpl_previous_stall;
    logic [63:0] cpl_previous_data;

    function automatic void submit(input int id);
        io_target_snapshot[id]  = targets[io_desc[id].target];
        io_enabled_snapshot[id] = enabled_phys();
        io_limit_snapshot[id]   = retry_limit();
        io_state[id]            = IO_QUEUED;
        io_naks_planned[id]     = io_naks_left[id];
        io_busy_planned[id]     = io_busy_left[id];
        io_reject_planned[id]   = target_reject_left[io_desc[id].target];
        io_submitted++;
        host_queue.push_back(id);
    endfunction

    // Inputs driven at the falling edge belong to the cycle in progress, and
    // outputs seen there are that cycle's, so a transfer is decided here.
    always @(negedge clk) begin
        bit cpl_ready;
        if (!finished && !test_mode) begin
            // descriptor offered in this cycle
            if (host_presented < 0 && !host_pause && host_queue.size() > 0
                && $urandom_range(0, 99) >= desc_gap_percent) begin
                host_presented  = host_queue.pop_front();
                host_desc_valid = 1'b1;
                host_desc_data  = io_desc[host_presented];
            end
            if (host_presented >= 0 && host_desc_ready) begin
                if (!rst_n)
                    fail("host descriptor accepted in reset");
                if (trace_link)
                    $display("ite_tb: %0d descriptor I/O %0d accepted (target %0d)", cycle, host_presented,
                             io_desc[host_presented].target);
                io_state[host_presented]        = IO_ACCEPTED;
                io_accept_cycle[host_presented] = cycle;
                io_accepted_count++;
                desc_accepts++;
                host_presented = -1;
            end
            else if (host_presented < 0) begin
                host_desc_valid = 1'b0;
            end

            // completion held while stalled
            if (cpl_previous_stall && (!host_cpl_valid || host_cpl_data !== cpl_previous_data))
                fail("host completion changed while stalled");
            cpl_ready          = ($urandom_range(0, 99) < cpl_ready_percent);
            host_cpl_ready     = cpl_ready;
            cpl_previous_stall = host_cpl_valid && !cpl_ready;
            cpl_previous_data  = host_cpl_data;
            if (host_cpl_valid && cpl_ready && rst_n)
                check_completion(host_cpl_data);
        end
    end

    // lost: attempts whose OPENs the bench rejected as collisions (lost arbitration,
    // a retry-class reject in the ports document, 4.2 and 4.3), ahead of the planned ones
    function automatic fate_t make_fate(int id, int lost = 0);
        fate_t fate;
        int    target;
        target = io_desc[id].target;
        fate   = '{attempts: 0, outcome: '{default: ATTEMPT_RESPONSE}, status: io_status[id],
                   response_code: io_response_code[id], sense: io_sense_words[id] > 0};
        if (io_aborted[id]) begin
            fate.attempts   = 1;
            fate.outcome[0] = ATTEMPT_ABORTED;
            return fate;
        end
        if (io_ncq_error[id]) begin
            fate.attempts   = 1;
            fate.outcome[0] = ATTEMPT_NCQ_ERROR;
            fate.status     = io_ncq_status[id];
            return fate;
        end
        case (target_policy[target])
            POLICY_REJECT_ABSENT: begin
                fate.attempts   = 1;
                fate.outcome[0] = ATTEMPT_REJECT;
                return fate;
            end
            POLICY_REJECT_RETRY: begin
                fate.attempts = 16;
                /*verilator unroll_disable*/
                for (int i = 0; i < 16; i++)
                    fate.outcome[i] = ATTEMPT_EXHAUSTED;
                return fate;
            end
            POLICY_TIMEOUT: begin
                fate.attempts = 16;
                /*verilator unroll_disable*/
                for (int i = 0; i < 16; i++)
                    fate.outcome[i] = ATTEMPT_TIMEOUT;
                return fate;
            end
            POLICY_REJECT_FIRST: begin
                /*verilator unroll_disable*/
                for (int i = 0; i < io_reject_planned[id] / (slice_open_limit(target) + 1); i++) begin
                    fate.outcome[fate.attempts] = ATTEMPT_EXHAUSTED;
                    fate.attempts++;
                end
            end
            default: ;
        endcase
        /*verilator unroll_disable*/
        for (int i = 0; i < lost && fate.attempts < 15; i++) begin
            fate.outcome[fate.attempts] = ATTEMPT_EXHAUSTED;
            fate.attempts++;
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < io_naks_planned[id] && fate.attempts < 15; i++) begin
            fate.outcome[fate.attempts] = ATTEMPT_NAK;
            fate.attempts++;
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < io_busy_planned[id] && fate.attempts < 15; i++) begin
            fate.outcome[fate.attempts] = ATTEMPT_BUSY;
            fate.attempts++;
        end
        // a retryable status comes back on every attempt
        fate.outcome[fate.attempts] = ATTEMPT_RESPONSE;
        fate.attempts++;
        if (!targets[target].stp && retryable_status(io_status[id]))
            while (fate.attempts < 16) begin
                fate.outcome[fate.attempts] = ATTEMPT_RESPONSE;
                fate.attempts++;
            end
        return fate;
    endfunction

    // Attempts of I/O id that the collision rejects sent to its target while it was
    // outstanding can have used up: each takes the slice's OPEN limit plus one rejects.
    // The bench cannot tell which request an OPEN serves, so any split is allowed.
    function automatic int collision_losses(int id);
        int target;
        int rejects;
        target  = io_desc[id].target;
        rejects = 0;
        foreach (collision_cycles[target][i])
            if (collision_cycles[target][i] >= io_accept_cycle[id])
                rejects++;
        return rejects / (slice_open_limit(target) + 1);
    endfunction

    // Expected completion of I/O id, given got for the fields that the specification
    // leaves open, with lost attempts lost to collisions
    function automatic completion_t expected_completion(int id, completion_t got, int lost);
        completion_t expected;
        expected = predict(io_desc[id], io_target_snapshot[id], io_enabled_snapshot[id],
                           io_limit_snapshot[id], make_fate(id, lost));

        // a request caught by isolation is aborted if granted, else it has no path;
        // one in flight at the isolation may also have completed before it
        if (io_abort_or_no_path[id]
            || (io_abort_allowed[id] && (got.code == 4'(CODE_ABORTED) || got.code == 4'(CODE_NO_PATH)))) begin
            expected        = '0;
            expected.handle = got.handle;
            expected.code   = (got.code == 4'(CODE_NO_PATH)) ? 4'(CODE_NO_PATH) : 4'(CODE_ABORTED);
        end

        // ITT: the tag of the last command frame seen, else its slice must serve the target
        if (expected.code == CODE_NO_PATH || expected.code == CODE_HALTED)
            expected.itt = 8'h00;
        else if (io_last_itt[id] >= 0 && !io_target_snapshot[id].stp && io_itt_current[id])
            expected.itt = 8'(io_last_itt[id]);
        else
            expected.itt = got.itt;

        // sense: entry and slice come from the slice that received the response;
        // the specification leaves both fields open when no sense data is held
        if (!got.sense_held) begin
            expected.sense_slice = got.sense_slice;
            expected.sense_entry = got.sense_entry;
        end
        if (expected.sense_held) begin
            expected.sense_slice = 2'(io_answer_phy[id] / 2);
            expected.sense_entry = got.sense_entry;
        end
        return expected;
    endfunction

    task automatic check_completion(input logic [63:0] data);
        completion_t got;
        completion_t expected;
        completion_t planned;
        int          id;
        int          slice_expected;
        int          lost_max;
        got = completion_t'(data);
        if (trace_link)
            $display("ite_tb: %0d completion %h", cycle, data);
        id  = int'(got.handle[15:0]);
        if (id >= io_next || io_desc[id].handle != got.handle)
            fail($sformatf("completion for unknown handle %h", got.handle));
        if (io_state[id] == IO_LOST)
            fail($sformatf("completion for I/O %0d lost in reset", id));
        if (io_state[id] == IO_COMPLETED)
            fail($sformatf("second completion for I/O %0d", id));
        if (io_state[id] != IO_ACCEPTED)
            fail($sformatf("completion for I/O %0d never accepted", id));

        // the planned attempts, else as many more lost to collisions as the bench's
        // collision rejects to the target allow
        planned  = expected_completion(id, got, 0);
        expected = planned;
        lost_max = (got !== planned) ? collision_losses(id) : 0;
        /*verilator unroll_disable*/
        for (int lost = 1; lost <= lost_max && got !== expected; lost++)
            expected = expected_completion(id, got, lost);
        if (got !== expected)
            expected = planned;
        if (got.code == 4'(CODE_ABORTED) && expected.code == 4'(CODE_ABORTED)
            && (io_abort_or_no_path[id] || io_abort_allowed[id]))
            aborted_count++;

        if (expected.code != CODE_NO_PATH && expected.code != CODE_HALTED) begin
            slice_expected = int'(got.itt[7:6]);
            if ((io_target_snapshot[id].wide_mask & (8'h03 << (2 * slice_expected))) == 0)
                fail($sformatf("I/O %0d completed with ITT %h of a slice that serves no phy of target %0d",
                               id, got.itt, io_desc[id].target));
        end
        if (expected.sense_held && sense_entry_held[expected.sense_slice][got.sense_entry])
            fail($sformatf("I/O %0d sense entry %0d of slice %0d already held", id,
                           got.sense_entry, expected.sense_slice));

        if (got !== expected)
            fail($sformatf("completion mismatch I/O %0d: got %h (code %0d status %h itt %h retries %0d sense %0d/%0d/%0d) expected %h (code %0d status %h itt %h retries %0d sense %0d/%0d/%0d)",
                           id, got, got.code, got.status, got.itt, got.retries, got.sense_held,
                           got.sense_slice, got.sense_entry, expected, expected.code, expected.status,
                           expected.itt, expected.retries, expected.sense_held,
                           expected.sense_slice, expected.sense_entry));

        // a completed I/O must have been answered unless it failed before the target
        if ((expected.code == CODE_GOOD || expected.code == CODE_SCSI) && !io_answered[id])
            fail($sformatf("I/O %0d completed before its response was delivered", id));

        if (expected.sense_held) begin
            sense_entry_held[expected.sense_slice][expected.sense_entry] = 1;
            sense_checks.push_back('{slice: int'(expected.sense_slice),
                                     entry: int'(expected.sense_entry), io: id});
        end
        io_state[id]      = IO_COMPLETED;
        io_cpl_itt[id]    = int'(got.itt);
        io_cpl_code[id]   = int'(got.code);
        io_cpl_status[id] = got.status;
        io_cpl_cycle[id]  = cycle;
        io_completed_count++;
        last_cpl_cycle = cycle;
    endtask

    // =======================================================================
    // Link model: events
    // =======================================================================

    typedef struct {
        longint due;
        int     code;
    } link_event_t;

    link_event_t events[PHYS][$];

    // An event whose code a check holds on its phy waits at the head of the queue
    // until the check lets it go, and the cycle in which it is driven is kept.
    int          event_held_code[PHYS];
    logic [7:0]  event_release_phys;
    longint      event_release_cycle[PHYS];

    task automatic post_event(input int phy, input int code, input int delay);
        longint due;
        due = cycle + delay;
        if (events[phy].size() > 0 && events[phy][$].due >= due)
            due = events[phy][$].due + 1;
        events[phy].push_back('{due: due, code: code});
    endtask

    // =======================================================================
    // Link model: inbound connections
    // =======================================================================

    class InboundFrame;
        int          target;
        int          kind;
        int          io;
        int          command_phy;
        int          itt;
        bit          busy;
        logic [7:0]  status;
        logic [7:0]  error;
        longint      due;
        bit          corrupt;
        bit          burst;
        logic [31:0] sactive;
        int          frame_type;
        longint      delivered;
        logic [31:0] words[$];
    endclass

    localparam int KIND_RESPONSE = 0;
    localparam int KIND_D2H      = 1;
    localparam int KIND_SDB      = 2;
    localparam int KIND_OTHER    = 3;
    localparam int KIND_STRAY    = 4;

    InboundFrame pending_frames[$];
    int          answers_elsewhere_ssp;
    int          answers_elsewhere_stp;
    int          d2h_elsewhere;
    int          sdb_merged;
    int          opens_to[TARGETS];
    longint      collision_cycles[TARGETS][$];
    InboundFrame held_frames[$];

    // inbound dword stream: {burst, action, type, sof, eof, data}
    typedef struct {
        logic [31:0] data;
        bit          sof;
        bit          eof;
        int          frame_type;
        bit          burst;
        InboundFrame frame;
    } rx_item_t;

    rx_item_t rx_queue[PHYS][$];
    bit       rx_active[PHYS];
    bit       rx_closing[PHYS];
    longint   rx_open_end[PHYS];
    bit       rx_pause;
    int       rx_target[PHYS];
    bit       burst_release;
    logic [7:0] burst_release_phys;
    int       burst_waiting;
    int       rx_gap_percent;
    longint   burst_last_cycle[PHYS];
    logic [7:0] burst_phys;
    int       burst_first_phy;

    // counters that the slices must match
    int       crc_errors_sent[4];
    int       dropped_frames_sent[4];
    int       open_rejects_sent[4];
    int       dropped_records_sent;

    function automatic bit phy_usable_inbound(int phy);
        if (phy >= 4 && (power_word[0] || power_word[1]))
            return 0;
        return 1;
    endfunction

    task automatic queue_frame(input InboundFrame frame, input int delay);
        frame.due = cycle + delay;
        if (target_hold[frame.target] || (frame.io >= 0 && io_hold[frame.io]))
            held_frames.push_back(frame);
        else
            pending_frames.push_back(frame);
    endtask

    task automatic release_held(input int target);
        InboundFrame keep[$];
        foreach (held_frames[i]) begin
            if (target < 0 || held_frames[i].target == target) begin
                held_frames[i].due = cycle;
                pending_frames.push_back(held_frames[i]);
            end
            else begin
                keep.push_back(held_frames[i]);
            end
        end
        held_frames = keep;
    endtask

    task automatic push_words(input int phy, input logic [31:0] words[$], input int frame_type,
                              input bit burst, input InboundFrame frame);
        foreach (words[i]) begin
            rx_item_t item;
            item.data       = words[i];
            item.sof        = (i == 0);
            item.eof        = (i == words.size() - 1);
            item.frame_type = frame_type;
            item.burst      = burst && (i == words.size() - 1);
            item.frame      = (i == words.size() - 1) ? frame : null;
            rx_queue[phy].push_back(item);
        end
    endtask

    function automatic bit phy_allowed(InboundFrame frame, int phy);
        if (!targets[frame.target].wide_mask[phy])
            return 0;
        if (!phy_usable_inbound(phy))
            return 0;
        case (target_answer_mode[frame.target])
            ANSWER_SAME:  return phy == frame.command_phy || frame.command_phy < 0
                                 || !phy_usable_inbound(frame.command_phy)
                                 || cycle > frame.due + 400;
            ANSWER_OTHER: return phy != frame.command_phy
                                 || $countones(targets[frame.target].wide_mask) == 1
                                 || cycle > frame.due + 400;
            default:      return 1;
        endcase
    endfunction

    task automatic start_inbound(input int phy);
        int          first;
        int          target;
        int          count;
        logic [31:0] words[$];
        InboundFrame keep[$];
        InboundFrame chosen[$];
        logic [31:0] merged;
        first = -1;
        foreach (pending_frames[i])
            if (first < 0 && pending_frames[i].due <= cycle && phy_allowed(pending_frames[i], phy))
                first = i;
        if (first < 0)
            return;
        target = pending_frames[first].target;
        count  = 0;
        foreach (pending_frames[i]) begin
            if (pending_frames[i].target == target && pending_frames[i].due <= cycle
                && count < 4 && phy_allowed(pending_frames[i], phy)) begin
                chosen.push_back(pending_frames[i]);
                count++;
            end
            else begin
                keep.push_back(pending_frames[i]);
            end
        end
        pending_frames = keep;

        open_frame(words, 1'b0, targets[target].stp, 8'(target), slice_address[phy / 2],
                   targets[target].address);
        push_words(phy, words, TYPE_OPEN, 1'b0, null);
        /*verilator unroll_disable*/
        for (int i = 1; i < chosen.size(); i++) begin
            if (chosen[i].kind == KIND_SDB && chosen[0].kind == KIND_SDB && !chosen[i].corrupt
                && !chosen[0].corrupt && !chosen[i].burst && !chosen[0].burst
                && chosen[i].status == chosen[0].status && chosen[0].words.size() == 0
                && chosen[i].words.size() == 0) begin
                chosen[0].sactive |= chosen[i].sactive;
                chosen.delete(i);
                sdb_merged++;
                i--;
            end
        end
        foreach (chosen[i]) begin
            InboundFrame frame;
            int          frame_type;
            frame = chosen[i];
            if (frame.kind == KIND_RESPONSE && frame.io >= 0)
                io_answer_phy[frame.io] = phy;
            if (frame.kind == KIND_SDB && frame.words.size() == 0) begin
                sdb_fis(frame.words, frame.status, frame.error, frame.sactive);
                if (frame.corrupt)
                    frame.words[$] = ~frame.words[$];
            end
            if (frame.kind == KIND_RESPONSE && frame.words.size() == 0)
                build_response(frame, phy);
            frame_type = (frame.frame_type >= 0) ? frame.frame_type
                       : targets[target].stp ? TYPE_STP : TYPE_SSP;
            push_words(phy, frame.words, frame_type, frame.burst, frame);
            if (frame.command_phy >= 0 && frame.command_phy != phy) begin
                if (frame.kind == KIND_RESPONSE)
                    answers_elsewhere_ssp++;
                if (frame.kind == KIND_SDB)
                    answers_elsewhere_stp++;
                if (frame.kind == KIND_D2H)
                    d2h_elsewhere++;
            end
        end
        rx_active[phy]   = 1;
        rx_closing[phy]  = 0;
        rx_open_end[phy] = -1;
        rx_target[phy]   = target;
    endtask

    task automatic build_response(input InboundFrame frame, input int phy);
        logic [31:0] sense[$];
        int          id;
        id = frame.io;
        if (frame.busy) begin
            sense = {};
            response_frame(frame.words, 8'(frame.itt), SCSI_BUSY, sense, 8'h00,
                           slice_address[phy / 2], targets[frame.target].address);
        end
        else begin
            sense_data(sense, id, io_sense_words[id]);
            response_frame(frame.words, 8'(frame.itt), io_status[id], sense,
                           io_response_code[id], slice_address[phy / 2], targets[frame.target].address);
        end
        if (frame.corrupt)
            frame.words[$] = ~frame.words[$];
    endtask

    // frame delivered to the engine: the drive and target state moves on
    task automatic inbound_delivered(input InboundFrame frame, input int phy);
        case (frame.kind)
            KIND_RESPONSE: begin
                if (frame.corrupt) begin
                    crc_errors_sent[phy / 2]++;
                end
                else if (frame.io >= 0 && io_aborted[frame.io]) begin
                    dropped_records_sent++;
                end
                else if (frame.io >= 0) begin
                    io_answered[frame.io] = 1;
                    io_outstanding[frame.io] = 0;
                    if (itt_owner[frame.itt] == frame.io) begin
                        itt_owner[frame.itt]       = -1;
                        itt_freed_cycle[frame.itt] = cycle;
                        itt_watch[frame.itt]       = frame.burst && budget_watch;
                    end
                end
                else begin
                    dropped_records_sent++;
                end
            end
            KIND_D2H: begin
                if (frame.corrupt)
                    crc_errors_sent[phy / 2]++;
                else
                    target_busy[frame.target] = 0;
            end
            KIND_SDB: begin
                if (frame.corrupt) begin
                    crc_errors_sent[phy / 2]++;
                end
                else begin
                    if (trace_link)
                        $display("ite_tb: %0d phy %0d SDB target %0d SActive %h status %h", cycle, phy,
                                 frame.target, frame.sactive, frame.status);
                    /*verilator unroll_disable*/
                    for (int tag = 0; tag < 32; tag++) begin
                        if (frame.sactive[tag]) begin
                            int id;
                            id = target_ncq_io[frame.target][tag];
                            if (id >= 0) begin
                                io_answered[id]    = 1;
                                io_outstanding[id] = 0;
                            end
                            target_ncq_io[frame.target][tag] = -1;
                        end
                    end
                    target_ncq_out[frame.target] &= ~frame.sactive;
                end
            end
            KIND_STRAY: ;
            default: begin
                dropped_frames_sent[phy / 2]++;
            end
        endcase
    endtask

    // =======================================================================
    // Link model: per-phy state
    // =======================================================================

    localparam int CONN_IDLE    = 0;
    localparam int CONN_OPENING = 1;
    localparam int CONN_OPEN    = 2;
    localparam int CONN_CLOSING = 3;

    int          conn_state[PHYS];
    int          conn_target[PHYS];
    bit          conn_stp[PHYS];
    bit          conn_accepted[PHYS];
    longint      conn_open_cycle[PHYS];
    int          conn_frames[PHYS];
    int          conn_unanswered[PHYS];
    logic [31:0] tx_words[PHYS][$];
    bit          tx_in_frame[PHYS];
    int          tx_type[PHYS];
    longint      tx_sof_cycle[PHYS];
    int          tx_ready_percent;
    int          accept_delay;
    int          ack_delay;
    int          response_delay;

    // command gap measure
    // The request port of a slice is not visible here. A frame counts as
    // queued when the last beat of its request was at the port before the
    // cycle of the previous frame's last dword. That beat comes at least
    // FIRST_DWORD_LATENCY cycles before the frame's first dword, and at most
    // QUEUE_LATENCY cycles after its descriptor was taken while no request
    // waits for a credit or a tag. A gap is counted only when one of these
    // proves the frame queued; every other gap is an upper bound, printed
    // apart. With a 2-cycle latency the first bound proves it only for a
    // frame that follows with no idle cycle, so idle cycles are counted
    // through the descriptor's age alone.
    localparam int FIRST_DWORD_LATENCY = 2;
    localparam int GAP_CERTAIN         = FIRST_DWORD_LATENCY - 1;
    localparam int QUEUE_LATENCY       = 32;
    bit          gap_armed[PHYS];
    int          gap_count[PHYS];
    longint      gap_eof_cycle[PHYS];
    bit          gap_pending[PHYS];
    int          gap_pending_count[PHYS];
    longint      gap_pending_eof[PHYS];
    bit          gap_probe;
    int          gap_max;
    int          gap_idle_max;
    int          gap_pairs;
    int          gap_pairs_idle;
    longint      commands_sent;
    int          slice_commands[4];
    int          slice_last_itt[4];

    // budget measure
    // 10 cycles to grantable, one more for the second phy of a slice, then one
    // cycle for each earlier grant and the stated grant-to-OPEN latency, with
    // 5 cycles for each request sent to the same slice ahead
    localparam int GRANT_TO_OPEN = 20;
    localparam int REQUEST_BEATS = 5;
    localparam int BUDGET_CYCLES = 11 + GRANT_TO_OPEN;

    longint      budget_worst;
    longint      budget_slice_worst;
    int          budget_bound;

    // request order measure
    // A request may be overtaken, but not without bound: while it is on, no I/O of
    // order_target is sent while one accepted more than order_bound I/Os before it
    // is still unsent.
    bit          order_on;
    int          order_target;
    int          order_oldest;
    int          order_bound;
    int          order_worst;
    bit          budget_watch;
    bit          slice_watch[4];
    longint      slice_freed_cycle[4];
    int          reuse_count;
    int          slice_reuse[4];
    longint      reset_release_cycle;
    int          reset_cycles;
    int          cycles_after_release;

    task automatic reset_link_model();
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++) begin
            events[p]        = {};
            rx_queue[p]      = {};
            rx_active[p]     = 0;
            rx_closing[p]    = 0;
            rx_open_end[p]   = -1;
            conn_unanswered[p] = 0;
            conn_state[p]    = CONN_IDLE;
            conn_accepted[p] = 0;
            tx_words[p]      = {};
            tx_in_frame[p]   = 0;
            gap_armed[p]     = 0;
            gap_pending[p]   = 0;
        end
        pending_frames = {};
        held_frames    = {};
        /*verilator unroll_disable*/
        for (int t = 0; t < target_count; t++) begin
            target_busy[t]    = 0;
            target_ncq_out[t] = 0;
            /*verilator unroll_disable*/
            for (int k = 0; k < 32; k++)
                target_ncq_io[t][k] = -1;
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < 256; i++)
            itt_owner[i] = -1;
        phy_rx_valid = 8'h00;
        phy_ev_valid = 8'h00;
    endtask

    // -----------------------------------------------------------------------
    // Outbound frame checks
    // -----------------------------------------------------------------------

    function automatic bit address_ok(int slice, logic [63:0] seen);
        if (seen == slice_address[slice])
            return 1;
        if (cycle < address_settle_cycle && seen == slice_address_previous[slice])
            return 1;
        return 0;
    endfunction

    // A target row whose commit a reset may have cut holds its previous word, kept in
    // targets, or its committed one. The first OPEN to the row decides which, for the
    // SAS address and the attribute word apart, and any other word fails.
    target_t target_committed[TARGETS];
    bit      address_in_doubt[TARGETS];
    bit      attribute_in_doubt[TARGETS];

    function automatic void settle_row(int target, int phy, logic [63:0] seen);
        logic [63:0] address;
        if (address_in_doubt[target]) begin
            if (seen == target_committed[target].address)
                targets[target].address = seen;
            else if (seen != targets[target].address)
                fail($sformatf("target row %0d holds SAS address %h, neither its committed %h nor its previous %h",
                               target, seen, target_committed[target].address, targets[target].address));
            address_in_doubt[target] = 0;
        end
        if (attribute_in_doubt[target]) begin
            if (target_committed[target].wide_mask[phy] && !targets[target].wide_mask[phy]) begin
                address         = targets[target].address;
                targets[target] = target_committed[target];
                targets[target].address = address;
            end
            else if (!targets[target].wide_mask[phy]) begin
                fail($sformatf("target row %0d sent its OPEN on phy %0d, outside its committed mask %h and its previous mask %h",
                               target, phy, target_committed[target].wide_mask, targets[target].wide_mask));
            end
            attribute_in_doubt[target] = 0;
        end

        // open I/O of the row take the word found
        /*verilator unroll_disable*/
        for (int i = 0; i < io_next; i++)
            if (io_desc[i].target == target && (io_state[i] == IO_QUEUED || io_state[i] == IO_ACCEPTED))
                io_target_snapshot[i] = targets[target];
    endfunction

    task automatic compare_words(input string what, input int phy, input logic [31:0] got[$],
                                 input logic [31:0] expected[$]);
        if (got.size() != expected.size())
            fail($sformatf("phy %0d %s: %0d dwords, expected %0d", phy, what, got.size(),
                           expected.size()));
        foreach (got[i])
            if (got[i] !== expected[i])
                fail($sformatf("phy %0d %s dword %0d: %h expected %h", phy, what, i, got[i],
                               expected[i]));
    endtask

    task automatic outbound_open(input int phy, input logic [31:0] words[$]);
        int          target;
        bit          stp;
        logic [31:0] expected[$];
        logic [63:0] source;
        int          code;
        if (words.size() != 8)
            fail($sformatf("phy %0d OPEN of %0d dwords", phy, words.size()));
        target = int'(words[0][7:0]);
        stp    = words[0][28];
        source = {words[3], words[4]};
        if (!address_ok(phy / 2, source))
            fail($sformatf("phy %0d OPEN source address %h, slice holds %h", phy, source,
                           slice_address[phy / 2]));
        if (address_in_doubt[target] || attribute_in_doubt[target])
            settle_row(target, phy, {words[1], words[2]});
        open_frame(expected, 1'b1, targets[target].stp, 8'(target), targets[target].address, source);
        compare_words("OPEN", phy, words, expected);
        if (!targets[target].valid)
            fail($sformatf("phy %0d OPEN to invalid target %0d", phy, target));
        opens_to[target]++;
        if (!targets[target].wide_mask[phy])
            fail($sformatf("phy %0d OPEN to target %0d outside its wide port", phy, target));
        if (!enabled_phys()[phy] && !enabled_in(power_word_old)[phy]
            && !granted_before_disable(target, phy))
            fail($sformatf("OPEN on disabled phy %0d", phy));
        if (stp && home_phy(target) != phy && home_phy_in(target, power_word_old) != phy)
            fail($sformatf("STP OPEN to target %0d on phy %0d, home phy %0d", target, phy,
                           home_phy(target)));
        if (conn_state[phy] != CONN_IDLE)
            fail($sformatf("phy %0d OPEN while a connection is open or opening", phy));

        // an inbound connection that was already open forbids the OPEN
        if (rx_active[phy] && rx_open_end[phy] >= 0 && tx_sof_cycle[phy] > rx_open_end[phy] + 2)
            fail($sformatf("phy %0d OPEN while an inbound connection is open", phy));

        // inbound connection wins the collision
        if (rx_active[phy]) begin
            post_event(phy, EV_REJECT_RETRY, 1);
            open_rejects_sent[phy / 2]++;
            collision_cycles[target].push_back(cycle);
            conn_state[phy] = CONN_OPENING;
            conn_target[phy] = -1;
            return;
        end

        case (target_policy[target])
            POLICY_REJECT_RETRY:  code = EV_REJECT_RETRY;
            POLICY_REJECT_ABSENT: code = EV_REJECT_NORETRY;
            POLICY_TIMEOUT:       code = EV_TIMEOUT;
            POLICY_REJECT_FIRST:  code = (target_reject_left[target] > 0) ? EV_REJECT_RETRY : EV_ACCEPT;
            default:              code = EV_ACCEPT;
        endcase
        if (code == EV_REJECT_RETRY && target_policy[target] == POLICY_REJECT_FIRST)
            target_reject_left[target]--;
        if (code == EV_REJECT_RETRY || code == EV_REJECT_NORETRY)
            open_rejects_sent[phy / 2]++;
        if (target_policy[target] != POLICY_SILENT)
            post_event(phy, code, (code == EV_TIMEOUT) ? 20 : accept_delay);
        conn_state[phy]      = CONN_OPENING;
        conn_target[phy]     = (code == EV_ACCEPT) ? target : -1;
        conn_stp[phy]        = stp;
        conn_open_cycle[phy] = tx_sof_cycle[phy];
        conn_frames[phy]     = 0;
    endtask

    task automatic check_budget(input int slice, input int itt, input longint visible);
        longint delay;
        if (!budget_watch)
            return;
        if (slice_watch[slice]) begin
            delay = visible - slice_freed_cycle[slice];
            if (delay > budget_worst)
                budget_worst = delay;
            if (delay > budget_slice_worst)
                budget_slice_worst = delay;
            if (delay > budget_bound)
                fail($sformatf("slice %0d: first command after the burst at cycle %0d, %0d cycles after the last dword, bound %0d",
                               slice, visible, delay, budget_bound));
            slice_watch[slice] = 0;
        end
        if (itt >= 0 && itt_watch[itt]) begin
            delay = visible - itt_freed_cycle[itt];
            if (delay > budget_worst)
                budget_worst = delay;
            if (delay > budget_bound + reuse_count + REQUEST_BEATS * slice_reuse[slice])
                fail($sformatf("ITT %h freed at cycle %0d was sent again at cycle %0d, bound %0d",
                               itt, itt_freed_cycle[itt], visible,
                               budget_bound + reuse_count + REQUEST_BEATS * slice_reuse[slice]));
            itt_watch[itt] = 0;
            reuse_count++;
            slice_reuse[slice]++;
        end
    endtask

    task automatic outbound_command(input int phy, input logic [31:0] words[$]);
        int          id;
        int          itt;
        int          target;
        logic [31:0] expected[$];
        InboundFrame frame;
        longint      visible;
        if (conn_state[phy] != CONN_OPEN || !conn_accepted[phy] || conn_stp[phy])
            fail($sformatf("phy %0d SSP frame outside an open SSP connection", phy));
        if (words.size() != 14)
            fail($sformatf("phy %0d SSP frame of %0d dwords", phy, words.size()));
        id = int'(words[11][31:16]);
        if (id >= io_next || io_desc[id].lba != {words[10][15:0], words[11][31:16]})
            fail($sformatf("phy %0d SSP command with unknown LBA %h", phy, {words[10][15:0], words[11][31:16]}));
        target = io_desc[id].target;
        if (target != conn_target[phy])
            fail($sformatf("phy %0d command for target %0d in a connection to %0d", phy, target,
                           conn_target[phy]));
        if (io_state[id] != IO_ACCEPTED)
            fail($sformatf("command frame for I/O %0d in state %0d", id, io_state[id]));
        if (io_outstanding[id])
            fail($sformatf("second command for I/O %0d while the first is outstanding", id));
        itt = int'(words[4][23:16]);
        command_frame(expected, io_desc[id], 8'(itt), targets[target].address, slice_address[phy / 2]);
        if (cycle < address_settle_cycle && words[1][23:0] == slice_address_previous[phy / 2][23:0])
            command_frame(expected, io_desc[id], 8'(itt), targets[target].address,
                          slice_address_previous[phy / 2]);
        compare_words("SSP command", phy, words, expected);
        if (int'(itt[7:6]) != phy / 2)
            fail($sformatf("phy %0d command with ITT %h of another slice", phy, itt));
        if (itt_owner[itt] >= 0)
            fail($sformatf("ITT %h sent for I/O %0d while I/O %0d holds it", itt, id, itt_owner[itt]));

        // gap before this frame, once its I/O is known
        if (gap_pending[phy]) begin
            bit certain;
            certain = (tx_sof_cycle[phy] - gap_pending_eof[phy] <= GAP_CERTAIN)
                   || (gap_probe && gap_pending_eof[phy] > io_accept_cycle[id] + QUEUE_LATENCY);
            gap_pairs++;
            if (certain && gap_pending_count[phy] > 0)
                gap_pairs_idle++;
            if (certain && gap_pending_count[phy] > gap_max)
                gap_max = gap_pending_count[phy];
            if (gap_pending_count[phy] > gap_idle_max)
                gap_idle_max = gap_pending_count[phy];
            gap_pending[phy] = 0;
        end

        // freed-tag budget: a command on a slice whose ITTs were freed by the burst;
        // a command that travels in a connection opened after the free shows at its OPEN
        visible = (conn_open_cycle[phy] > slice_freed_cycle[phy / 2]) ? conn_open_cycle[phy]
                : tx_sof_cycle[phy];
        check_budget(phy / 2, itt, visible);

        conn_frames[phy]++;
        conn_unanswered[phy]++;
        io_frames[id]++;
        io_last_itt[id]    = itt;
        io_itt_current[id] = 1;
        io_last_phy[id] = phy;
        commands_sent++;
        slice_commands[phy / 2]++;
        slice_last_itt[phy / 2] = itt;

        // lag behind the oldest unsent request of the watched target
        if (order_on && target == order_target) begin
            while (order_oldest < io_next
                   && (io_frames[order_oldest] > 0 || io_desc[order_oldest].target != order_target))
                order_oldest++;
            if (id - order_oldest > order_worst)
                order_worst = id - order_oldest;
            if (id - order_oldest > order_bound)
                fail($sformatf("I/O %0d sent while I/O %0d, accepted %0d I/Os earlier, still waits (bound %0d)",
                               id, order_oldest, id - order_oldest, order_bound));
        end

        if (io_naks_left[id] > 0) begin
            io_naks_left[id]--;
            post_event(phy, EV_NAK, ack_delay);
            return;
        end
        post_event(phy, EV_ACK, ack_delay);
        itt_owner[itt]     = id;
        io_outstanding[id] = 1;
        io_answered[id]    = 0;

        frame             = new();
        frame.target      = target;
        frame.kind        = KIND_RESPONSE;
        frame.io          = id;
        frame.command_phy = phy;
        frame.corrupt     = 0;
        frame.burst       = 0;
        frame.sactive     = 0;
        frame.itt         = itt;
        frame.busy        = 0;
        frame.frame_type  = -1;
        if (io_busy_left[id] > 0) begin
            io_busy_left[id]--;
            frame.busy = 1;
        end
        if (io_corrupt_first[id]) begin
            InboundFrame bad;
            bad         = new frame;
            bad.corrupt = 1;
            queue_frame(bad, target_delay[target]);
            io_corrupt_first[id] = 0;
            queue_frame(frame, target_delay[target] + 80);
        end
        else begin
            queue_frame(frame, target_delay[target]);
        end
    endtask

    task automatic outbound_fis(input int phy, input logic [31:0] words[$]);
        int          id;
        int          tag;
        int          target;
        logic [31:0] expected[$];
        InboundFrame frame;
        if (conn_state[phy] != CONN_OPEN || !conn_accepted[phy] || !conn_stp[phy])
            fail($sformatf("phy %0d FIS outside an open STP connection", phy));
        if (words.size() != 6)
            fail($sformatf("phy %0d FIS of %0d dwords", phy, words.size()));
        id = int'({words[1][7:0], words[1][15:8]});
        id = int'(words[1][15:0]);
        if (id >= io_next || io_desc[id].lba != {words[2][7:0], words[1][23:0]})
            fail($sformatf("phy %0d H2D FIS with unknown LBA %h", phy, {words[2][7:0], words[1][23:0]}));
        target = io_desc[id].target;
        tag    = int'(words[3][7:3]);
        h2d_fis(expected, io_desc[id], 5'(tag));
        compare_words("Register H2D FIS", phy, words, expected);
        if (target != conn_target[phy])
            fail($sformatf("phy %0d FIS for target %0d in a connection to %0d", phy, target,
                           conn_target[phy]));
        if (io_state[id] != IO_ACCEPTED || io_outstanding[id])
            fail($sformatf("H2D FIS for I/O %0d not awaiting delivery", id));
        if (target_busy[target])
            fail($sformatf("Register H2D FIS to busy drive %0d", target));
        if (tag >= targets[target].ncq_depth)
            fail($sformatf("NCQ tag %0d beyond depth %0d of target %0d", tag,
                           targets[target].ncq_depth, target));
        if (target_ncq_out[target][tag])
            fail($sformatf("NCQ tag %0d of target %0d given to I/O %0d while I/O %0d holds it",
                           tag, target, id, target_ncq_io[target][tag]));
        conn_frames[phy]++;
        conn_unanswered[phy]++;
        io_frames[id]++;
        io_last_phy[id] = phy;
        if (trace_link)
            $display("ite_tb: %0d phy %0d H2D FIS of I/O %0d, target %0d, NCQ tag %0d", cycle, phy, id,
                     target, tag);
        commands_sent++;

        if (io_naks_left[id] > 0) begin
            io_naks_left[id]--;
            post_event(phy, EV_NAK, ack_delay);
            return;
        end
        post_event(phy, EV_ACK, ack_delay);
        target_busy[target]        = 1;
        target_ncq_out[target][tag] = 1;
        target_ncq_io[target][tag]  = id;
        io_outstanding[id]         = 1;
        io_answered[id]            = 0;

        // BSY clear soon, completion later
        frame             = new();
        frame.target      = target;
        frame.kind        = KIND_D2H;
        frame.io          = -1;
        frame.command_phy = phy;
        frame.corrupt     = 0;
        frame.burst       = 0;
        frame.itt         = -1;
        frame.busy        = 0;
        frame.frame_type  = -1;
        frame.status      = ATA_STATUS_GOOD;
        frame.error       = 8'h00;
        frame.sactive     = 0;
        d2h_fis(frame.words, ATA_STATUS_GOOD, 8'h00);
        frame.due         = cycle + target_bsy_delay[target];
        if (target_d2h_hold[target])
            held_frames.push_back(frame);
        else
            pending_frames.push_back(frame);

        frame             = new();
        frame.target      = target;
        frame.kind        = KIND_SDB;
        frame.io          = id;
        frame.command_phy = phy;
        frame.corrupt     = 0;
        frame.burst       = 0;
        frame.sactive     = 32'h1 << tag;
        frame.status      = ATA_STATUS_GOOD;
        frame.error       = 8'h00;
        frame.itt         = -1;
        frame.busy        = 0;
        frame.frame_type  = -1;
        if (io_corrupt_first[id]) begin
            InboundFrame bad;
            bad         = new frame;
            bad.corrupt = 1;
            queue_frame(bad, target_delay[target]);
            io_corrupt_first[id] = 0;
            queue_frame(frame, target_delay[target] + 80);
        end
        else begin
            queue_frame(frame, target_delay[target]);
        end
    endtask

    // -----------------------------------------------------------------------
    // Per-cycle link model
    // -----------------------------------------------------------------------

    logic [7:0]   tx_previous_stall;
    logic [255:0] tx_previous_data;
    logic [7:0]   tx_previous_sof;
    logic [7:0]   tx_previous_eof;
    logic [15:0]  tx_previous_type;

    always @(negedge clk) begin
        logic [7:0]  ev_valid;
        logic [23:0] ev_code;
        logic [7:0]  tx_ready;

        if (!finished && rst_n && !test_mode) begin
            ev_valid = 8'h00;
            ev_code  = 24'h0;

            // ready of this cycle first: the offered dword never depends on it
            /*verilator unroll_disable*/
            for (int p = 0; p < phy_count; p++)
                tx_ready[p] = ($urandom_range(0, 99) < tx_ready_percent);
            phy_tx_ready = tx_ready;

            /*verilator unroll_disable*/
            for (int p = 0; p < phy_count; p++) begin
                logic [31:0] dword;

                // offered dword held until it passes
                if (tx_previous_stall[p]) begin
                    if (!phy_tx_valid[p] || phy_tx_data[p * 32 +: 32] !== tx_previous_data[p * 32 +: 32]
                        || phy_tx_sof[p] !== tx_previous_sof[p] || phy_tx_eof[p] !== tx_previous_eof[p]
                        || phy_tx_type[p * 2 +: 2] !== tx_previous_type[p * 2 +: 2])
                        fail($sformatf("phy %0d outbound dword changed before it passed", p));
                end
                tx_previous_stall[p] = phy_tx_valid[p] && !phy_tx_ready[p];

                // outbound dword
                dword = phy_tx_data[p * 32 +: 32];
                if (trace_link && phy_tx_valid[p] && tx_ready[p])
                    $display("ite_tb: %0d tx%0d %h sof %0d eof %0d type %0d", cycle, p, dword,
                             phy_tx_sof[p], phy_tx_eof[p], phy_tx_type[p * 2 +: 2]);
                if (trace_link && phy_close[p])
                    $display("ite_tb: %0d close%0d", cycle, p);
                if (phy_tx_valid[p] && phy_tx_ready[p]) begin
                    if (phy_tx_sof[p]) begin
                        if (tx_in_frame[p])
                            fail($sformatf("phy %0d sof inside a frame", p));
                        tx_in_frame[p]  = 1;
                        tx_type[p]      = int'(phy_tx_type[p * 2 +: 2]);
                        tx_words[p]     = {};
                        tx_sof_cycle[p] = cycle;
                        gap_pending[p]       = gap_armed[p];
                        gap_pending_count[p] = gap_count[p];
                        gap_pending_eof[p]   = gap_eof_cycle[p];
                        gap_armed[p]         = 0;
                    end
                    else if (!tx_in_frame[p]) begin
                        fail($sformatf("phy %0d dword outside a frame", p));
                    end
                    if (int'(phy_tx_type[p * 2 +: 2]) != tx_type[p])
                        fail($sformatf("phy %0d type changed inside a frame", p));
                    tx_words[p].push_back(dword);
                    if (tx_words[p].size() > 64)
                        fail($sformatf("phy %0d frame without eof", p));
                    if (phy_tx_eof[p]) begin
                        logic [31:0] body[$];
                        tx_in_frame[p] = 0;
                        body = tx_words[p][0:tx_words[p].size() - 2];
                        if (frame_crc(body) !== tx_words[p][$])
                            fail($sformatf("phy %0d frame CRC %h expected %h", p, tx_words[p][$],
                                           frame_crc(body)));
                        case (tx_type[p])
                            TYPE_OPEN: outbound_open(p, tx_words[p]);
                            TYPE_SSP:  outbound_command(p, tx_words[p]);
                            TYPE_STP:  outbound_fis(p, tx_words[p]);
                            default:   fail($sformatf("phy %0d frame of type 3", p));
                        endcase
                        if (tx_type[p] == TYPE_SSP)
                            gap_armed[p] = 1;
                        gap_count[p]     = 0;
                        gap_eof_cycle[p] = cycle;
                    end
                end
                else if (gap_armed[p] && phy_tx_ready[p] && !phy_tx_valid[p]) begin
                    gap_count[p]++;
                end

                // close request
                if (phy_close[p]) begin
                    if (conn_state[p] != CONN_OPEN)
                        fail($sformatf("phy %0d close with no open connection", p));
                    if (tx_in_frame[p] || (phy_tx_valid[p] && phy_tx_ready[p]))
                        fail($sformatf("phy %0d close inside a frame", p));
                    if (conn_unanswered[p] > 0)
                        fail($sformatf("phy %0d close with %0d frames unanswered", p, conn_unanswered[p]));
                    conn_state[p] = CONN_CLOSING;
                    gap_armed[p]  = 0;
                    post_event(p, EV_CLOSED, 2);
                end

                // link event
                if (events[p].size() > 0 && events[p][0].due <= cycle
                    && (events[p][0].code != event_held_code[p] || event_release_phys[p])) begin
                    link_event_t ev;
                    ev = events[p].pop_front();
                    if (ev.code == event_held_code[p])
                        event_release_cycle[p] = cycle;
                    ev_valid[p]         = 1'b1;
                    ev_code[p * 3 +: 3] = 3'(ev.code);
                    if (trace_link)
                        $display("ite_tb: %0d event%0d %0d", cycle, p, ev.code);
                    case (ev.code)
                        EV_ACCEPT: begin
                            conn_state[p]    = CONN_OPEN;
                            conn_accepted[p] = 1;
                        end
                        EV_REJECT_RETRY, EV_REJECT_NORETRY, EV_TIMEOUT: begin
                            conn_state[p]    = CONN_IDLE;
                            conn_accepted[p] = 0;
                        end
                        EV_ACK, EV_NAK: begin
                            conn_unanswered[p]--;
                        end
                        EV_CLOSED: begin
                            if (rx_closing[p]) begin
                                rx_closing[p] = 0;
                                rx_active[p]  = 0;
                            end
                            else begin
                                conn_state[p]    = CONN_IDLE;
                                conn_accepted[p] = 0;
                            end
                        end
                        default: ;
                    endcase
                end

                // inbound connection: start, and close once its last dword is out
                if (!rx_active[p] && conn_state[p] == CONN_IDLE && !tx_in_frame[p]
                    && !(phy_tx_valid[p] && phy_tx_sof[p])
                    && events[p].size() == 0 && pending_frames.size() > 0 && !rx_pause)
                    start_inbound(p);
                if (rx_active[p] && !rx_closing[p] && rx_queue[p].size() == 0) begin
                    rx_closing[p] = 1;
                    post_event(p, EV_CLOSED, 2);
                end
            end

            drive_inbound();
            phy_ev_valid = ev_valid;
            phy_ev_code  = ev_code;
            tx_previous_data = phy_tx_data;
            tx_previous_sof  = phy_tx_sof;
            tx_previous_eof  = phy_tx_eof;
            tx_previous_type = phy_tx_type;
        end
    end

    // -----------------------------------------------------------------------
    // Inbound dwords of this cycle
    // -----------------------------------------------------------------------

    // phy_rx_ready seen at the falling edge is this cycle's, so a frame may
    // start in the same cycle.
    task automatic drive_inbound();
        logic [7:0]   rx_valid;
        logic [7:0]   rx_sof;
        logic [7:0]   rx_eof;
        logic [15:0]  rx_type;
        logic [255:0] rx_data;
        rx_valid = 8'h00;
        rx_sof   = 8'h00;
        rx_eof   = 8'h00;
        rx_type  = 16'h0;
        rx_data  = 256'h0;
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++) begin
            if (rx_queue[p].size() > 0) begin
                rx_item_t item;
                item = rx_queue[p][0];
                if (item.burst && !burst_release && !burst_release_phys[p])
                    continue;
                if (item.sof && !phy_rx_ready[p])
                    continue;
                if (!item.sof && !item.burst && $urandom_range(0, 99) < rx_gap_percent)
                    continue;
                void'(rx_queue[p].pop_front());
                if (trace_link)
                    $display("ite_tb: %0d rx%0d %h sof %0d eof %0d type %0d", cycle, p, item.data,
                             item.sof, item.eof, item.frame_type);
                rx_valid[p]           = 1'b1;
                rx_sof[p]             = item.sof;
                rx_eof[p]             = item.eof;
                rx_type[p * 2 +: 2]   = 2'(item.frame_type);
                rx_data[p * 32 +: 32] = item.data;
                if (item.frame_type == TYPE_OPEN && item.eof)
                    rx_open_end[p] = cycle;
                if (item.burst) begin
                    burst_last_cycle[p] = cycle;
                    burst_phys[p]       = 1'b1;
                    burst_first_phy     = p;
                end
                if (item.frame != null) begin
                    item.frame.delivered = cycle;
                    inbound_delivered(item.frame, p);
                end
            end
        end
        phy_rx_valid = rx_valid;
        phy_rx_sof   = rx_sof;
        phy_rx_eof   = rx_eof;
        phy_rx_type  = rx_type;
        phy_rx_data  = rx_data;
        burst_waiting = 0;
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            if (rx_queue[p].size() > 0 && rx_queue[p][0].burst)
                burst_waiting++;
    endtask

    // =======================================================================
    // Port rules in reset
    // =======================================================================

    always @(negedge clk) begin
        reset_cycles = rst_n ? 0 : reset_cycles + 1;
        if (!finished && reset_cycles > 1 && !test_mode) begin
            if (host_desc_ready)
                fail("host_desc_ready high in reset");
            if (phy_rx_ready !== 8'h00)
                fail("phy_rx_ready high in reset");
            if (host_cpl_valid)
                fail("host_cpl_valid high in reset");
            if (phy_tx_valid !== 8'h00 || phy_close !== 8'h00)
                fail("phy_tx_valid or phy_close high in reset");
        end
        if (!finished && rst_n && !test_mode) begin
            if (cycles_after_release <= 2 && host_desc_ready)
                fail("host_desc_ready high in the first 2 cycles after reset");
            if (cycles_after_release <= 4 && phy_rx_ready !== 8'h00)
                fail("phy_rx_ready high in the first 4 cycles after reset");
        end
    end

    // cycle n after the release of rst_n is the one that begins at the nth rising edge
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            cycles_after_release <= 0;
        else if (cycles_after_release < 1000)
            cycles_after_release <= cycles_after_release + 1;

    // =======================================================================
    // Ring master
    // =======================================================================

    typedef struct {
        logic [15:0] header;
        logic [31:0] data;
        longint      arrival;
    } ring_frame_t;

    ring_frame_t ring_returns[$];
    int          ring_beat;
    logic [15:0] ring_collect[3];
    longint      ring_header_cycle;
    int          ring_latency_normal;
    int          ring_latency_isolated;
    int          ring_accesses;
    longint      last_write_start;

    always @(negedge ring_clk) begin
        if (!finished && !test_mode) begin
            if (ring_out_valid) begin
                if (ring_out_first) begin
                    if (ring_beat != 0)
                        fail("ring frame cut short");
                    ring_collect[0]   = ring_out_data;
                    ring_header_cycle = ring_cycle;
                    ring_beat         = 1;
                end
                else begin
                    if (ring_beat == 0)
                        fail("ring beat without a first beat");
                    ring_collect[ring_beat] = ring_out_data;
                    ring_beat++;
                    if (ring_beat == 3) begin
                        ring_returns.push_back('{header: ring_collect[0],
                                                 data: {ring_collect[1], ring_collect[2]},
                                                 arrival: ring_header_cycle});
                        ring_beat = 0;
                    end
                end
            end
            else if (ring_beat != 0) begin
                fail("gap inside a returned ring frame");
            end
            if (!ring_rst_n && ring_out_valid)
                fail("ring output valid in ring reset");
        end
    end

    // One process performs every ring access, so that the access sequence
    // exists once in the compiled bench. A paired request sends a second write
    // frame to the same node in the cycle after the first one's last beat.
    typedef struct {
        int          op;
        int          node;
        int          address;
        logic [31:0] data;
        bit          paired;
        int          address2;
        logic [31:0] data2;
    } ring_request_t;

    ring_request_t ring_requests[$];
    int            ring_tickets;
    int            ring_served;
    bit            ring_result_ack;
    bit            ring_result_ack2;
    logic [31:0]   ring_result_data;

    initial begin : ring_server
        forever begin
            @(negedge ring_clk);
            if (ring_requests.size() > 0) begin
                ring_request_t request;
                logic [15:0]   header[2];
                logic [31:0]   sent_data[2];
                longint        start[2];
                int            frames;
                int            latency;
                bit            ack[2];
                ring_frame_t   frame;
                request      = ring_requests.pop_front();
                frames       = request.paired ? 2 : 1;
                header[0]    = {2'(request.op), 3'(request.node), 1'b0, 10'(request.address)};
                sent_data[0] = (request.op == 2) ? request.data : $urandom;
                header[1]    = {2'(request.op), 3'(request.node), 1'b0, 10'(request.address2)};
                sent_data[1] = request.data2;
                while (ring_cycle < last_write_start + 16)
                    @(negedge ring_clk);

                // frames back to back
                /*verilator unroll_disable*/
                for (int f = 0; f < frames; f++) begin
                    start[f] = ring_cycle;
                    ring_in_valid = 1'b1;
                    ring_in_first = 1'b1;
                    ring_in_data  = header[f];
                    @(negedge ring_clk);
                    ring_in_first = 1'b0;
                    ring_in_data  = sent_data[f][31:16];
                    @(negedge ring_clk);
                    ring_in_data  = sent_data[f][15:0];
                    @(negedge ring_clk);
                end
                ring_in_valid = 1'b0;
                ring_in_data  = 16'h0;

                // returns in order
                /*verilator unroll_disable*/
                for (int f = 0; f < frames; f++) begin
                    while (ring_returns.size() == 0) begin
                        // a lost frame stops every later access, so it ends the run
                        if (ring_cycle - start[f] > RING_TIMEOUT) begin
                            fail_soft = 0;
                            fail($sformatf("ring access node %0d address %h got no return", request.node,
                                           f == 0 ? request.address : request.address2));
                        end
                        @(negedge ring_clk);
                    end
                    frame = ring_returns.pop_front();
                    ring_accesses++;
                    if (frame.header[15:14] != header[f][15:14] || frame.header[13:11] != header[f][13:11]
                        || frame.header[9:0] != header[f][9:0])
                        fail($sformatf("ring return header %h for sent %h", frame.header, header[f]));
                    if (request.op == 2 && frame.data !== sent_data[f])
                        fail($sformatf("ring write data changed in flight: %h sent %h", frame.data, sent_data[f]));
                    if (request.op == 1 && !frame.header[10] && frame.data !== sent_data[f])
                        fail($sformatf("unclaimed ring read changed its data: %h sent %h", frame.data,
                                       sent_data[f]));

                    // six ring nodes, four while slices 2 and 3 are bypassed
                    latency = int'(frame.arrival - start[f]);
                    if (trace_ring)
                        $display("ite_tb: ring %0d node %0d address %h data %h -> header %h data %h after %0d",
                                 request.op, request.node, header[f][9:0], sent_data[f], frame.header,
                                 frame.data, latency);
                    if (latency != (power_word[0] ? 4 : 6)
                        && !(power_word[0] != power_word_old[0] && latency == (power_word_old[0] ? 4 : 6)))
                        fail($sformatf("ring frame node %0d address %h returned after %0d cycles (isolate %0d)",
                                       request.node, header[f][9:0], latency, power_word[0]));

                    // an unclaimed write has no effect to wait for
                    if (request.op == 2 && frame.header[10])
                        last_write_start = start[f];
                    ack[f] = frame.header[10];
                    if (f == 0)
                        ring_result_data = frame.data;
                end
                ring_result_ack  = ack[0];
                ring_result_ack2 = (frames == 2) ? ack[1] : 1'b0;
                ring_served++;
            end
        end
    end

    task automatic ring_access(input int op, input int node, input int address,
                               input logic [31:0] write_data, output bit ack,
                               output logic [31:0] read_data);
        int ticket;
        ticket = ring_tickets;
        ring_tickets++;
        ring_requests.push_back('{op: op, node: node, address: address, data: write_data,
                                  paired: 1'b0, address2: 0, data2: 32'h0});
        while (ring_served <= ticket)
            @(negedge ring_clk);
        ack       = ring_result_ack;
        read_data = ring_result_data;
    endtask

    // two writes to one node on consecutive frames, both claimed
    task automatic ring_write_pair(input int node, input int address, input logic [31:0] data,
                                   input int address2, input logic [31:0] data2);
        int ticket;
        ticket = ring_tickets;
        ring_tickets++;
        ring_requests.push_back('{op: 2, node: node, address: address, data: data,
                                  paired: 1'b1, address2: address2, data2: data2});
        while (ring_served <= ticket)
            @(negedge ring_clk);
        if (!ring_result_ack || !ring_result_ack2)
            fail($sformatf("paired ring write node %0d addresses %h and %h: claimed %0d and %0d", node,
                           address, address2, ring_result_ack, ring_result_ack2));
    endtask

    task automatic ring_write(input int node, input int address, input logic [31:0] data);
        bit          ack;
        logic [31:0] unused;
        ring_access(2, node, address, data, ack, unused);
        if (!ack)
            fail($sformatf("ring write node %0d address %h not claimed", node, address));
    endtask

    task automatic ring_write_unclaimed(input int node, input int address, input logic [31:0] data);
        bit          ack;
        logic [31:0] unused;
        ring_access(2, node, address, data, ack, unused);
        if (ack)
            fail($sformatf("ring write node %0d address %h claimed, expected unclaimed", node, address));
    endtask

    task automatic ring_read(input int node, input int address, output logic [31:0] data);
        bit ack;
        ring_access(1, node, address, 32'h0, ack, data);
        if (!ack)
            fail($sformatf("ring read node %0d address %h not claimed", node, address));
    endtask

    task automatic ring_read_expect(input int node, input int address, input logic [31:0] expected,
                                    input logic [31:0] mask);
        logic [31:0] data;
        ring_read(node, address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("ring read node %0d address %h: %h expected %h (mask %h)", node, address,
                           data, expected, mask));
    endtask

    task automatic ring_read_unclaimed(input int node, input int address);
        bit          ack;
        logic [31:0] data;
        ring_access(1, node, address, 32'h0, ack, data);
        if (ack)
            fail($sformatf("ring read node %0d address %h claimed, expected unclaimed", node, address));
    endtask

    // =======================================================================
    // Configuration over the ring
    // =======================================================================

    task automatic write_target(input int index);
        ring_write(0, TOP_TGT_INDEX, 32'(index));
        ring_write(0, TOP_TGT_ADDR_LO, targets[index].address[31:0]);
        ring_write(0, TOP_TGT_ADDR_HI, targets[index].address[63:32]);
        ring_write(0, TOP_TGT_ATTR, attribute_word(targets[index], 1'b0));
        targets[index].halted = 0;
    endtask

    task automatic define_target(input int index, input bit stp, input logic [7:0] mask,
                                 input int depth);
        targets[index].valid     = 1;
        targets[index].stp       = stp;
        targets[index].wide_mask = mask;
        targets[index].rate      = 2'($urandom_range(0, 3));
        targets[index].ncq_depth = stp ? depth : 1;
        targets[index].address   = {8'h50, 8'(index), 16'($urandom), 32'($urandom)};
        targets[index].halted    = 0;
        target_policy[index]      = POLICY_ACCEPT;
        target_reject_left[index] = 0;
        target_delay[index]       = response_delay;
        target_bsy_delay[index]   = 4;
        target_answer_mode[index] = ANSWER_SAME;
        target_hold[index]        = 0;
        target_d2h_hold[index]    = 0;
        write_target(index);
    endtask

    task automatic write_slice_address(input int slice, input logic [63:0] address);
        slice_address_previous[slice] = slice_address[slice];
        ring_write(1 + slice, SLICE_SAS_LO, address[31:0]);
        ring_write(1 + slice, SLICE_SAS_HI, address[63:32]);
        slice_address[slice] = address;
        address_settle_cycle = cycle + 64;
    endtask

    // A grant made while the enable change lands may use the old mask, and the OPEN of
    // such a request can wait behind inbound connections for any time afterwards.
    function automatic bit granted_before_disable(int target, int phy);
        if (phy_disabled_cycle[phy] < 0)
            return 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < io_next; i++)
            if (io_desc[i].target == target && io_state[i] == IO_ACCEPTED && io_frames[i] == 0
                && io_accept_cycle[i] <= phy_disabled_cycle[phy])
                return 1;
        return 0;
    endfunction

    // isolation drops the link state of phys 4 to 7: their outputs are clamped
    task automatic drop_switched_links();
        /*verilator unroll_disable*/
        for (int p = 4; p < phy_count; p++) begin
            events[p]          = {};
            rx_queue[p]        = {};
            rx_active[p]       = 0;
            rx_closing[p]      = 0;
            conn_state[p]      = CONN_IDLE;
            conn_accepted[p]   = 0;
            conn_unanswered[p] = 0;
            tx_words[p]        = {};
            tx_in_frame[p]     = 0;
            gap_armed[p]       = 0;
        end
    endtask

    task automatic write_power(input logic [31:0] value);
        logic [7:0] disabled;
        disabled       = enabled_in(power_word) & ~enabled_in(value);
        power_word_old = power_word;
        if ((enabled_in(value) & ~enabled_in(power_word)) != 0)
            power_word = value;
        ring_write(0, TOP_POWER, value);
        if ((value[0] || value[1]) && !(power_word[0] || power_word[1]))
            drop_switched_links();
        power_word = value;
        wait_ring(16);
        power_word_old = value;
        /*verilator unroll_disable*/
        for (int p = 0; p < PHYS; p++)
            if (disabled[p])
                phy_disabled_cycle[p] = cycle;
    endtask

    task automatic wait_ring(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    task automatic power_up_all();
        write_power(32'h0000_0F01);
        repeat (8) @(negedge ring_clk);
        write_power(32'h0000_FF00);
        repeat (8) @(negedge ring_clk);
    endtask

    task automatic basic_setup(input bit all_slices);
        ring_read_expect(0, TOP_ID_ADDR, TOP_ID, 32'hFFFF_FFFF);
        ring_read_expect(0, TOP_CONFIG, TOP_CONFIG_RESET, 32'hFFFF_FFFF);
        ring_read_expect(0, TOP_POWER, TOP_POWER_RESET, 32'hFFFF_FFFF);
        if (all_slices)
            power_up_all();
        /*verilator unroll_disable*/
        for (int s = 0; s < (all_slices ? 4 : 2); s++) begin
            ring_read_expect(1 + s, SLICE_ID_ADDR, SLICE_ID, 32'hFFFF_FFFF);
            write_slice_address(s, {8'h51, 8'(s), 16'($urandom), 32'($urandom)});
        end
        address_settle_cycle = 0;
    endtask

    // =======================================================================
    // Waits and end of run
    // =======================================================================

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_all_done(input int limit);
        longint start;
        start = cycle;
        while (1) begin
            bit busy;
            busy = host_queue.size() > 0 || host_presented >= 0;
            /*verilator unroll_disable*/
            for (int i = 0; i < io_next && !busy; i++)
                if (io_state[i] == IO_QUEUED || io_state[i] == IO_ACCEPTED)
                    busy = 1;
            if (!busy)
                break;
            if (cycle - start > limit) begin
                /*verilator unroll_disable*/
                for (int i = 0; i < io_next; i++)
                    if (io_state[i] == IO_QUEUED || io_state[i] == IO_ACCEPTED) begin
                        fail($sformatf("I/O %0d (target %0d) not completed: state %0d frames %0d outstanding %0d answered %0d",
                                       i, io_desc[i].target, io_state[i], io_frames[i],
                                       io_outstanding[i], io_answered[i]));
                    end
                fail("I/O not completed");
            end
            wait_cycles(16);
        end
    endtask

    task automatic finish_run();
        wait_cycles(200);
        /*verilator unroll_disable*/
        for (int i = 0; i < io_next; i++)
            if (io_state[i] == IO_QUEUED || io_state[i] == IO_ACCEPTED)
                fail($sformatf("I/O %0d left open at the end", i));
        if (host_cpl_valid && !test_mode)
            fail("completion left at the end");
        $display("ite_tb: test %s cycles %0d I/Os %0d completed %0d lost %0d ring accesses %0d",
                 test_name, cycle, io_next, io_completed_count, ios_lost, ring_accesses);
        finished = 1;
        $display("BENCH PASS");
        $finish;
    endtask

    // -----------------------------------------------------------------------
    // Sense reads over the ring
    // -----------------------------------------------------------------------

    task automatic read_sense_entry(input sense_check_t check, input int first_word, input int last_word);
        logic [31:0] sense[$];
        logic [31:0] expected[$];
        logic [31:0] data;
        sense_data(sense, check.io, io_sense_words[check.io]);
        sense_entry_image(expected, sense);
        /*verilator unroll_disable*/
        for (int w = first_word; w < expected.size() && w <= last_word; w++) begin
            ring_write(1 + check.slice, SLICE_SENSE_ADDR, {24'h0, 3'(check.entry), 5'(w)});
            ring_read(1 + check.slice, SLICE_SENSE_DATA, data);
            if (data !== expected[w])
                fail($sformatf("sense slice %0d entry %0d word %0d: %h expected %h (I/O %0d)",
                               check.slice, check.entry, w, data, expected[w], check.io));
        end
    endtask

    task automatic check_sense_entries();
        while (sense_checks.size() > 0) begin
            sense_check_t check;
            check = sense_checks.pop_front();
            read_sense_entry(check, 0, 31);
            ring_write(1 + check.slice, SLICE_SENSE_FREE, 32'(check.entry));
            sense_entry_held[check.slice][check.entry] = 0;
        end
    endtask

    // =======================================================================
    // Reset sequence
    // =======================================================================

    task automatic apply_power_on_reset();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        wait_cycles(10);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(10);
        repeat (12) @(negedge ring_clk);
    endtask

    task automatic init_bench();
        finished           = 0;
        cycle              = 0;
        io_completed_count = 0;
        io_accepted_count  = 0;
        io_submitted       = 0;
        ios_lost           = 0;
        desc_accepts       = 0;
        commands_sent      = 0;
        ring_tickets       = 0;
        ring_served        = 0;
        ring_accesses      = 0;
        answers_elsewhere_ssp = 0;
        answers_elsewhere_stp = 0;
        d2h_elsewhere      = 0;
        sdb_merged         = 0;
        dropped_records_sent = 0;
        aborted_count      = 0;
        burst_phys         = 8'h00;
        burst_first_phy    = 0;
        burst_waiting      = 0;
        rx_pause           = 0;
        cpl_previous_stall = 0;
        cpl_previous_data  = 64'h0;
        tx_previous_stall  = 8'h00;
        last_cpl_cycle     = 0;
        reuse_count        = 0;
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
            slice_watch[s]       = 0;
            slice_reuse[s]       = 0;
            slice_freed_cycle[s] = 0;
            slice_commands[s]    = 0;
            slice_last_itt[s]    = -1;
        end
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++) begin
            gap_count[p]        = 0;
            burst_last_cycle[p] = 0;
            conn_open_cycle[p]  = 0;
            conn_frames[p]      = 0;
            conn_target[p]      = -1;
            conn_stp[p]         = 0;
            tx_sof_cycle[p]     = 0;
            tx_type[p]          = 0;
            rx_target[p]        = -1;
        end
        ring_cycle         = 0;
        io_next            = 0;
        host_presented     = -1;
        host_pause         = 0;
        cpl_ready_percent  = 100;
        desc_gap_percent   = 0;
        tx_ready_percent   = 100;
        rx_gap_percent     = 0;
        accept_delay       = 2;
        ack_delay          = 2;
        response_delay     = 24;
        gap_max            = 0;
        gap_probe          = 0;
        gap_idle_max       = 0;
        gap_pairs          = 0;
        gap_pairs_idle     = 0;
        budget_worst       = 0;
        budget_slice_worst = 0;
        budget_watch       = 0;
        budget_bound       = 1000;
        order_on           = 0;
        order_target       = -1;
        order_oldest       = 0;
        order_bound        = 0;
        order_worst        = 0;
        ring_beat          = 0;
        last_write_start   = -100;
        reset_release_cycle = -100;
        reset_cycles       = 0;
        ring_latency_normal   = -1;
        ring_latency_isolated = -1;
        burst_release      = 0;
        burst_release_phys = 8'h00;
        event_held_code    = '{default: -1};
        event_release_phys = 8'h00;
        fail_soft          = 0;
        power_word         = TOP_POWER_RESET;
        power_word_old     = TOP_POWER_RESET;
        phy_disabled_cycle = '{default: -1};
        top_config_ring    = TOP_CONFIG_RESET;
        address_settle_cycle = 0;
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
            slice_address[s]          = 64'h0;
            slice_address_previous[s] = 64'h0;
            slice_config_ring[s]      = SLICE_CONFIG_RESET;
            crc_errors_sent[s]        = 0;
            dropped_frames_sent[s]    = 0;
            open_rejects_sent[s]      = 0;
            /*verilator unroll_disable*/
            for (int e = 0; e < 8; e++)
                sense_entry_held[s][e] = 0;
        end
        /*verilator unroll_disable*/
        for (int t = 0; t < target_count; t++) begin
            targets[t]            = '{valid: 0, stp: 0, wide_mask: 8'h00, rate: 2'd0, ncq_depth: 1,
                                      address: 64'h0, halted: 0};
            target_policy[t]      = POLICY_ACCEPT;
            target_hold[t]        = 0;
            target_d2h_hold[t]    = 0;
            target_answer_mode[t] = ANSWER_SAME;
            target_delay[t]       = 24;
            target_bsy_delay[t]   = 4;
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < 256; i++) begin
            itt_watch[i]       = 0;
            itt_freed_cycle[i] = 0;
        end
        /*verilator unroll_disable*/
        for (int t = 0; t < target_count; t++) begin
            opens_to[t] = 0;
            collision_cycles[t].delete();
        end
        host_desc_valid = 1'b0;
        host_desc_data  = 128'h0;
        host_cpl_ready  = 1'b1;
        phy_tx_ready    = 8'hFF;
        phy_rx_valid    = 8'h00;
        phy_rx_sof      = 8'h00;
        phy_rx_eof      = 8'h00;
        phy_rx_type     = 16'h0;
        phy_rx_data     = 256'h0;
        phy_ev_valid    = 8'h00;
        phy_ev_code     = 24'h0;
        ring_in_valid   = 1'b0;
        ring_in_first   = 1'b0;
        ring_in_data    = 16'h0;
        test_mode       = 1'b0;
        scan_en         = 1'b0;
        scan_in         = 10'h0;
        mbist_start     = 1'b0;
        reset_link_model();
    endtask

    // =======================================================================
    // Tests
    // =======================================================================

    `include "ite_tb_tests.svh"
    `include "ite_tb_port_bounds.svh"
    `include "ite_tb_port_rules.svh"

    initial begin
        init_bench();
        apply_power_on_reset();
        case (test_name)
            "workload":     test_workload();
            "wide_port":    test_wide_port();
            "burst_return": test_burst_return();
            "ncq_frame":    test_ncq_frame();
            "resets":       test_resets();
            "power_cycle":  test_power_cycle();
            "tags_full":    test_tags_full();
            "stp_bsy":      test_stp_bsy();
            "errors":       test_errors();
            "scan_mbist":   test_scan_mbist();
            "port_bounds":  test_port_bounds();
            "port_rules":   test_port_rules();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
