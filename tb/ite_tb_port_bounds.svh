// ---------------------------------------------------------------------------
// ite_tb_port_bounds.svh : port bounds, status fields and ring rules
// ---------------------------------------------------------------------------

    // =======================================================================
    // Check bookkeeping
    // =======================================================================

    // Each check runs with fail_soft set, so that its faults are collected and
    // the run goes on. A check whose clean-up cannot finish leaves the engine in
    // an unknown state, and the checks after it are not run. +check=NAME runs
    // one check alone after the common set-up.
    string check_only;
    int    checks_run;
    string checks_failed;
    bit    check_state_lost;

    task automatic bound_begin();
        soft_faults = {};
        fail_soft   = 1;
    endtask

    function automatic void bound_failed(input string name);
        checks_failed = (checks_failed == "") ? name : $sformatf("%s, %s", checks_failed, name);
    endfunction

    task automatic bound_end(input string name, input string rule, input string figures);
        fail_soft = 0;
        checks_run++;
        if (soft_faults.size() > 0) begin
            $display("ite_tb: check %s FAIL (%s): %s; %0d faults, first: %s", name, rule, figures,
                     soft_faults.size(), soft_faults[0]);
            bound_failed(name);
        end
        else begin
            $display("ite_tb: check %s pass (%s): %s", name, rule, figures);
        end
    endtask

    function automatic bit check_skipped(string name, string rule);
        if (check_only != "" && check_only != name)
            return 1;
        if (check_state_lost) begin
            $display("ite_tb: check %s FAIL (%s): not run, an earlier check left I/O open", name, rule);
            bound_failed(name);
            checks_run++;
            return 1;
        end
        return 0;
    endfunction

    function automatic int completed_of(int ids[$]);
        int count;
        count = 0;
        foreach (ids[i])
            if (io_state[ids[i]] == IO_COMPLETED)
                count++;
        return count;
    endfunction

    // a wait that ends: the fault is kept and the check goes on
    task automatic wait_completed(input int ids[$], input int limit, input string what);
        longint start;
        start = cycle;
        while (completed_of(ids) < ids.size()) begin
            if (cycle - start > limit) begin
                fail($sformatf("%0d of %0d %s not completed in %0d cycles", ids.size() - completed_of(ids),
                               ids.size(), what, limit));
                check_state_lost = 1;
                return;
            end
            wait_cycles(8);
        end
    endtask

    task automatic wait_ring_idle();
        while (ring_served != ring_tickets || ring_requests.size() > 0 || ring_cycle < last_write_start + 16)
            @(negedge ring_clk);
    endtask

    // one frame driven at ring_in past the ring master's own checks
    task automatic ring_frame_raw(input logic [15:0] header, input logic [31:0] data, output bit returned,
                                  output ring_frame_t frame);
        longint start;
        wait_ring_idle();
        ring_in_valid = 1'b1;
        ring_in_first = 1'b1;
        ring_in_data  = header;
        @(negedge ring_clk);
        ring_in_first = 1'b0;
        ring_in_data  = data[31:16];
        @(negedge ring_clk);
        ring_in_data  = data[15:0];
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'h0;
        start = ring_cycle;
        while (ring_returns.size() == 0 && ring_cycle - start < 24)
            @(negedge ring_clk);
        returned = ring_returns.size() > 0;
        if (returned)
            frame = ring_returns.pop_front();
    endtask

    // TGT_ATTR of a target again, which clears its halted bit and frees its NCQ tags
    task automatic rewrite_attributes(input int index);
        ring_write(0, TOP_TGT_INDEX, 32'(index));
        ring_write(0, TOP_TGT_ATTR, attribute_word(targets[index], 1'b0));
        targets[index].halted = 0;
        target_ncq_out[index] = 0;
        target_busy[index]    = 0;
    endtask

    // SSP target p and SATA drive 8 + p on phy p alone
    bit narrow_targets_defined = 0;

    task automatic define_narrow_targets();
        if (narrow_targets_defined)
            return;
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++) begin
            define_target(p, 0, 8'(1 << p), 1);
            define_target(8 + p, 1, 8'(1 << p), 8);
        end
        narrow_targets_defined = 1;
    endtask

    // =======================================================================
    // OPEN log at phy_tx
    // =======================================================================

    // An OPEN counts in the cycle in which its first dword is first offered
    bit         open_log_on = 0;
    longint     open_log_cycle[$];
    int         open_log_phy[$];
    logic [7:0] open_offered = 8'h00;

    always @(negedge clk) begin
        if (rst_n && !test_mode) begin
            /*verilator unroll_disable*/
            for (int p = 0; p < phy_count; p++) begin
                bit offered;
                offered = phy_tx_valid[p] && phy_tx_sof[p] && phy_tx_type[p * 2 +: 2] == 2'(TYPE_OPEN);
                if (offered && !open_offered[p] && open_log_on) begin
                    open_log_cycle.push_back(cycle);
                    open_log_phy.push_back(p);
                end
                open_offered[p] = offered;
            end
        end
    end

    // =======================================================================
    // ring_ack: frames that arrive with ack set pass unchanged
    // =======================================================================

    task automatic ack_set_frame(input int op, input int node, input int address, input logic [31:0] data,
                                 input string what);
        logic [15:0] header;
        bit          returned;
        ring_frame_t frame;
        header = {2'(op), 3'(node), 1'b1, 10'(address)};
        ring_frame_raw(header, data, returned, frame);
        if (!returned)
            fail($sformatf("%s with ack set did not return", what));
        else if (frame.header !== header || frame.data !== data)
            fail($sformatf("%s with ack set returned header %h data %h, sent %h data %h", what, frame.header,
                           frame.data, header, data));
    endtask

    task automatic check_ring_ack();
        logic [31:0] value;
        string       rule;
        rule = "8.1, a frame with ack set passes unchanged and is not performed";
        if (check_skipped("ring_ack", rule))
            return;
        bound_begin();

        // CONFIG writes of the top node and of slices 0 and 3
        ack_set_frame(2, 0, TOP_CONFIG, 32'h0000_000A, "top CONFIG write");
        ack_set_frame(2, 1, SLICE_CONFIG, 32'h0000_0002, "slice 0 CONFIG write");
        ack_set_frame(2, 4, SLICE_CONFIG, 32'h0000_000C, "slice 3 CONFIG write");

        // ID reads of the top node and of slice 1
        ack_set_frame(1, 0, TOP_ID_ADDR, 32'h1234_5678, "top ID read");
        ack_set_frame(1, 2, SLICE_ID_ADDR, 32'h9ABC_DEF0, "slice 1 ID read");

        // the held words keep their values
        wait_ring(24);
        ring_read(0, TOP_CONFIG, value);
        if (value !== top_config_ring) begin
            fail($sformatf("top CONFIG %h after a write with ack set, held %h", value, top_config_ring));
            ring_write(0, TOP_CONFIG, top_config_ring);
        end
        ring_read(1, SLICE_CONFIG, value);
        if (value !== slice_config_ring[0]) begin
            fail($sformatf("slice 0 CONFIG %h after a write with ack set, held %h", value, slice_config_ring[0]));
            ring_write(1, SLICE_CONFIG, slice_config_ring[0]);
        end
        ring_read(4, SLICE_CONFIG, value);
        if (value !== slice_config_ring[3]) begin
            fail($sformatf("slice 3 CONFIG %h after a write with ack set, held %h", value, slice_config_ring[3]));
            ring_write(4, SLICE_CONFIG, slice_config_ring[3]);
        end
        bound_end("ring_ack", rule, "3 writes and 2 reads with ack set at the top, slice 0, 1 and 3 nodes");
    endtask

    // =======================================================================
    // ring_reset: beats discarded for 8 ring cycles after ring_rst_n
    // =======================================================================

    // beats that leave ring_out
    bit ring_log_on      = 0;
    int ring_log_beats   = 0;
    int ring_log_headers = 0;

    always @(negedge ring_clk)
        if (ring_log_on && ring_out_valid) begin
            ring_log_beats++;
            if (ring_out_first)
                ring_log_headers++;
        end

    // The release falls between two ring_clk edges, and ring cycle k after it is
    // the one that begins at the k-th rising edge. The header is driven in cycle k.
    task automatic check_ring_reset();
        string  rule;
        string  returns;
        returns = "";
        rule = "Table 10-2, beats at ring_in discarded for 8 ring cycles after ring_rst_n";
        if (check_skipped("ring_reset", rule))
            return;
        bound_begin();
        /*verilator unroll_disable*/
        for (int k = 1; k <= 8; k++) begin
            wait_ring_idle();
            ring_rst_n = 1'b0;
            top_config_ring = TOP_CONFIG_RESET;
            /*verilator unroll_disable*/
            for (int s = 0; s < 4; s++) begin
                slice_address_previous[s] = slice_address[s];
                slice_address[s]          = 64'h0;
                slice_config_ring[s]      = SLICE_CONFIG_RESET;
            end
            wait_ring(3);
            ring_rst_n = 1'b1;
            wait_ring(k);
            ring_log_beats   = 0;
            ring_log_headers = 0;
            ring_log_on      = 1;
            ring_in_valid = 1'b1;
            ring_in_first = 1'b1;
            ring_in_data  = {2'd1, 3'd0, 1'b0, 10'(TOP_ID_ADDR)};
            @(negedge ring_clk);
            ring_in_first = 1'b0;
            ring_in_data  = 16'h1234;
            @(negedge ring_clk);
            ring_in_data  = 16'h5678;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = 16'h0;
            wait_ring(24);
            ring_log_on = 0;
            ring_beat   = 0;
            if (ring_returns.size() > 0) begin
                ring_frame_t frame;
                frame = ring_returns.pop_front();
                fail($sformatf("read with its header in ring cycle %0d after the release returned: header %h data %h",
                               k, frame.header, frame.data));
                ring_returns = {};
            end
            if (ring_log_beats > 0 && ring_log_headers == 0)
                fail($sformatf("%0d data beats without a header left ring_out for a header in ring cycle %0d after the release",
                               ring_log_beats, k));
            returns = (k == 1) ? $sformatf("%0d (%0d)", ring_log_beats, ring_log_headers)
                    : $sformatf("%s, %0d (%0d)", returns, ring_log_beats, ring_log_headers);
        end

        // the ring works again once the reloaded words are in force
        wait_ring(40);
        ring_read_expect(0, TOP_ID_ADDR, TOP_ID, 32'hFFFF_FFFF);
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++)
            write_slice_address(s, {8'h56, 8'(s), 16'($urandom), 32'($urandom)});
        wait_ring(8);
        address_settle_cycle = 0;
        bound_end("ring_reset", rule, $sformatf("beats out (headers) for a header in ring cycle 1 to 8 after the release: %s",
                                     returns));
    endtask

    // =======================================================================
    // freed_opens: OPENs after SDBs of four slices end in one cycle
    // =======================================================================

    // Every ITT is in use: one STP command a phy, delivered and BSY cleared, and
    // 31 SSP commands a phy awaiting their responses. Twelve SSP descriptors wait.
    // The eight SDBs end in one cycle, cycle 0, which frees two ITTs in each slice.
    // By section 7.4 each freed ITT is grantable by cycle 10 (9 for a status FIS,
    // one more for the other phy of the slice), grants come one a cycle, and an OPEN
    // follows within 20 cycles of its grant plus 5 for every request sent to the
    // same slice ahead of it. OPEN i, counted from 0, is therefore due by cycle
    // 31 + i, plus 5 for each earlier OPEN of its slice.
    localparam int FREED_OPENS = 8;

    task automatic check_freed_opens();
        int          stp_ids[$];
        int          ssp_ids[$];
        int          waiting_ids[$];
        int          all_ids[$];
        int          ahead[4];
        longint      start;
        longint      cycle_zero;
        string       rule;
        string       figures;
        rule = "7.4, OPEN i after the SDBs' last dwords by cycle 31 + i";
        if (check_skipped("freed_opens", rule))
            return;
        bound_begin();
        define_narrow_targets();
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++) begin
            target_hold[p]     = 1;
            target_hold[8 + p] = 1;
            stp_ids.push_back(issue(8 + p));
        end
        start = cycle;
        while (outstanding_count() < 8 || target_busy[8] || target_busy[9] || target_busy[10] || target_busy[11]
               || target_busy[12] || target_busy[13] || target_busy[14] || target_busy[15]) begin
            if (cycle - start > 3000) begin
                fail("STP commands not delivered with BSY cleared");
                break;
            end
            wait_cycles(8);
        end
        /*verilator unroll_disable*/
        for (int k = 0; k < 31; k++)
            for (int p = 0; p < phy_count; p++)
                ssp_ids.push_back(issue(p));
        start = cycle;
        while (outstanding_count() < 256) begin
            if (cycle - start > 8000) begin
                fail($sformatf("only %0d of 256 commands outstanding", outstanding_count()));
                break;
            end
            wait_cycles(16);
        end
        /*verilator unroll_disable*/
        for (int k = 0; k < 12; k++)
            waiting_ids.push_back(issue(k % 8));
        wait_cycles(300);
        if (outstanding_count() != 256)
            fail($sformatf("%0d commands outstanding before the SDBs, expected 256", outstanding_count()));

        // the eight held SDBs, their last dwords released in one cycle
        begin
            InboundFrame keep[$];
            foreach (held_frames[i]) begin
                if (held_frames[i].kind == KIND_SDB) begin
                    held_frames[i].burst = 1;
                    held_frames[i].due   = cycle;
                    pending_frames.push_back(held_frames[i]);
                end
                else begin
                    keep.push_back(held_frames[i]);
                end
            end
            held_frames = keep;
        end
        start = cycle;
        while (burst_waiting < 8 && cycle - start <= 2000)
            wait_cycles(1);
        if (burst_waiting < 8)
            fail($sformatf("only %0d SDBs ready at their last dword", burst_waiting));
        open_log_cycle = {};
        open_log_phy   = {};
        open_log_on    = 1;
        burst_phys     = 8'h00;
        burst_release  = 1;
        wait_cycles(2);
        burst_release  = 0;
        cycle_zero     = burst_last_cycle[burst_first_phy];
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            if (!burst_phys[p] || burst_last_cycle[p] != cycle_zero)
                fail($sformatf("SDB of phy %0d did not end in cycle 0", p));
        wait_cycles(200);
        open_log_on = 0;

        figures = "OPENs at cycles";
        ahead = '{default: 0};
        foreach (open_log_cycle[i]) begin
            longint delay;
            int     slice;
            int     bound;
            delay   = open_log_cycle[i] - cycle_zero;
            slice   = open_log_phy[i] / 2;
            bound   = 31 + i + REQUEST_BEATS * ahead[slice];
            figures = $sformatf("%s %0d (phy %0d, bound %0d)", figures, delay, open_log_phy[i], bound);
            if (delay > bound)
                fail($sformatf("OPEN %0d on phy %0d at cycle %0d after the SDBs, bound %0d", i, open_log_phy[i],
                               delay, bound));
            ahead[slice]++;
        end
        if (open_log_cycle.size() < FREED_OPENS)
            fail($sformatf("%0d OPENs within 200 cycles of the SDBs, expected %0d", open_log_cycle.size(),
                           FREED_OPENS));

        // every held response goes out
        /*verilator unroll_disable*/
        for (int t = 0; t < 16; t++)
            target_hold[t] = 0;
        release_held(-1);
        all_ids = {stp_ids, ssp_ids, waiting_ids};
        wait_completed(all_ids, 8000, "I/Os of the ITT burst");
        bound_end("freed_opens", rule, figures);
    endtask

    // =======================================================================
    // wide_phys: both phys of a slice carry a wide port
    // =======================================================================

    localparam int WIDE_TARGET      = 16;
    localparam int WIDE_HOLD_CYCLES = 2500;
    localparam int FULL_TARGETS     = 8;
    localparam int FULL_IOS         = 160;

    task automatic check_wide_phys();
        int          ids[$];
        int          full_ids[$];
        int          per_phy[8];
        int          sent;
        int          on_phy1;
        longint      start;
        longint      hold_start;
        logic [31:0] words[$];
        InboundFrame frame;
        string       rule;
        string       figures;
        rule = "5.4 and the wide-port arbitration, a request uses the idle phy of its port";
        if (check_skipped("wide_phys", rule))
            return;
        bound_begin();
        define_narrow_targets();
        define_target(WIDE_TARGET, 0, 8'h03, 1);

        // an inbound connection holds phy 0: its DATA frame waits at its last dword
        words = {32'h0100_0000 | slice_address[0][23:0], 32'h0, 32'h0, 32'h0, 32'h0012_FFFF, 32'h0,
                 32'hDEAD_BEEF};
        words.push_back(frame_crc(words));
        frame            = make_frame(0, KIND_OTHER, 0);
        frame.words      = words;
        frame.frame_type = TYPE_SSP;
        frame.burst      = 1;
        frame.due        = cycle;
        pending_frames.push_back(frame);
        start = cycle;
        while (!(rx_active[0] && rx_queue[0].size() == 1 && rx_queue[0][0].burst) && cycle - start <= 1000)
            wait_cycles(1);
        if (!(rx_active[0] && rx_queue[0].size() == 1))
            fail("no inbound connection held on phy 0");

        // eight requests to the target on phys 0 and 1
        hold_start = cycle;
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++)
            ids.push_back(issue(WIDE_TARGET));
        do begin
            wait_cycles(4);
            sent    = 0;
            on_phy1 = 0;
            foreach (ids[i]) begin
                if (io_frames[ids[i]] > 0)
                    sent++;
                if (io_frames[ids[i]] > 0 && io_last_phy[ids[i]] == 1)
                    on_phy1++;
            end
        end while (sent < ids.size() && cycle - hold_start < WIDE_HOLD_CYCLES);
        figures = $sformatf("%0d of 8 sent on phy 1 in %0d cycles with phy 0 held", on_phy1, cycle - hold_start);
        if (sent < ids.size())
            fail($sformatf("%0d of %0d commands to the target on phys 0 and 1 sent in %0d cycles while phy 0 was held",
                           sent, ids.size(), WIDE_HOLD_CYCLES));
        burst_release_phys[0] = 1;
        start = cycle;
        while (rx_queue[0].size() > 0 && cycle - start <= 100)
            wait_cycles(1);
        burst_release_phys[0] = 0;
        wait_completed(ids, 4000, "I/Os to the target on phys 0 and 1");

        // targets of mask FFh under full load: the odd phys carry commands too
        /*verilator unroll_disable*/
        for (int t = 0; t < FULL_TARGETS; t++) begin
            define_target(24 + t, 0, 8'hFF, 1);
            target_delay[24 + t] = 8;
        end
        start = cycle;
        /*verilator unroll_disable*/
        for (int i = 0; i < FULL_IOS && cycle - start < 8000; i++) begin
            while (in_flight() >= 64 && cycle - start < 8000)
                wait_cycles(2);
            full_ids.push_back(issue(24 + i % FULL_TARGETS));
        end
        wait_completed(full_ids, 8000, "I/Os to targets of mask FFh");
        per_phy = '{default: 0};
        foreach (full_ids[i])
            if (io_last_phy[full_ids[i]] >= 0)
                per_phy[io_last_phy[full_ids[i]]]++;
        figures = $sformatf("%s; commands a phy for mask FFh: %0d %0d %0d %0d %0d %0d %0d %0d", figures,
                            per_phy[0], per_phy[1], per_phy[2], per_phy[3], per_phy[4], per_phy[5], per_phy[6],
                            per_phy[7]);
        if (per_phy[1] == 0 || per_phy[3] == 0 || per_phy[5] == 0 || per_phy[7] == 0)
            fail($sformatf("with %0d targets of mask FFh, phys 1, 3, 5 and 7 carried %0d, %0d, %0d and %0d of %0d commands",
                           FULL_TARGETS, per_phy[1], per_phy[3], per_phy[5], per_phy[7], full_ids.size()));
        bound_end("wide_phys", rule, figures);
    endtask

    // =======================================================================
    // wide_join: a request joins the connection to its target
    // =======================================================================

    // Ten commands to the SSP target on phy 4 take every OPEN-slot credit of slice
    // 2 while their ACKs are held back, and five more wait in the arbiter, so that
    // A and B take a request register above the lowest ones. The target on phys 2
    // and 3 has its responses held. Its command A keeps its connection open while
    // its ACK is held back, and command B's descriptor is taken only once A's frame
    // has been sent. B's grant therefore finds a connection of ours to its target on
    // A's phy, the first class of section 5.4, and the other phy idle. The slice
    // alternates between its phys, so A is sent on phy 2 in one trial and on phy 3
    // in the other.
    localparam int JOIN_TARGET    = 17;
    localparam int JOIN_TRIALS    = 2;
    localparam int JOIN_CREDITS   = 10;
    localparam int JOIN_WAITING   = 5;
    localparam int JOIN_ACK_DELAY = 300;

    task automatic check_wide_join();
        int     ack_delay_kept;
        string  rule;
        string  figures;
        rule = "5.4, a request to a target with a connection of ours on a phy of its port is granted that phy";
        if (check_skipped("wide_join", rule))
            return;
        bound_begin();
        define_narrow_targets();
        define_target(JOIN_TARGET, 0, 8'h0C, 1);
        target_hold[JOIN_TARGET] = 1;
        ack_delay_kept = ack_delay;
        figures = "A and B sent on phys";
        /*verilator unroll_disable*/
        for (int trial = 0; trial < JOIN_TRIALS && !check_state_lost; trial++) begin
            int     blocking_ids[$];
            int     waiting_ids[$];
            int     ids[$];
            int     phy_a;
            int     opens_before;
            longint start;

            // slice 2 out of credits, with requests waiting
            ack_delay = JOIN_ACK_DELAY;
            /*verilator unroll_disable*/
            for (int i = 0; i < JOIN_CREDITS; i++)
                blocking_ids.push_back(issue(4));
            start = cycle;
            while (blocking_ids.size() > 0 && io_frames[blocking_ids[$]] == 0 && cycle - start <= 600)
                wait_cycles(2);
            /*verilator unroll_disable*/
            for (int i = 0; i < JOIN_WAITING; i++)
                waiting_ids.push_back(issue(4));

            // command A, its connection held open by the missing ACK
            ids.push_back(issue(JOIN_TARGET));
            start = cycle;
            while (io_frames[ids[0]] == 0 && cycle - start <= 300)
                wait_cycles(1);
            phy_a        = io_last_phy[ids[0]];
            opens_before = opens_to[JOIN_TARGET];

            // command B while A's connection is open
            ids.push_back(issue(JOIN_TARGET));
            start = cycle;
            while (io_frames[ids[1]] == 0 && cycle - start <= 300)
                wait_cycles(1);
            ack_delay = ack_delay_kept;
            figures = $sformatf("%s %0d %0d", figures, phy_a, io_last_phy[ids[1]]);
            if (io_frames[ids[0]] == 0 || io_frames[ids[1]] == 0)
                fail("commands A and B not both sent");
            else if (io_last_phy[ids[1]] != phy_a)
                fail($sformatf("command B sent on phy %0d while a connection of ours to its target was open on phy %0d",
                               io_last_phy[ids[1]], phy_a));
            else if (opens_to[JOIN_TARGET] != opens_before)
                fail($sformatf("%0d OPENs to the target while its connection on phy %0d was open",
                               opens_to[JOIN_TARGET] - opens_before, phy_a));
            if (phy_a >= 0 && conn_state[phy_a] != CONN_OPEN)
                fail($sformatf("connection on phy %0d closed before its ACK", phy_a));
            foreach (waiting_ids[i])
                if (io_frames[waiting_ids[i]] > 0)
                    fail("a request of slice 2 sent before B, so the request registers were not held");

            // a response reaches the ports only after the ACK of its command
            start = cycle;
            while ((conn_unanswered[2] > 0 || conn_unanswered[3] > 0) && cycle - start <= 2 * JOIN_ACK_DELAY)
                wait_cycles(2);
            release_held(JOIN_TARGET);
            ids = {ids, blocking_ids, waiting_ids};
            wait_completed(ids, 3000, "I/Os of the wide_join trial");
        end
        target_hold[JOIN_TARGET] = 0;
        ack_delay = ack_delay_kept;
        bound_end("wide_join", rule, figures);
    endtask

    // =======================================================================
    // err_status: ATA status of each drive's own ERR record
    // =======================================================================

    // Drive A on phy 0 (slice 0) and drive B on phy 2 (slice 1) hold 4 commands
    // each. Their D2H FISes with ERR end d cycles apart, in either order.
    localparam int ERR_TRIALS = 6;

    task automatic check_err_status();
        int     drive[2];
        int     phy[2];
        logic [7:0] status[2];
        int     offsets[ERR_TRIALS];
        int     total;
        string  rule;
        string  figures;
        rule = "Table 5-2, each code 2 completion carries the ATA status of its own drive's ERR record";
        if (check_skipped("err_status", rule))
            return;
        bound_begin();
        define_narrow_targets();
        drive   = '{8, 10};
        phy     = '{0, 2};
        status  = '{8'h41, 8'h51};
        offsets = '{0, 2, 4, 6, 8, 10};
        figures = "ERR ends apart by";
        total   = 0;
        /*verilator unroll_disable*/
        for (int trial = 0; trial < ERR_TRIALS && !check_state_lost; trial++) begin
            int          ids[$];
            int          first;
            longint      start;
            InboundFrame frame;
            first = trial % 2;
            target_hold[drive[0]] = 1;
            target_hold[drive[1]] = 1;
            /*verilator unroll_disable*/
            for (int i = 0; i < 4; i++) begin
                ids.push_back(issue(drive[0]));
                ids.push_back(issue(drive[1]));
            end
            start = cycle;
            while (outstanding_count() < 8 || target_busy[drive[0]] || target_busy[drive[1]]) begin
                if (cycle - start > 4000) begin
                    fail("commands to the two drives not delivered with BSY cleared");
                    break;
                end
                wait_cycles(8);
            end
            wait_cycles(40);
            drop_held(drive[0]);
            drop_held(drive[1]);
            foreach (ids[i]) begin
                io_ncq_error[ids[i]]  = 1;
                io_ncq_status[ids[i]] = status[io_desc[ids[i]].target == drive[1]];
            end
            /*verilator unroll_disable*/
            for (int d = 0; d < 2; d++) begin
                frame        = make_frame(drive[d], KIND_D2H, phy[d]);
                frame.status = status[d];
                frame.error  = ATA_ERROR_ABORT;
                d2h_fis(frame.words, status[d], ATA_ERROR_ABORT);
                frame.burst  = 1;
                frame.due    = cycle;
                pending_frames.push_back(frame);
            end
            start = cycle;
            while (!(rx_queue[phy[0]].size() == 1 && rx_queue[phy[0]][0].burst && rx_queue[phy[1]].size() == 1
                     && rx_queue[phy[1]][0].burst) && cycle - start <= 1000)
                wait_cycles(1);
            burst_release_phys[phy[first]] = 1;
            if (offsets[trial] > 0)
                wait_cycles(offsets[trial]);
            burst_release_phys[phy[1 - first]] = 1;
            wait_cycles(2);
            burst_release_phys = 8'h00;
            figures = $sformatf("%s %0d", figures, burst_last_cycle[phy[1 - first]] - burst_last_cycle[phy[first]]);
            wait_completed(ids, 4000, "commands failed by ERR");
            total += ids.size();

            // firmware: release the quarantine, then write both drives' attributes
            ring_write(0, TOP_RELEASE, 32'h0);
            rewrite_attributes(drive[0]);
            rewrite_attributes(drive[1]);
        end
        target_hold[drive[0]] = 0;
        target_hold[drive[1]] = 0;
        figures = $sformatf("%s cycles, %0d completions", figures, total);
        bound_end("err_status", rule, figures);
    endtask

    // =======================================================================
    // POWER write timed against the traffic
    // =======================================================================

    // The write's header is sent at a ring_clk falling edge a few ring cycles after the
    // call, so its clk cycle, the header cycle, is known ahead. One step of the trial is
    // taken at header cycle + step_offset, before or after the header: the held last
    // dword of step_phy is let go (STEP_RELEASE), the host starts to offer its
    // descriptors (STEP_HOST), or the held link event of step_phy is let go
    // (STEP_EVENT). The clamps of slices 2 and 3 close one cycle after the
    // write lands (section 11), and phy_rx_ready of phys 4 to 7 stays low from then
    // on, so the landing is taken as the cycle after the last one in which any of
    // them was high.
    //
    // The header is sent only at a falling edge that lies within a fifth of a clk
    // period after HEADER_PHASE, so that the write crosses into the clk domain in the
    // same number of cycles every time. Its header-to-landing delay in the last trial
    // then places the step on the intended cycle of the next.
    localparam int  STEP_RELEASE = 0;
    localparam int  STEP_HOST    = 1;
    localparam int  STEP_EVENT   = 2;
    localparam real HEADER_PHASE = 0.1;

    longint landing_estimate = 10;
    real    clk_rise_time    = 0.0;

    always @(posedge clk)
        clk_rise_time = $realtime;

    task automatic power_write_timed(input logic [31:0] value, input int step, input int step_phy,
                                     input int step_offset, output longint header, output longint landing);
        int     lead;
        real    header_time;
        real    phase;
        longint last_high;
        bit     write_done;
        bit     header_seen;
        lead = 2;
        while (lead * 2.0 * ring_half < (4 - step_offset) * 2.0 * clk_half)
            lead++;
        wait_ring_idle();
        do begin
            @(negedge ring_clk);
            header_time = $realtime + (lead + 1) * 2.0 * ring_half;
            phase       = (header_time - clk_rise_time) / (2.0 * clk_half);
            phase       = phase - $floor(phase);
        end while (phase < HEADER_PHASE || phase >= HEADER_PHASE + 0.2);
        write_done  = 0;
        fork
            begin
                repeat (lead) @(negedge ring_clk);
                #1;
                ring_write(0, TOP_POWER, value);
                write_done = 1;
            end
        join_none
        @(negedge clk);
        header         = cycle + longint'($ceil((header_time - $realtime) / (2.0 * clk_half)));
        header_seen    = 0;
        last_high      = -1;
        power_word_old = power_word;
        while (!write_done || cycle <= header + step_offset + 2 || cycle < last_high + 8) begin
            if (cycle >= header + step_offset) begin
                if (step == STEP_RELEASE)
                    burst_release_phys[step_phy] = 1'b1;
                else if (step == STEP_EVENT)
                    event_release_phys[step_phy] = 1'b1;
                else
                    host_pause = 0;
            end
            if (!header_seen && ring_in_valid && ring_in_first
                && ring_in_data == {2'd2, 3'd0, 1'b0, 10'(TOP_POWER)}) begin
                header_seen = 1;
                if (cycle != header)
                    fail($sformatf("POWER write header in cycle %0d, expected in cycle %0d", cycle, header));
            end
            if (phy_rx_ready[7:4] != 4'h0)
                last_high = cycle;
            wait_cycles(1);
        end
        burst_release_phys = 8'h00;
        event_release_phys = 8'h00;
        host_pause         = 0;
        drop_switched_links();
        power_word = value;
        landing    = last_high + 1;
        if (last_high < header || phy_rx_ready[7:4] != 4'h0)
            fail($sformatf("POWER %h: phy_rx_ready of phys 4 to 7 did not fall and stay low after the header",
                           value));
        else
            landing_estimate = landing - header;
        wait_ring(16);
        power_word_old = value;
    endtask

    // bench state of I/Os that the abort completed, once the quarantine is released
    task automatic forget_aborted(input int ids[$]);
        foreach (ids[i]) begin
            int id;
            id = ids[i];
            if (io_last_itt[id] >= 0 && itt_owner[io_last_itt[id]] == id)
                itt_owner[io_last_itt[id]] = -1;
            io_outstanding[id] = 0;
        end
    endtask

    // =======================================================================
    // isolate_race: an answer at the top when the abort is taken
    // =======================================================================

    // Target 40 (SSP) and drive 41 (STP) have phys 3 and 4. While phy 3 is disabled
    // their commands go out on phy 4, in slice 2, and the answer comes back on phy 3,
    // in slice 1, which the abort leaves running. Target 6 is answered on its own
    // phy 6, in slice 3. The answer's last dword passes d cycles from the landing of a
    // POWER write that aborts the I/O of slices 2 and 3, d over a range that spans the
    // record's way through the top (7.4). The I/O completes once, with code 0 when
    // its record was taken, or with code 3 and its ITT quarantined (5.3, 11.1). A
    // RESPONSE record through slice 1 is then dropped and counted in STATUS[23:16].
    localparam int RACE_TARGET = 40;
    localparam int RACE_DRIVE  = 41;
    localparam int RACE_REJECT = 42;
    localparam int RACE_SPAN   = 24;

    // what meets the abort
    localparam int CAUSE_ANSWER = 0;
    localparam int CAUSE_REJECT = 1;
    localparam int CAUSE_NAK    = 2;

    int race_dropped;

    task automatic race_trial(input int target, input int answer_phy, input logic [31:0] power, input int offset,
                              output int seen, output int code);
        int          id;
        int          counted;
        bit          stp;
        longint      start;
        longint      header;
        longint      landing;
        logic [31:0] words[$];
        logic [31:0] status;
        int          done_ids[$];
        InboundFrame frame;
        seen = RACE_SPAN;
        code = -1;
        stp  = targets[target].stp;
        write_power(32'h0000_F700);
        target_hold[target]     = 1;
        target_d2h_hold[target] = 1;
        id = issue(target);
        io_abort_allowed[id] = 1;
        start = cycle;
        while (!io_outstanding[id] || rx_active[answer_phy] || conn_state[answer_phy] != CONN_IDLE
               || events[answer_phy].size() > 0) begin
            if (cycle - start > 2000) begin
                fail($sformatf("I/O %0d to target %0d not delivered with phy %0d idle", id, target, answer_phy));
                check_state_lost = 1;
                return;
            end
            wait_cycles(1);
        end
        drop_held(target);

        // the answer in a connection of its own, its last dword held
        frame    = make_frame(target, stp ? KIND_SDB : KIND_RESPONSE, io_last_phy[id]);
        frame.io = id;
        if (stp) begin
            /*verilator unroll_disable*/
            for (int k = 0; k < 32; k++)
                if (target_ncq_io[target][k] == id)
                    frame.sactive = 32'h1 << k;
            sdb_fis(frame.words, ATA_STATUS_GOOD, 8'h00, frame.sactive);
        end
        else begin
            frame.itt = io_last_itt[id];
            build_response(frame, answer_phy);
        end
        frame.delivered = -1;
        open_frame(words, 1'b0, stp, 8'(target), slice_address[answer_phy / 2], targets[target].address);
        push_words(answer_phy, words, TYPE_OPEN, 1'b0, null);
        push_words(answer_phy, frame.words, stp ? TYPE_STP : TYPE_SSP, 1'b1, frame);
        rx_active[answer_phy]   = 1;
        rx_closing[answer_phy]  = 0;
        rx_open_end[answer_phy] = -1;
        rx_target[answer_phy]   = target;
        start = cycle;
        while (!(rx_queue[answer_phy].size() == 1 && rx_queue[answer_phy][0].burst) && cycle - start < 200)
            wait_cycles(1);

        // the write, and the last dword d cycles from its landing
        power_write_timed(power, STEP_RELEASE, answer_phy, int'(landing_estimate) + offset, header, landing);
        drop_held(target);
        if (frame.delivered < 0) begin
            fail($sformatf("answer of I/O %0d not delivered at phy %0d", id, answer_phy));
            check_state_lost = 1;
            return;
        end
        seen = int'(frame.delivered - landing);

        // exactly one completion, and STATUS as the outcome says
        start = cycle;
        while (io_state[id] != IO_COMPLETED && cycle - start < 1000)
            wait_cycles(4);
        wait_cycles(16);
        ring_read(0, TOP_STATUS, status);
        counted      = int'(status[23:16]) - race_dropped;
        race_dropped = int'(status[23:16]);
        if (io_state[id] != IO_COMPLETED) begin
            fail($sformatf("I/O %0d to target %0d not completed after its answer at d = %0d", id, target, seen));
            check_state_lost = 1;
            return;
        end
        code = io_cpl_code[id];
        if (code != CODE_GOOD && code != CODE_ABORTED)
            fail($sformatf("I/O %0d to target %0d, answer at d = %0d: code %0d, expected 0 or 3", id, target, seen,
                           code));
        if (status[25:24] != ((code == CODE_ABORTED) ? 2'b11 : 2'b00))
            fail($sformatf("I/O %0d to target %0d, answer at d = %0d, code %0d: STATUS %h", id, target, seen, code,
                           status));
        if (counted < 0 || counted > 1 || (code == CODE_GOOD && counted != 0)
            || (code == CODE_ABORTED && !stp && answer_phy < 4 && counted != 1))
            fail($sformatf("I/O %0d to target %0d, answer at d = %0d, code %0d: %0d records counted as dropped",
                           id, target, seen, code, counted));
        if (status[25:24] != 2'b00)
            ring_write(0, TOP_RELEASE, 32'h0);
        done_ids.push_back(id);
        forget_aborted(done_ids);
        target_hold[target]     = 0;
        target_d2h_hold[target] = 0;
        target_busy[target]     = 0;
        target_ncq_out[target]  = 0;
    endtask

    // Target 42 (SSP, phy 4 alone, in slice 2) rejects every OPEN without retry
    // (event 3), and a command to target 6 (phy 6, in slice 3) is answered by NAK
    // (event 6) with the retry limit at zero. Either event is held at the phy and let
    // go d cycles from the landing, so that the delivery failure record (Table 4-3)
    // meets the abort. The I/O completes once, with code 5 when its record was taken
    // or with code 3, and its ITT is freed either way, since the command was never
    // reported sent (11.1). The slice drops a record that the abort finds in it, so
    // none is counted in STATUS[23:16]. A delivery failure leaves from the slice that
    // sent the command, so unlike an answer it cannot come through slices 0 and 1.
    task automatic failure_trial(input int cause, input int target, input int phy, input logic [31:0] power,
                                 input int offset, output int seen, output int code);
        int          id;
        int          failure;
        int          counted;
        longint      start;
        longint      header;
        longint      landing;
        logic [31:0] status;
        int          done_ids[$];
        seen    = RACE_SPAN;
        code    = -1;
        failure = (cause == CAUSE_REJECT) ? EV_REJECT_NORETRY : EV_NAK;
        write_power(32'h0000_F700);
        event_held_code[phy] = failure;
        id = new_io(target, $urandom_range(0, 255));
        if (cause == CAUSE_NAK)
            io_naks_left[id] = 1;
        submit(id);
        io_abort_allowed[id] = 1;

        // the failing event due and held
        start = cycle;
        while (!(events[phy].size() > 0 && events[phy][0].code == failure && events[phy][0].due <= cycle)) begin
            if (cycle - start > 2000) begin
                fail($sformatf("I/O %0d to target %0d: no event %0d due at phy %0d", id, target, failure, phy));
                event_held_code[phy] = -1;
                check_state_lost     = 1;
                return;
            end
            wait_cycles(1);
        end

        // the write, and the event d cycles from its landing
        event_release_cycle[phy] = -1;
        power_write_timed(power, STEP_EVENT, phy, int'(landing_estimate) + offset, header, landing);
        event_held_code[phy] = -1;
        if (event_release_cycle[phy] < 0) begin
            fail($sformatf("event %0d of I/O %0d not driven at phy %0d", failure, id, phy));
            check_state_lost = 1;
            return;
        end
        seen = int'(event_release_cycle[phy] - landing);

        // exactly one completion, the ITT freed, and no record dropped
        start = cycle;
        while (io_state[id] != IO_COMPLETED && cycle - start < 1000)
            wait_cycles(4);
        wait_cycles(16);
        ring_read(0, TOP_STATUS, status);
        counted      = int'(status[23:16]) - race_dropped;
        race_dropped = int'(status[23:16]);
        if (io_state[id] != IO_COMPLETED) begin
            fail($sformatf("I/O %0d to target %0d not completed after event %0d at d = %0d", id, target, failure,
                           seen));
            check_state_lost = 1;
            return;
        end
        code = io_cpl_code[id];
        if (code != CODE_DELIVERY && code != CODE_ABORTED)
            fail($sformatf("I/O %0d to target %0d, event %0d at d = %0d: code %0d, expected 5 or 3", id, target,
                           failure, seen, code));
        if (status[25:24] != ((code == CODE_ABORTED) ? 2'b01 : 2'b00) || status[8:0] != 9'd0)
            fail($sformatf("I/O %0d to target %0d, event %0d at d = %0d, code %0d: STATUS %h", id, target, failure,
                           seen, code, status));
        if (counted != 0)
            fail($sformatf("I/O %0d to target %0d, event %0d at d = %0d, code %0d: %0d records counted as dropped",
                           id, target, failure, seen, code, counted));
        if (status[25:24] != 2'b00)
            ring_write(0, TOP_RELEASE, 32'h0);
        done_ids.push_back(id);
        forget_aborted(done_ids);
    endtask

    // every d from first to last, each tried up to three times
    task automatic race_sweep(input string name, input int cause, input int target, input int phy,
                              input logic [31:0] power, input int first, input int last, inout string figures);
        int    codes[RACE_SPAN];
        string outcome;
        codes   = '{default: -1};
        outcome = "";
        /*verilator unroll_disable*/
        for (int d = first; d <= last && !check_state_lost; d++) begin
            /*verilator unroll_disable*/
            for (int attempt = 0; attempt < 3 && codes[d - first] < 0 && !check_state_lost; attempt++) begin
                int seen;
                int code;
                if (cause == CAUSE_ANSWER)
                    race_trial(target, phy, power, d, seen, code);
                else
                    failure_trial(cause, target, phy, power, d, seen, code);
                if (seen >= first && seen <= last)
                    codes[seen - first] = code;
            end
        end
        /*verilator unroll_disable*/
        for (int d = first; d <= last; d++) begin
            if (codes[d - first] < 0 && !check_state_lost)
                fail($sformatf("%s: no trial with the last dword at d = %0d", name, d));
            outcome = $sformatf("%s%0s", outcome, (codes[d - first] < 0) ? "-" : $sformatf("%0d", codes[d - first]));
        end
        figures = $sformatf("%s; %s, d = %0d to %0d: %s", figures, name, first, last, outcome);
    endtask

    task automatic check_isolate_race();
        logic [31:0] status;
        string       rule;
        string       figures;
        logic [31:0] config_kept;
        rule = "5.3 and 11.1, one completion for an I/O whose answer or delivery failure meets the isolation abort";
        if (check_skipped("isolate_race", rule))
            return;
        bound_begin();
        define_narrow_targets();
        define_target(RACE_TARGET, 0, 8'h18, 1);
        define_target(RACE_DRIVE, 1, 8'h18, 8);
        define_target(RACE_REJECT, 0, 8'h10, 1);
        target_policy[RACE_REJECT] = POLICY_REJECT_ABSENT;
        ring_read(0, TOP_STATUS, status);
        race_dropped = int'(status[23:16]);
        figures = "codes by d, the cycle of the answer's last dword or of the failing event less the landing's";
        race_sweep("RESPONSE through slice 1, POWER 0000_0F03h", CAUSE_ANSWER, RACE_TARGET, 3, 32'h0000_0F03, -8, 1,
                   figures);
        race_sweep("RESPONSE through slice 3, POWER 0000_0F03h", CAUSE_ANSWER, 6, 6, 32'h0000_0F03, -8, 1, figures);
        race_sweep("SDB through slice 1, POWER 0000_0F03h", CAUSE_ANSWER, RACE_DRIVE, 3, 32'h0000_0F03, -12, 1,
                   figures);
        race_sweep("RESPONSE through slice 1, POWER 0000_FF02h", CAUSE_ANSWER, RACE_TARGET, 3, 32'h0000_FF02, -8, 1,
                   figures);
        race_sweep("OPEN reject in slice 2, POWER 0000_0F03h", CAUSE_REJECT, RACE_REJECT, 4, 32'h0000_0F03, -8, 1,
                   figures);

        // NAK without retry
        config_kept = top_config_ring;
        ring_write(0, TOP_CONFIG, 32'h0);
        top_config_ring = 32'h0;
        race_sweep("NAK in slice 3, POWER 0000_0F03h", CAUSE_NAK, 6, 6, 32'h0000_0F03, -8, 1, figures);
        ring_write(0, TOP_CONFIG, config_kept);
        top_config_ring = config_kept;
        if (!check_state_lost)
            write_power(32'h0000_FF00);
        bound_end("isolate_race", rule, figures);
    endtask

    // =======================================================================
    // isolate_grant: the isolation lands on a grant to slice 2 or 3
    // =======================================================================

    // Sixteen descriptors to targets 4 to 7, one phy each, are offered back to back,
    // taken one every 4 cycles and granted to slices 2 and 3 as their requests come.
    // A POWER write of 0000_FF02h or 0000_0F03h lands d cycles after the first is
    // taken, d from 30 to 37, so that it meets the grants of the stream at every phase
    // of the 4-cycle dispatch. Every I/O completes once, and one whose command frame
    // went out with code 0 or 3 (11.1, Table 13-1).
    localparam int GRANT_FIRST   = 30;
    localparam int GRANT_OFFSETS = 8;

    task automatic grant_trial(input logic [31:0] power, input int offset, output int seen);
        int     ids[$];
        longint header;
        longint landing;
        seen = -1;
        if (power_word != 32'h0000_FF00)
            write_power(32'h0000_FF00);
        wait_cycles(20);
        host_pause = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 16; i++) begin
            int id;
            id = issue(4 + i % 4);
            io_abort_allowed[id] = 1;
            ids.push_back(id);
        end
        power_write_timed(power, STEP_HOST, 0, int'(landing_estimate) - offset, header, landing);
        if (io_state[ids[0]] == IO_ACCEPTED || io_state[ids[0]] == IO_COMPLETED)
            seen = int'(landing - io_accept_cycle[ids[0]]);
        /*verilator unroll_disable*/
        for (int t = 4; t < 8; t++)
            drop_held(t);
        wait_completed(ids, 2000, $sformatf("I/Os to phys 4 to 7 at POWER %h", power));
        foreach (ids[i])
            if (io_state[ids[i]] == IO_COMPLETED && io_frames[ids[i]] > 0 && io_cpl_code[ids[i]] != CODE_GOOD
                && io_cpl_code[ids[i]] != CODE_ABORTED)
                fail($sformatf("I/O %0d sent on phy %0d completed with code %0d at POWER %h, expected 0 or 3",
                               ids[i], io_last_phy[ids[i]], io_cpl_code[ids[i]], power));
        ring_write(0, TOP_RELEASE, 32'h0);
        forget_aborted(ids);
    endtask

    task automatic check_isolate_grant();
        logic [31:0] values[2];
        string       rule;
        string       figures;
        rule = "11.1 and Table 13-1, isolation during a grant to slice 2 or 3 aborts the request";
        if (check_skipped("isolate_grant", rule))
            return;
        bound_begin();
        define_narrow_targets();
        /*verilator unroll_disable*/
        for (int t = 4; t < 8; t++)
            target_delay[t] = 6;
        values  = '{32'h0000_FF02, 32'h0000_0F03};
        figures = "POWER write landing d cycles after the first descriptor:";
        foreach (values[v]) begin
            bit covered[GRANT_OFFSETS];
            covered = '{default: 0};
            figures = $sformatf("%s %h at", figures, values[v]);
            /*verilator unroll_disable*/
            for (int k = 0; k < GRANT_OFFSETS && !check_state_lost; k++) begin
                /*verilator unroll_disable*/
                for (int attempt = 0; attempt < 3 && !covered[k] && !check_state_lost; attempt++) begin
                    int seen;
                    grant_trial(values[v], GRANT_FIRST + k, seen);
                    figures = $sformatf("%s %0d", figures, seen);
                    if (seen >= GRANT_FIRST && seen < GRANT_FIRST + GRANT_OFFSETS)
                        covered[seen - GRANT_FIRST] = 1;
                end
            end
            /*verilator unroll_disable*/
            for (int k = 0; k < GRANT_OFFSETS; k++)
                if (!covered[k] && !check_state_lost)
                    fail($sformatf("POWER %h: no trial landing at d = %0d", values[v], GRANT_FIRST + k));
        end
        /*verilator unroll_disable*/
        for (int t = 4; t < 8; t++)
            target_delay[t] = response_delay;
        if (!check_state_lost)
            write_power(32'h0000_FF00);
        bound_end("isolate_grant", rule, figures);
    endtask

    // =======================================================================
    // isolate_reset: POWER[0] and POWER[1] in one write under traffic
    // =======================================================================

    // The clamps and the switched slices' reset are judged by an assertion in the
    // top, because the capture of a slice output during its clear shows only with
    // delays. Traffic to phys 4 to 7 goes on until the write has landed, so sent
    // reports, records and freed masks keep coming from slices 2 and 3. Each of
    // these I/Os completes as predicted, or with code 3 or 4 once isolated.
    bit isolate_traffic_on;
    int isolate_ids[$];

    task automatic isolate_traffic(input int list[$]);
        while (isolate_traffic_on) begin
            if (in_flight() < 24) begin
                int id;
                id = issue(list[$urandom_range(0, list.size() - 1)]);
                io_abort_allowed[id] = 1;
                isolate_ids.push_back(id);
            end
            wait_cycles(2);
        end
    endtask

    task automatic check_isolate_reset();
        int     list[$];
        int     open_at_write;
        longint start;
        string  rule;
        rule = "11.1 step 3, the slices are reset only behind closed clamps";
        if (check_skipped("isolate_reset", rule))
            return;
        bound_begin();
        define_narrow_targets();
        list = '{4, 5, 6, 7, 12, 13, 14, 15};
        foreach (list[i]) begin
            target_delay[list[i]]     = 6;
            target_bsy_delay[list[i]] = 2;
        end
        isolate_ids        = {};
        isolate_traffic_on = 1;
        fork
            isolate_traffic(list);
        join_none
        start = cycle;
        while (completed_of(isolate_ids) < 60 && cycle - start < 6000)
            wait_cycles(4);
        open_at_write = isolate_ids.size() - completed_of(isolate_ids);
        write_power(32'h0000_FF03);
        isolate_traffic_on = 0;
        wait_cycles(4);
        foreach (list[i]) begin
            drop_held(list[i]);
            target_busy[list[i]]    = 0;
            target_ncq_out[list[i]] = 0;
        end
        wait_completed(isolate_ids, 4000, "I/Os of phys 4 to 7 at the isolation");
        bound_end("isolate_reset", rule, $sformatf("POWER 0000_FF03h sent with %0d I/Os of phys 4 to 7 open, %0d I/Os in all",
                                     open_at_write, isolate_ids.size()));
    endtask

    // =======================================================================
    // table_reset: rst_n between clock edges while a kept table is written
    // =======================================================================

    // The SRAM wrappers assert that no macro pin changes between clock edges, and
    // the dispatch and request units that the next values of the port registers
    // change only at edges. rst_n falls in each clk cycle after an idle engine takes
    // one SSP descriptor, until its lane has read the SAS address SRAM, in STP
    // traffic, where the attribute SRAM is written about every other cycle, and in
    // each clk cycle after the header of a TGT_ADDR_HI or a TGT_ATTR write until the
    // 16 ring_clk cycles in which the write takes effect have passed. Each commit
    // offset has its own row, and every row is read back through an OPEN at the end.
    localparam int LOOKUP_OFFSETS = 32;
    localparam int COMMIT_OFFSETS = 45;
    localparam int ROW_FIRST      = 200;

    bit          commit_done;
    bit          commit_claimed;
    int          commit_address;
    logic [31:0] commit_value;

    task automatic core_reset_at(input real phase_ns);
        @(negedge clk);
        #(phase_ns);
        rst_n = 1'b0;
        lose_in_flight();
        power_word     = TOP_POWER_RESET;
        power_word_old = TOP_POWER_RESET;
        wait_cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(10);
    endtask

    // The row index and the word's age sit in both halves of the SAS address. The
    // attribute words of a row use phys four apart, so those of rows up to three
    // apart differ.
    function automatic target_t row_word(int index, bit committed);
        target_t    word;
        logic [7:0] age;
        age  = committed ? 8'hC3 : 8'h3C;
        word = '{valid: 1, stp: 0, wide_mask: 8'(1 << ((index + (committed ? 4 : 0)) % 8)),
                 rate: committed ? 2'd1 : 2'd2, ncq_depth: 1,
                 address: {8'h50, 8'(index), age, 8'($urandom), 8'(index), age, 16'($urandom)},
                 halted: 0};
        return word;
    endfunction

    task automatic define_row(input int index);
        targets[index]            = row_word(index, 0);
        target_committed[index]   = row_word(index, 1);
        target_policy[index]      = POLICY_ACCEPT;
        target_reject_left[index] = 0;
        target_delay[index]       = response_delay;
        target_bsy_delay[index]   = 4;
        target_answer_mode[index] = ANSWER_SAME;
        target_hold[index]        = 0;
        target_d2h_hold[index]    = 0;
        ring_write_pair(0, TOP_TGT_INDEX, 32'(index), TOP_TGT_ADDR_LO, targets[index].address[31:0]);
        ring_write_pair(0, TOP_TGT_ADDR_HI, targets[index].address[63:32], TOP_TGT_ATTR,
                        attribute_word(targets[index], 1'b0));
    endtask

    // A commit that the top does not claim is not performed, so its row keeps the
    // previous word. A claimed one may be completed or lost.
    task automatic commit_across_reset(input int address, input logic [31:0] value, input int offset,
                                       input real phase_ns, output bit claimed);
        longint start;
        commit_address = address;
        commit_value   = value;
        commit_done    = 0;
        fork
            begin
                logic [31:0] unused;
                ring_access(2, 0, commit_address, commit_value, commit_claimed, unused);
                commit_done = 1;
            end
        join_none
        start = cycle;
        while (!(ring_in_valid && ring_in_first && ring_in_data[9:0] == 10'(address)) && cycle - start < 400)
            wait_cycles(1);
        wait_cycles(offset);
        core_reset_at(phase_ns);
        start = cycle;
        while (!commit_done && cycle - start < 2000)
            wait_cycles(4);
        if (!commit_done)
            fail($sformatf("ring write of address %h at commit offset %0d did not return", address, offset));
        claimed = commit_done && commit_claimed;
        wait_ring(10);
    endtask

    task automatic check_table_reset();
        int     list[$];
        int     probes[$];
        real    phases[3];
        int     resets;
        bit     address_claimed[COMMIT_OFFSETS];
        bit     attribute_claimed[COMMIT_OFFSETS];
        string  address_fates;
        string  attribute_fates;
        string  rule;
        rule = "8.3, the target tables keep their contents through rst_n";
        if (check_skipped("table_reset", rule))
            return;
        bound_begin();
        define_narrow_targets();
        list   = '{8, 9, 10, 11, 0, 1, 2, 3};
        phases = '{clk_half / 2.0, clk_half + 1.0, clk_half - 0.3};
        resets = 0;

        // one SSP I/O through the attribute and SAS address lookups
        /*verilator unroll_disable*/
        for (int offset = 0; offset < LOOKUP_OFFSETS; offset++) begin
            int     probe;
            longint start;
            probe = new_io(offset % 4, 2);
            submit(probe);
            start = cycle;
            while (io_state[probe] == IO_QUEUED && cycle - start < 400)
                wait_cycles(1);
            if (io_state[probe] == IO_QUEUED)
                fail($sformatf("descriptor of the lookup at offset %0d not taken", offset));
            wait_cycles(offset);
            core_reset_at(phases[offset % 3]);
            resets++;
        end

        // STP traffic on phys 0 to 3
        /*verilator unroll_disable*/
        for (int r = 0; r < 3; r++) begin
            int     completed_before;
            longint start;
            completed_before = io_completed_count;
            start  = cycle;
            start_traffic(list, 200, 16);
            while (io_completed_count < completed_before + 30 && cycle - start < 4000)
                wait_cycles(4);
            traffic_stop = 1;
            core_reset_at(phases[r]);
            resets++;
            wait_traffic();
            wait_ring(12);
            /*verilator unroll_disable*/
            for (int d = 8; d < 12; d++)
                rewrite_attributes(d);
        end

        // previous words of the commit rows and of one row on either side
        /*verilator unroll_disable*/
        for (int index = ROW_FIRST - 1; index <= ROW_FIRST + COMMIT_OFFSETS; index++)
            define_row(index);

        // a TGT_ADDR_HI and a TGT_ATTR commit of each row, rst_n falling at the row's
        // offset after the commit's header
        /*verilator unroll_disable*/
        for (int offset = 0; offset < COMMIT_OFFSETS; offset++) begin
            int index;
            bit claimed;
            index = ROW_FIRST + offset;
            ring_write_pair(0, TOP_TGT_INDEX, 32'(index), TOP_TGT_ADDR_LO, target_committed[index].address[31:0]);
            commit_across_reset(TOP_TGT_ADDR_HI, target_committed[index].address[63:32], offset,
                                phases[offset % 3], claimed);
            address_in_doubt[index]   = claimed;
            address_claimed[offset]   = claimed;
            resets++;
            commit_across_reset(TOP_TGT_ATTR, attribute_word(target_committed[index], 1'b0), offset,
                                phases[(offset + 1) % 3], claimed);
            attribute_in_doubt[index] = claimed;
            attribute_claimed[offset] = claimed;
            resets++;
        end

        // read-back: one I/O to every row and to the narrow targets, whose OPENs show
        // both words of each row
        power_up_all();
        probes = {};
        /*verilator unroll_disable*/
        for (int index = 0; index < 16; index++)
            probes.push_back(issue(index));
        /*verilator unroll_disable*/
        for (int index = ROW_FIRST - 1; index <= ROW_FIRST + COMMIT_OFFSETS; index++)
            probes.push_back(issue(index));
        wait_completed(probes, 8000, "read-back I/Os of the target rows");
        address_fates   = "";
        attribute_fates = "";
        /*verilator unroll_disable*/
        for (int index = ROW_FIRST - 1; index <= ROW_FIRST + COMMIT_OFFSETS; index++) begin
            if (address_in_doubt[index] || attribute_in_doubt[index])
                fail($sformatf("target row %0d was not read back", index));
            if (index >= ROW_FIRST && index < ROW_FIRST + COMMIT_OFFSETS) begin
                address_fates = {address_fates, !address_claimed[index - ROW_FIRST] ? "u"
                                 : (targets[index].address == target_committed[index].address) ? "w" : "l"};
                attribute_fates = {attribute_fates, !attribute_claimed[index - ROW_FIRST] ? "u"
                                   : (targets[index].wide_mask == target_committed[index].wide_mask) ? "w" : "l"};
            end
        end
        bound_end("table_reset", rule, $sformatf("%0d resets between clock edges, %0d of them across one I/O's lookups and %0d each across TGT_ADDR_HI and TGT_ATTR commits; %0d rows read back; commits by offset (u unclaimed, l lost, w written) TGT_ADDR_HI %s TGT_ATTR %s",
                                     resets, LOOKUP_OFFSETS, COMMIT_OFFSETS, probes.size(), address_fates,
                                     attribute_fates));
    endtask

    // =======================================================================
    // port_bounds run
    // =======================================================================

    task automatic test_port_bounds();
        watchdog_limit = 70000;
        response_delay = 8;
        if (!$value$plusargs("check=%s", check_only))
            check_only = "";
        checks_run       = 0;
        checks_failed    = "";
        check_state_lost = 0;
        basic_setup(1);

        // The checks judged by assertions come last, as a failed assertion ends the run.
        check_ring_ack();
        check_ring_reset();
        check_freed_opens();
        check_wide_phys();
        check_wide_join();
        check_err_status();
        check_isolate_race();
        check_isolate_grant();
        check_isolate_reset();
        check_table_reset();

        fail_soft = 0;
        if (checks_failed != "")
            fail($sformatf("checks %s failed, of %0d run", checks_failed, checks_run));
        if (checks_run == 0)
            fail($sformatf("no check %s in this run", check_only));
    endtask
