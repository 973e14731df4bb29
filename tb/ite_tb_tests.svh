// ---------------------------------------------------------------------------
// ite_tb_tests.svh : directed runs of the task engine testbench
// ---------------------------------------------------------------------------

    // =======================================================================
    // Traffic helpers
    // =======================================================================

    function automatic int issue(int target);
        int id;
        id = new_io(target, $urandom_range(0, 255));
        submit(id);
        return id;
    endfunction

    function automatic int in_flight();
        return io_submitted - io_completed_count - ios_lost;
    endfunction

    function automatic int outstanding_count();
        int count;
        count = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < io_next; i++)
            if (io_outstanding[i] && io_state[i] == IO_ACCEPTED)
                count++;
        return count;
    endfunction

    bit traffic_running = 0;
    bit traffic_stop    = 0;

    task automatic run_traffic(input int target_list[$], input int total, input int window);
        /*verilator unroll_disable*/
        for (int i = 0; i < total && !traffic_stop; i++) begin
            while (in_flight() >= window)
                wait_cycles(4);
            if (!traffic_stop)
                void'(issue(target_list[$urandom_range(0, target_list.size() - 1)]));
        end
    endtask

    task automatic start_traffic(input int target_list[$], input int total, input int window);
        traffic_running = 1;
        traffic_stop    = 0;
        fork
            begin
                run_traffic(target_list, total, window);
                traffic_running = 0;
            end
        join_none
    endtask

    task automatic wait_traffic();
        while (traffic_running)
            wait_cycles(8);
    endtask

    task automatic wait_io(input int id, input int limit);
        longint start;
        start = cycle;
        while (io_state[id] != IO_COMPLETED) begin
            if (cycle - start > limit)
                fail($sformatf("I/O %0d to target %0d not completed in %0d cycles (frames %0d)", id,
                               io_desc[id].target, limit, io_frames[id]));
            wait_cycles(8);
        end
    endtask

    task automatic wait_outstanding(input int count, input int limit);
        longint start;
        start = cycle;
        while (outstanding_count() < count) begin
            if (cycle - start > limit)
                fail($sformatf("only %0d of %0d commands outstanding", outstanding_count(), count));
            wait_cycles(16);
        end
    endtask

    task automatic read_status(output logic [31:0] value);
        ring_read(0, TOP_STATUS, value);
    endtask

    // STATUS is a mirror: a change shows 16 ring_clk cycles after it is made
    task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask);
        wait_ring(24);
        ring_read_expect(0, TOP_STATUS, expected, mask);
    endtask

    task automatic drop_held(input int target);
        InboundFrame keep[$];
        foreach (held_frames[i])
            if (held_frames[i].target != target)
                keep.push_back(held_frames[i]);
        held_frames = keep;
        keep = {};
        foreach (pending_frames[i])
            if (pending_frames[i].target != target)
                keep.push_back(pending_frames[i]);
        pending_frames = keep;
    endtask

    function automatic InboundFrame make_frame(int target, int kind, int phy);
        InboundFrame frame;
        frame             = new();
        frame.target      = target;
        frame.kind        = kind;
        frame.io          = -1;
        frame.command_phy = phy;
        frame.itt         = 0;
        frame.busy        = 0;
        frame.status      = ATA_STATUS_GOOD;
        frame.error       = 8'h00;
        frame.corrupt     = 0;
        frame.burst       = 0;
        frame.sactive     = 0;
        frame.frame_type  = -1;
        return frame;
    endfunction

    // =======================================================================
    // Register helpers
    // =======================================================================

    task automatic expect_tag_state(input int slice, input int slot, input logic [31:0] expected);
        ring_write(1 + slice, SLICE_TAG_ADDR, 32'(slot));
        ring_read_expect(1 + slice, SLICE_TAG_LO, expected, 32'hFFFF_FFFF);
    endtask

    // state word of a delivered SSP command, taken from the I/O that holds the ITT
    function automatic logic [31:0] delivered_word(int itt);
        int id;
        id = itt_owner[itt];
        return tag_state_word(io_last_phy[id] % 2, 1'b0, 0, int'(io_desc[id].target), io_frames[id] - 1, 0, 0,
                              TAG_DELIVERED);
    endfunction

    // Held words get distinct values and are read back once all are written, so a
    // write that lands on another address shows. Writes to read-only addresses,
    // reads of write-only ones and unknown addresses must pass unclaimed; the four
    // slices share one design, so the slice addresses are spread over them.
    task automatic register_sweep();
        logic [31:0] slice_config[4];
        ring_write(0, TOP_CONFIG, 32'hA5A5_A5A4);
        top_config_ring = 32'd4;
        ring_write(0, TOP_TGT_INDEX, 32'h1234_56C3);
        ring_write(0, TOP_TGT_ADDR_LO, 32'h9E37_79B9);
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
            slice_config[s] = 32'(3 + s);
            ring_write(1 + s, SLICE_CONFIG, slice_config[s]);
            slice_config_ring[s] = slice_config[s];
            write_slice_address(s, {8'h55, 8'(s), 16'($urandom), 32'($urandom)});
        end
        ring_read_expect(0, TOP_CONFIG, 32'd4, 32'hFFFF_FFFF);
        ring_read_expect(0, TOP_TGT_INDEX, 32'h0000_00C3, 32'hFFFF_FFFF);
        ring_read_expect(0, TOP_TGT_ADDR_LO, 32'h9E37_79B9, 32'hFFFF_FFFF);
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
            ring_read_expect(1 + s, SLICE_CONFIG, slice_config[s], 32'hFFFF_FFFF);
            ring_read_expect(1 + s, SLICE_SAS_LO, slice_address[s][31:0], 32'hFFFF_FFFF);
            ring_read_expect(1 + s, SLICE_SAS_HI, slice_address[s][63:32], 32'hFFFF_FFFF);
        end
        address_settle_cycle = 0;

        // top: unknown addresses, writes to read-only words, reads of write-only ones
        ring_write_unclaimed(0, 10'h00A, 32'h0BAD_000A);
        ring_read_unclaimed(0, 10'h3FF);
        ring_write_unclaimed(0, TOP_ID_ADDR, 32'h0BAD_0000);
        ring_write_unclaimed(0, TOP_STATUS, 32'h0BAD_0003);
        ring_write_unclaimed(0, TOP_MBIST, 32'h0BAD_0009);
        ring_read_unclaimed(0, TOP_RELEASE);
        ring_read_unclaimed(0, TOP_TGT_ADDR_HI);
        ring_read_unclaimed(0, TOP_TGT_ATTR);

        // slices
        ring_write_unclaimed(1, SLICE_ID_ADDR, 32'h0BAD_0100);
        ring_write_unclaimed(1, SLICE_COUNTERS, 32'h0BAD_0107);
        ring_read_unclaimed(1, SLICE_TAG_ADDR);
        ring_write_unclaimed(2, SLICE_SENSE_DATA, 32'h0BAD_0205);
        ring_write_unclaimed(2, SLICE_TAG_LO, 32'h0BAD_020A);
        ring_read_unclaimed(2, SLICE_SENSE_ADDR);
        ring_write_unclaimed(3, SLICE_MBIST, 32'h0BAD_0308);
        ring_write_unclaimed(3, SLICE_TAG_HI, 32'h0BAD_030B);
        ring_read_unclaimed(3, SLICE_SENSE_FREE);
        ring_write_unclaimed(4, 10'h00C, 32'h0BAD_040C);
        ring_read_unclaimed(4, 10'h00C);
        ring_write_unclaimed(4, 10'h3FF, 32'h0BAD_07FF);
    endtask

    // =======================================================================
    // workload: all eight phys at full command and response rate
    // =======================================================================

    // Three commands to one target wait in the slice while their OPEN is
    // accepted late, so every frame after the first is certainly queued.
    task automatic gap_probe_run(input int target);
        int     ids[$];
        longint start;
        accept_delay = 3 * QUEUE_LATENCY;
        /*verilator unroll_disable*/
        for (int i = 0; i < 3; i++)
            ids.push_back(issue(target));
        start = cycle;
        while (io_state[ids[2]] != IO_ACCEPTED) begin
            if (cycle - start > 200)
                fail("gap probe descriptors not taken");
            wait_cycles(1);
        end
        gap_probe = 1;
        foreach (ids[i])
            wait_io(ids[i], 4000);
        gap_probe    = 0;
        accept_delay = 2;
        if (io_frames[ids[0]] + io_frames[ids[1]] + io_frames[ids[2]] != 3)
            fail("gap probe commands not sent once each");
    endtask

    task automatic test_workload();
        longint start_cycle;
        longint start_accepts;
        watchdog_limit = 60000;
        response_delay = 12;
        basic_setup(1);
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            define_target(p, 0, 8'(1 << p), 1);
        /*verilator unroll_disable*/
        for (int i = 0; i < 2000; i++)
            void'(issue((i * 5) % 8));

        while (desc_accepts < 300)
            wait_cycles(4);
        start_cycle   = cycle;
        start_accepts = desc_accepts;
        wait_cycles(4000);
        $display("FIGURE sustained_cycles %0d", cycle - start_cycle);
        $display("FIGURE sustained_ios %0d", desc_accepts - start_accepts);
        wait_all_done(20000);
        gap_probe_run(0);
        $display("FIGURE command_gap_cycles %0d", gap_max);
        $display("ite_tb: most idle cycles between two frames of a connection %0d (upper bound)",
                 gap_idle_max);
        $display("ite_tb: %0d of %0d frames followed a frame of their connection after a counted gap",
                 gap_pairs_idle, gap_pairs);
        if (commands_sent != io_next)
            fail($sformatf("%0d command frames for %0d I/Os", commands_sent, io_next));
    endtask

    // =======================================================================
    // wide_port: answers on another phy of the wide port, SSP and STP
    // =======================================================================

    // The arbiter's 8 request registers and the OPEN slots of two slices at the
    // largest slot count
    localparam int ORDER_BOUND = 8 + 2 * 12;

    task automatic test_wide_port();
        int list[$];
        watchdog_limit = 60000;
        response_delay = 20;
        basic_setup(1);
        register_sweep();
        define_target(0, 0, 8'h0F, 1);
        define_target(1, 0, 8'hF0, 1);
        define_target(2, 0, 8'h18, 1);
        define_target(3, 1, 8'h06, 8);
        define_target(4, 1, 8'hC0, 32);
        define_target(5, 1, 8'h81, 4);
        define_target(6, 0, 8'h81, 1);
        define_target(7, 1, 8'h30, 2);
        target_answer_mode[0] = ANSWER_OTHER;
        target_answer_mode[1] = ANSWER_ANY;
        target_answer_mode[2] = ANSWER_OTHER;
        target_answer_mode[3] = ANSWER_OTHER;
        target_answer_mode[4] = ANSWER_ANY;
        target_answer_mode[5] = ANSWER_OTHER;
        target_answer_mode[6] = ANSWER_OTHER;
        target_answer_mode[7] = ANSWER_OTHER;
        list = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 6};
        run_traffic(list, 360, 40);
        wait_all_done(20000);
        if (answers_elsewhere_ssp < 20 || answers_elsewhere_stp < 20)
            fail($sformatf("only %0d SSP and %0d STP answers on another phy", answers_elsewhere_ssp,
                           answers_elsewhere_stp));
        $display("ite_tb: answers on another phy: SSP %0d, STP %0d", answers_elsewhere_ssp,
                 answers_elsewhere_stp);

        // More requests to one wide-port target than its slice tags allow, with the
        // answers late, so the request registers stay full of requests that can use an
        // open connection. The tags are first taken at a pace that one phy of each
        // slice carries, so the answers free them at that pace and a slice seldom
        // holds more than one queued command.
        define_target(8, 0, 8'h0F, 1);
        target_answer_mode[8] = ANSWER_OTHER;
        target_delay[8]       = 1280;
        /*verilator unroll_disable*/
        for (int i = 0; i < 128; i++) begin
            void'(issue(8));
            wait_cycles(10);
        end
        order_target = 8;
        order_oldest = io_next;
        order_bound  = ORDER_BOUND;
        order_worst  = 0;
        order_on     = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 72; i++)
            void'(issue(8));
        wait_all_done(20000);
        order_on = 0;
        $display("ite_tb: most I/Os accepted between the oldest waiting request and one sent %0d, bound %0d",
                 order_worst, order_bound);
    endtask

    // =======================================================================
    // burst_return: eight phys finish in one cycle with every ITT in use
    // =======================================================================

    // frames_per_phy: 1 releases one held RESPONSE of that phy's command, 2 merges
    // every held SDB of that phy's commands into one
    task automatic release_burst(input int frames_per_phy[8]);
        InboundFrame keep[$];
        bit          taken[8];
        InboundFrame sdb[8];
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++) begin
            taken[p] = 0;
            sdb[p]   = null;
        end
        foreach (held_frames[i]) begin
            InboundFrame frame;
            int          phy;
            frame = held_frames[i];
            phy   = frame.command_phy;
            if (frame.kind == KIND_SDB && frames_per_phy[phy] == 2) begin
                if (sdb[phy] == null)
                    sdb[phy] = frame;
                else
                    sdb[phy].sactive |= frame.sactive;
                continue;
            end
            if (frame.kind == KIND_RESPONSE && frames_per_phy[phy] == 1 && !taken[phy]) begin
                taken[phy]  = 1;
                frame.burst = 1;
                frame.due   = cycle;
                pending_frames.push_back(frame);
                continue;
            end
            keep.push_back(frame);
        end
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++) begin
            if (sdb[p] != null) begin
                sdb[p].burst = 1;
                sdb[p].due   = cycle;
                pending_frames.push_back(sdb[p]);
            end
        end
        held_frames = keep;
    endtask

    task automatic fire_burst(input int phys_expected, input bit watch);
        longint start;
        start = cycle;
        while (burst_waiting < phys_expected) begin
            if (cycle - start > 2000)
                fail($sformatf("only %0d phys ready for the burst", burst_waiting));
            wait_cycles(1);
        end
        reuse_count   = 0;
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
            slice_reuse[s]       = 0;
            slice_watch[s]       = watch;
            slice_freed_cycle[s] = cycle + 1;
        end
        burst_phys    = 8'h00;
        budget_watch  = watch;
        burst_release = 1;
        wait_cycles(2);
        burst_release = 0;
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            if (burst_phys[p] && burst_last_cycle[p] != burst_last_cycle[burst_first_phy])
                fail("burst dwords not in one cycle");
        if ($countones(burst_phys) != phys_expected)
            fail($sformatf("burst on %0d phys, expected %0d", $countones(burst_phys), phys_expected));
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++)
            slice_freed_cycle[s] = burst_last_cycle[burst_first_phy];
    endtask

    task automatic test_burst_return();
        int per_phy[PHYS];
        watchdog_limit = 80000;
        response_delay = 8;
        budget_bound   = BUDGET_CYCLES;
        basic_setup(1);
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++) begin
            define_target(p, 0, 8'(1 << p), 1);
            target_hold[p] = 1;
        end
        define_target(8, 1, 8'h04, 32);
        target_hold[8] = 1;

        // 64 ITTs a slice: slice 1 holds 32 STP commands and 32 SSP
        /*verilator unroll_disable*/
        for (int k = 0; k < 32; k++) begin
            void'(issue(0));
            void'(issue(1));
            void'(issue(8));
            void'(issue(4));
            void'(issue(5));
            void'(issue(6));
            void'(issue(7));
            if (k < 16) begin
                void'(issue(2));
                void'(issue(3));
            end
        end
        /*verilator unroll_disable*/
        for (int k = 0; k < 2; k++)
            for (int p = 0; p < phy_count; p++)
                void'(issue(p));
        /*verilator unroll_disable*/
        for (int k = 0; k < 8; k++) begin
            void'(issue(2));
            void'(issue(3));
        end
        wait_outstanding(256, 30000);
        wait_cycles(300);
        if (outstanding_count() != 256)
            fail($sformatf("%0d commands outstanding, expected 256", outstanding_count()));
        expect_status(32'd128, 32'h0000_01FF);

        // every phy finishes one SSP response in the same cycle
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            per_phy[p] = 1;
        release_burst(per_phy);
        fire_burst(8, 1);
        wait_outstanding(256, 4000);
        wait_cycles(100);
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++)
            if (slice_watch[s])
                fail($sformatf("no command on slice %0d after the burst", s));

        // seven SSP responses and a 32-bit SActive SDB in the same cycle
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            per_phy[p] = (p == 2) ? 2 : 1;
        release_burst(per_phy);
        fire_burst(8, 1);
        wait_cycles(400);
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++)
            if (slice_watch[s])
                fail($sformatf("no command on slice %0d after the burst", s));
        budget_watch = 0;

        /*verilator unroll_disable*/
        for (int p = 0; p <= 8; p++)
            target_hold[p] = 0;
        release_held(-1);
        wait_all_done(20000);
        $display("ite_tb: freed-tag to OPEN worst %0d cycles, first command of a slice worst %0d, bound %0d",
                 budget_worst, budget_slice_worst, budget_bound);

        // no NCQ tag lost: the drive of target 8 holds all 32 tags again
        fill_queue(8, 32);
        target_hold[8] = 0;
        release_held(8);
        wait_all_done(20000);
    endtask

    // =======================================================================
    // ncq_frame: back-to-back dispatches and frees to one SATA target
    // =======================================================================

    // every NCQ tag of targets 0 and 1 held by a command at the drive
    task automatic fill_queues(input int depth_0, input int depth_1);
        longint start;
        target_hold[0] = 1;
        target_hold[1] = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < depth_0; i++)
            void'(issue(0));
        /*verilator unroll_disable*/
        for (int i = 0; i < depth_1; i++)
            void'(issue(1));
        start = cycle;
        while (target_ncq_out[0] != 32'((1 << depth_0) - 1) || target_ncq_out[1] != 32'((1 << depth_1) - 1)) begin
            if (cycle - start > 4000)
                fail($sformatf("drives hold NCQ tags %h and %h, expected full queues", target_ncq_out[0],
                               target_ncq_out[1]));
            wait_cycles(8);
        end
    endtask

    // Every NCQ tag below the depth must come back once its I/Os are done, so a full
    // queue shows a tag that a free lost
    task automatic fill_queue(input int target, input int depth);
        longint start;
        target_hold[target] = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < depth; i++)
            void'(issue(target));
        start = cycle;
        while (target_ncq_out[target] != 32'((64'd1 << depth) - 1)) begin
            if (cycle - start > 4000)
                fail($sformatf("drive of target %0d holds NCQ tags %h, expected all %0d", target,
                               target_ncq_out[target], depth));
            wait_cycles(8);
        end
    endtask

    task automatic test_ncq_frame();
        int per_phy[8];
        watchdog_limit = 80000;
        response_delay = 4;
        basic_setup(0);
        define_target(0, 1, 8'h03, 4);
        define_target(1, 1, 8'h0C, 2);
        define_target(2, 1, 8'h01, 3);
        target_answer_mode[0] = ANSWER_ANY;
        target_answer_mode[1] = ANSWER_OTHER;
        /*verilator unroll_disable*/
        for (int i = 0; i < 180; i++)
            void'(issue((i % 9 == 4) ? 1 : (i % 9 == 7) ? 2 : 0));
        wait_all_done(40000);
        $display("ite_tb: SDB frames merged %0d", sdb_merged);

        // two SATA targets of different slices finish in the same cycle
        fill_queues(4, 2);
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            per_phy[p] = (p == 0 || p == 2) ? 2 : 0;
        release_burst(per_phy);
        fire_burst(2, 0);
        fill_queues(4, 2);
        target_hold[0] = 0;
        target_hold[1] = 0;
        release_held(-1);
        wait_all_done(20000);
    endtask

    // =======================================================================
    // resets: each reset alone in mid-traffic
    // =======================================================================

    task automatic lose_in_flight();
        /*verilator unroll_disable*/
        for (int i = 0; i < io_next; i++) begin
            if (io_state[i] == IO_ACCEPTED) begin
                io_state[i] = IO_LOST;
                ios_lost++;
            end
            else if (io_state[i] == IO_QUEUED) begin
                io_state[i] = IO_LOST;
                ios_lost++;
            end
        end
        host_queue     = {};
        host_presented = -1;
        host_desc_valid <= 1'b0;
        reset_link_model();
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++)
            for (int e = 0; e < 8; e++)
                sense_entry_held[s][e] = 0;
    endtask

    task automatic ring_send_discarded(input int node, input int address);
        ring_in_valid <= 1'b1;
        ring_in_first <= 1'b1;
        ring_in_data  <= {2'd1, 3'(node), 1'b0, 10'(address)};
        @(negedge ring_clk);
        ring_in_first <= 1'b0;
        ring_in_data  <= 16'h1234;
        @(negedge ring_clk);
        ring_in_data  <= 16'h5678;
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data  <= 16'h0;
        wait_ring(24);
        if (ring_returns.size() != 0)
            fail("ring frame sent in ring reset or its first 8 cycles came back");
    endtask

    // The header of a POWER read enters the ring in the first ring cycle after
    // rst_n is released, when the clk side is still in reset: not claimed.
    task automatic release_with_power_read();
        ring_frame_t frame;
        @(negedge ring_clk);
        #0.3;
        rst_n = 1'b1;
        reset_release_cycle = cycle;
        ring_in_valid = 1'b1;
        ring_in_first = 1'b1;
        ring_in_data  = {2'd1, 3'd0, 1'b0, 10'(TOP_POWER)};
        @(negedge ring_clk);
        ring_in_first = 1'b0;
        ring_in_data  = 16'h1234;
        @(negedge ring_clk);
        ring_in_data  = 16'h5678;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'h0;
        wait_ring(10);
        if (ring_returns.size() != 1)
            fail("POWER read after rst_n release did not return");
        frame = ring_returns.pop_front();
        if (frame.header !== {2'd1, 3'd0, 1'b0, 10'(TOP_POWER)} || frame.data !== 32'h1234_5678)
            fail($sformatf("POWER read in the first ring cycle after rst_n: header %h data %h, expected unclaimed",
                           frame.header, frame.data));
    endtask

    task automatic test_resets();
        int          list[$];
        int          probe;
        logic [31:0] value;
        watchdog_limit = 80000;
        response_delay = 16;
        basic_setup(1);
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            define_target(p, 0, 8'(1 << p), 1);
        define_target(8, 1, 8'h02, 8);
        list = '{0, 1, 2, 3, 4, 5, 6, 7, 8};

        // a sense dword fetched in slice 1 before the ring reset
        probe = new_io(2, 1);
        io_status[probe]      = SCSI_CHECK_CONDITION;
        io_sense_words[probe] = 3;
        submit(probe);
        wait_io(probe, 4000);
        read_sense_entry(sense_checks[0], 0, 0);

        // ring reset alone after an odd count of held-word writes
        ring_write(0, TOP_CONFIG, 32'd5);
        ring_write(0, TOP_CONFIG, 32'd6);
        ring_write(0, TOP_CONFIG, 32'd2);
        top_config_ring = 32'd2;
        ring_write(1, SLICE_CONFIG, 32'd4);
        slice_config_ring[0] = 32'd4;
        start_traffic(list, 150, 24);
        while (io_completed_count < 50)
            wait_cycles(8);
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b0;
        top_config_ring = TOP_CONFIG_RESET;
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
            slice_address_previous[s] = slice_address[s];
            slice_address[s]          = 64'h0;
            slice_config_ring[s]      = SLICE_CONFIG_RESET;
        end
        address_settle_cycle = cycle + 100000;
        ring_send_discarded(0, TOP_ID_ADDR);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        // reloaded words are in force 32 ring_clk cycles after the release;
        // a frame started before may still be ending
        address_settle_cycle = cycle + longint'($ceil(64.0 * ring_half / period_ns)) + 14;
        if (trace_link)
            $display("ite_tb: %0d ring reset released, old slice addresses allowed until %0d", cycle,
                     address_settle_cycle);
        ring_send_discarded(0, TOP_ID_ADDR);
        ring_read_expect(0, TOP_ID_ADDR, TOP_ID, 32'hFFFF_FFFF);
        ring_read_expect(0, TOP_CONFIG, TOP_CONFIG_RESET, 32'hFFFF_FFFF);
        ring_read_expect(0, TOP_POWER, 32'h0000_FF00, 32'hFFFF_FFFF);
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
            ring_read_expect(1 + s, SLICE_CONFIG, SLICE_CONFIG_RESET, 32'hFFFF_FFFF);
            ring_read_expect(1 + s, SLICE_SAS_LO, 32'h0, 32'hFFFF_FFFF);
            ring_read_expect(1 + s, SLICE_SAS_HI, 32'h0, 32'hFFFF_FFFF);
        end

        // the clk side keeps the last fetched dword through the ring reset
        ring_read_expect(2, SLICE_SENSE_DATA, 32'd12, 32'hFFFF_FFFF);

        // Short ring resets at other phases of the mirror's handshake. The mirror must
        // show the dword again once the reloaded words are in force, 32 ring_clk cycles
        // after the release.
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++) begin
            wait_cycles(3 + 5 * i);
            ring_rst_n = 1'b0;
            wait_ring(2 + i % 3);
            ring_rst_n = 1'b1;
            wait_ring(40);
            ring_read_expect(2, SLICE_SENSE_DATA, 32'd12, 32'hFFFF_FFFF);
        end
        check_sense_entries();
        wait_traffic();
        wait_all_done(20000);

        // retry limit back at its reset value in the clk domain
        probe = new_io(1, 3);
        io_naks_left[probe] = 9;
        submit(probe);
        wait_io(probe, 8000);

        // core reset alone after an even count of held-word writes
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
            write_slice_address(s, {8'h52, 8'(s), 16'($urandom), 32'($urandom)});
            write_slice_address(s, {8'h53, 8'(s), 16'($urandom), 32'($urandom)});
        end
        ring_write(0, TOP_CONFIG, 32'd7);
        ring_write(0, TOP_CONFIG, 32'd5);
        top_config_ring = 32'd5;
        wait_cycles(100);
        address_settle_cycle = 0;
        start_traffic(list, 120, 24);
        while (io_completed_count < 200)
            wait_cycles(8);
        traffic_stop = 1;
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        lose_in_flight();
        power_word     = TOP_POWER_RESET;
        power_word_old = TOP_POWER_RESET;
        wait_cycles(24);

        // a descriptor offered through the reset and in the first cycle after it
        probe = new_io(0, 9);
        submit(probe);
        ring_read_unclaimed(0, TOP_POWER);
        ring_read_unclaimed(0, TOP_STATUS);
        ring_read_expect(0, TOP_CONFIG, 32'd5, 32'hFFFF_FFFF);
        ring_read_expect(1, SLICE_SAS_LO, slice_address[0][31:0], 32'hFFFF_FFFF);
        ring_read_expect(0, TOP_ID_ADDR, TOP_ID, 32'hFFFF_FFFF);
        release_with_power_read();
        wait_ring(8);
        ring_read_expect(0, TOP_POWER, TOP_POWER_RESET, 32'hFFFF_FFFF);
        ring_read_expect(0, TOP_STATUS, 32'h0, 32'hFFFF_FFFF);
        wait_io(probe, 4000);

        // firmware rewrites the STP target; the retry limit reloaded from the ring
        write_target(8);
        probe = new_io(1, 4);
        io_naks_left[probe] = 5;
        submit(probe);
        wait_io(probe, 8000);
        probe = new_io(2, 5);
        io_naks_left[probe] = 6;
        submit(probe);
        wait_io(probe, 8000);

        // slices 2 and 3 come back with the addresses held on their ring side
        power_up_all();
        run_traffic(list, 90, 24);
        wait_all_done(20000);

        // A short core reset while both phys of slice 0 write long sense frames, so
        // that their write buffers hold words: entries filled before keep their words.
        begin
            sense_check_t known[$];
            int           ids[$];
            longint       start;
            /*verilator unroll_disable*/
            for (int i = 0; i < 3; i++) begin
                probe = new_io(0, 6);
                io_status[probe]      = SCSI_CHECK_CONDITION;
                io_sense_words[probe] = 3 + 2 * i;
                submit(probe);
                wait_io(probe, 4000);
            end
            known        = sense_checks;
            sense_checks = {};
            target_hold[0] = 1;
            target_hold[1] = 1;
            /*verilator unroll_disable*/
            for (int i = 0; i < 2; i++) begin
                probe = new_io(i, 7);
                io_status[probe]      = SCSI_CHECK_CONDITION;
                io_sense_words[probe] = 30;
                submit(probe);
                ids.push_back(probe);
            end
            foreach (ids[i])
                while (!io_outstanding[ids[i]])
                    wait_cycles(8);
            target_hold[0] = 0;
            target_hold[1] = 0;
            release_held(0);
            release_held(1);
            start = cycle;
            while (!(rx_active[0] && rx_queue[0].size() > 0 && rx_queue[0].size() <= 12)) begin
                if (cycle - start > 4000)
                    fail("no sense frame on phy 0 to cut by the reset");
                wait_cycles(1);
            end
            @(posedge clk);
            #1;
            rst_n = 1'b0;
            lose_in_flight();
            power_word     = TOP_POWER_RESET;
            power_word_old = TOP_POWER_RESET;
            @(negedge clk);
            rst_n = 1'b1;
            wait_cycles(10);
            wait_ring(12);
            foreach (known[i])
                read_sense_entry(known[i], 0, 1);
        end
    endtask

    // =======================================================================
    // power_cycle: drain, forced abort, release and power-up over the ring
    // =======================================================================

    bit background_on = 0;
    int background_targets[$];

    // OPEN slots of a slice, parameter range of the slice
    localparam int OPEN_SLOTS_MIN  = 4;
    localparam int OPEN_SLOTS_MAX  = 12;
    localparam int SILENT_REQUESTS = 2 * OPEN_SLOTS_MAX + 4;

    task automatic background_traffic();
        while (background_on) begin
            if (in_flight() < 16)
                void'(issue(background_targets[$urandom_range(0, background_targets.size() - 1)]));
            wait_cycles(6);
        end
    endtask

    task automatic power_up_switched();
        write_power(32'h0000_0F01);
        write_power(32'h0000_0F00);
        /*verilator unroll_disable*/
        for (int s = 2; s < 4; s++) begin
            ring_write(1 + s, SLICE_CONFIG, SLICE_CONFIG_RESET);
            slice_config_ring[s] = SLICE_CONFIG_RESET;
            write_slice_address(s, {8'h54, 8'(s), 16'($urandom), 32'($urandom)});
        end
        wait_ring(8);
        address_settle_cycle = 0;
        write_power(32'h0000_FF00);
    endtask

    // Before the isolate write no I/O may be open to a target that spans both sides of the
    // clamps: its record can sit in slice 2 or 3 while the I/O belongs to slice 0 or 1, and
    // the isolation would remove it with nothing left to complete the I/O.
    function automatic bit spans_switched(int target);
        return targets[target].wide_mask[7:4] != 0 && targets[target].wide_mask[3:0] != 0;
    endfunction

    function automatic int spanning_in_flight();
        int count;
        count = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < io_next; i++)
            if (spans_switched(io_desc[i].target) && (io_state[i] == IO_QUEUED || io_state[i] == IO_ACCEPTED))
                count++;
        return count;
    endfunction

    // firmware before isolation: stop the spanning targets, let them finish, read and
    // release every named sense entry
    task automatic quiesce_spanning_targets(input int limit);
        int     keep[$];
        longint start;
        foreach (background_targets[i])
            if (!spans_switched(background_targets[i]))
                keep.push_back(background_targets[i]);
        background_targets = keep;
        start = cycle;
        while (spanning_in_flight() > 0) begin
            if (cycle - start > limit)
                fail($sformatf("%0d I/Os to targets spanning phys 0 to 3 and 4 to 7 still open before the isolation",
                               spanning_in_flight()));
            wait_cycles(8);
        end
        check_sense_entries();
    endtask

    // entries held by dropped records are released by firmware
    task automatic release_unnamed_entries(input int slice);
        /*verilator unroll_disable*/
        for (int e = 0; e < 8; e++)
            if (!sense_entry_held[slice][e])
                ring_write(1 + slice, SLICE_SENSE_FREE, 32'(e));
    endtask

    task automatic test_power_cycle();
        int          sense_ids[$];
        int          silent_ids[$];
        int          on_phy4;
        int          ids[$];
        int          list[$];
        logic [31:0] status;
        int          reads;
        int          granted_silent;
        int          late_answers;
        int          dropped_before;
        int          polls;
        watchdog_limit = 120000;
        response_delay = 20;
        basic_setup(1);
        /*verilator unroll_disable*/
        for (int p = 0; p < 4; p++)
            define_target(p, 0, 8'(1 << p), 1);
        define_target(4, 0, 8'h11, 1);
        define_target(5, 0, 8'h20, 1);
        define_target(6, 1, 8'h40, 8);
        define_target(7, 0, 8'h80, 1);
        define_target(9, 0, 8'h18, 1);
        target_answer_mode[9] = ANSWER_OTHER;
        define_target(10, 0, 8'hF0, 1);
        target_policy[10] = POLICY_SILENT;
        background_targets = '{0, 1, 2, 3, 4, 9};
        background_on = 1;
        fork
            background_traffic();
        join_none

        // power-down with drain
        list = '{5, 6, 7, 5, 6, 7, 4};
        /*verilator unroll_disable*/
        for (int i = 0; i < 40; i++)
            ids.push_back(issue(list[i % list.size()]));
        foreach (ids[i])
            while (!io_outstanding[ids[i]] && io_state[ids[i]] != IO_COMPLETED)
                wait_cycles(4);
        write_power(32'h0000_0F00);
        quiesce_spanning_targets(8000);
        reads = 0;
        do begin
            read_status(status);
            reads++;
            if (reads > 300)
                fail($sformatf("drain of slices 2 and 3 did not finish: STATUS %h", status));
        end while (status[8:0] != 9'd0);
        if (status[25:24] != 2'b00)
            fail($sformatf("STATUS %h after a clean drain", status));
        write_power(32'h0000_0F01);
        ring_read_unclaimed(3, SLICE_ID_ADDR);
        ring_read_unclaimed(4, SLICE_ID_ADDR);
        ring_read_expect(2, SLICE_ID_ADDR, SLICE_ID, 32'hFFFF_FFFF);
        write_power(32'h0000_0F03);

        // isolated: targets behind phys 4 to 7 alone have no path
        ids = {};
        /*verilator unroll_disable*/
        for (int i = 0; i < 3; i++) begin
            ids.push_back(issue(5));
            ids.push_back(issue(6));
            ids.push_back(issue(7));
        end
        foreach (ids[i])
            wait_io(ids[i], 4000);

        // power-up
        power_up_switched();
        background_targets = '{0, 1, 2, 3, 4, 9};
        ids = {};
        /*verilator unroll_disable*/
        for (int i = 0; i < 30; i++)
            ids.push_back(issue(5 + i % 3));
        foreach (ids[i])
            wait_io(ids[i], 8000);

        // forced abort of commands sent and unanswered
        background_targets = '{0, 1, 2, 3};
        wait_cycles(400);
        ids = {};
        target_hold[5] = 1;
        target_hold[6] = 1;
        target_hold[7] = 1;
        target_hold[9] = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 12; i++)
            ids.push_back(issue(5 + i % 3));
        foreach (ids[i]) begin
            while (!io_outstanding[ids[i]] && io_state[ids[i]] != IO_COMPLETED)
                wait_cycles(8);
        end

        // CHECK CONDITION answers for a wide port over phys 3 and 4, held
        sense_ids = {};
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++) begin
            int id;
            id = new_io(9, 2);
            io_status[id]      = SCSI_CHECK_CONDITION;
            io_sense_words[id] = 3 + i;
            submit(id);
            sense_ids.push_back(id);
        end
        foreach (sense_ids[i])
            while (!io_outstanding[sense_ids[i]])
                wait_cycles(8);
        wait_cycles(50);
        on_phy4 = 0;
        foreach (sense_ids[i])
            if (io_last_phy[sense_ids[i]] == 4)
                on_phy4++;
        expect_status(32'(12 + on_phy4), 32'h0000_01FF);

        // the wide port's answers return before the isolation, some through slice 2
        target_hold[9] = 0;
        release_held(9);
        foreach (sense_ids[i])
            wait_io(sense_ids[i], 6000);
        quiesce_spanning_targets(8000);
        expect_status(32'd12, 32'h0000_01FF);

        // requests that can use only phys 4 to 7 fill the OPEN slots and wait
        silent_ids = {};
        opens_to[10] = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < SILENT_REQUESTS; i++) begin
            int id;
            id = issue(10);
            io_abort_or_no_path[id] = 1;
            silent_ids.push_back(id);
        end
        while (opens_to[10] < 1)
            wait_cycles(8);
        wait_cycles(300);

        // STATUS[8:0] counts the granted ITTs of slices 2 and 3, so the silent
        // requests that hold OPEN slots are known from the ports
        wait_ring(24);
        read_status(status);
        granted_silent = int'(status[8:0]) - 12;
        if (granted_silent < 2 * OPEN_SLOTS_MIN || granted_silent > 2 * OPEN_SLOTS_MAX)
            fail($sformatf("%0d silent requests granted to slices 2 and 3 (STATUS %h), OPEN slots allow %0d to %0d",
                           granted_silent, status, 2 * OPEN_SLOTS_MIN, 2 * OPEN_SLOTS_MAX));

        // isolate at once
        if (spanning_in_flight() != 0)
            fail("I/O to a target spanning both sides open at the isolate write");
        foreach (ids[i])
            io_aborted[ids[i]] = 1;
        aborted_count = 0;
        write_power(32'h0000_0F01);
        drop_held(6);
        target_hold[6] = 0;
        foreach (ids[i])
            wait_io(ids[i], 4000);
        foreach (silent_ids[i])
            wait_io(silent_ids[i], 4000);
        if (aborted_count != granted_silent)
            fail($sformatf("%0d requests to phys 4 to 7 aborted, %0d were granted", aborted_count,
                           granted_silent));
        expect_status(32'h0300_0000, 32'h0300_0000);
        wait_cycles(400);
        expect_status({8'h00, 8'(dropped_records_sent), 16'h0000}, 32'h00FF_0000);
        check_sense_entries();
        release_unnamed_entries(1);
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++)
            void'(issue(9));
        write_power(32'h0000_0F03);

        // power-up before RELEASE: the SSP targets' late answers to quarantined ITTs are dropped
        power_up_switched();
        late_answers = 0;
        foreach (held_frames[i])
            if (held_frames[i].target == 5 || held_frames[i].target == 7)
                late_answers++;
        if (late_answers == 0)
            fail("no answer to an aborted command held for the late delivery");
        dropped_before = dropped_records_sent;
        target_hold[5] = 0;
        target_hold[7] = 0;
        release_held(5);
        release_held(7);
        polls = 0;
        while (dropped_records_sent < dropped_before + late_answers) begin
            if (polls++ > 1000)
                fail($sformatf("%0d of %0d late answers delivered", dropped_records_sent - dropped_before,
                               late_answers));
            wait_cycles(8);
        end
        wait_cycles(400);
        expect_status({8'h03, 8'(dropped_records_sent), 16'h0000}, 32'h03FF_0000);
        ring_write(0, TOP_RELEASE, $urandom);
        /*verilator unroll_disable*/
        for (int i = 0; i < io_next; i++) begin
            if (io_aborted[i]) begin
                if (io_last_itt[i] >= 0 && itt_owner[io_last_itt[i]] == i)
                    itt_owner[io_last_itt[i]] = -1;
                io_outstanding[i] = 0;
            end
        end
        target_busy[6]    = 0;
        target_ncq_out[6] = 0;
        expect_status(32'h0, 32'h0300_0000);

        // the released tags are usable
        ids = {};
        /*verilator unroll_disable*/
        for (int i = 0; i < 45; i++)
            ids.push_back(issue(5 + i % 3));
        foreach (ids[i])
            wait_io(ids[i], 8000);
        background_on = 0;
        wait_all_done(20000);
    endtask

    // =======================================================================
    // tags_full: all 256 ITTs in use
    // =======================================================================

    // release the oldest held answer of one target, optionally as BUSY
    task automatic release_one(input int target, input bit busy);
        foreach (held_frames[i]) begin
            if (held_frames[i].target == target && held_frames[i].kind == KIND_RESPONSE) begin
                InboundFrame frame;
                frame = held_frames[i];
                held_frames.delete(i);
                if (busy) begin
                    frame.busy = 1;
                    io_busy_planned[frame.io]++;
                end
                frame.due = cycle;
                pending_frames.push_back(frame);
                return;
            end
        end
        fail($sformatf("no held answer of target %0d", target));
    endtask

    // release the held answer to the command that carries one ITT
    task automatic release_itt(input int itt);
        foreach (held_frames[i]) begin
            if (held_frames[i].kind == KIND_RESPONSE && held_frames[i].itt == itt) begin
                InboundFrame frame;
                frame = held_frames[i];
                held_frames.delete(i);
                frame.due = cycle;
                pending_frames.push_back(frame);
                return;
            end
        end
        fail($sformatf("no held answer on ITT %h", itt));
    endtask

    // Seven requests of slice 0 wait behind one OPEN on phy 1 while the eighth
    // opens phy 0, all with the accept delayed: slice tags 0 to 7 in use.
    task automatic opening_states();
        int     ids[$];
        longint start;
        accept_delay = 320;
        /*verilator unroll_disable*/
        for (int i = 0; i < 7; i++)
            ids.push_back(issue(1));
        start = cycle;
        while (io_state[ids[6]] != IO_ACCEPTED) begin
            if (cycle - start > 400)
                fail("opening-state descriptors not taken");
            wait_cycles(1);
        end
        wait_cycles(QUEUE_LATENCY + 8);
        ids.push_back(issue(0));
        while (opens_to[0] == 0) begin
            if (cycle - start > 800)
                fail("no OPEN on phy 0 for the eighth request");
            wait_cycles(1);
        end
        accept_delay = 2;
        expect_tag_state(0, 0, tag_state_word(1, 1'b0, 0, 1, 0, 0, 0, TAG_OPENING));
        expect_tag_state(0, 3, tag_state_word(1, 1'b0, 0, 1, 0, 0, 0, TAG_QUEUED));
        expect_tag_state(0, 7, tag_state_word(0, 1'b0, 0, 0, 0, 0, 0, TAG_OPENING));
        ring_read_expect(1, SLICE_TAG_HI, 32'h0, 32'hFFFF_FFFF);
        foreach (ids[i])
            wait_io(ids[i], 4000);
    endtask

    bit tag_fetch_on   = 0;
    bit tag_fetch_busy = 0;
    int reserved_itt[2];

    task automatic test_tags_full();
        longint      sent_before;
        int          reserved[$];
        InboundFrame kept[$];
        watchdog_limit = 60000;
        response_delay = 8;
        basic_setup(1);
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            define_target(p, 0, 8'(1 << p), 1);
        opening_states();
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            target_hold[p] = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 300; i++)
            void'(issue(i % 8));
        wait_outstanding(256, 20000);
        sent_before = commands_sent;
        wait_cycles(300);
        if (commands_sent != sent_before || outstanding_count() != 256)
            fail($sformatf("commands sent with every ITT in use (%0d outstanding)", outstanding_count()));
        expect_status(32'd128, 32'h0000_01FF);

        // per-tag state of delivered commands, on both phys of every slice
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
            int picked;
            picked = 0;
            /*verilator unroll_disable*/
            for (int slot = 5 + 9 * s; slot < 64 && picked < 2; slot += 13) begin
                int itt;
                itt = 64 * s + slot;
                if (itt_owner[itt] >= 0 && delivered_word(itt) != 32'h0) begin
                    expect_tag_state(s, slot, delivered_word(itt));
                    picked++;
                end
            end
            ring_read_expect(1 + s, SLICE_TAG_HI, 32'h0, 32'hFFFF_FFFF);
        end

        // one freed ITT of slice 0: exactly one command, the next after another response
        release_one(0, 0);
        wait_cycles(300);
        if (commands_sent != sent_before + 1)
            fail($sformatf("%0d commands after one ITT was freed", commands_sent - sent_before));
        release_one(1, 0);
        wait_cycles(300);
        if (commands_sent != sent_before + 2)
            fail($sformatf("%0d commands after two ITTs were freed", commands_sent - sent_before));

        // a BUSY answer retried while its ITT goes to a waiting request
        release_one(0, 1);
        wait_cycles(300);
        if (commands_sent != sent_before + 3)
            fail($sformatf("%0d commands after three ITTs were freed", commands_sent - sent_before));
        release_one(1, 0);
        wait_cycles(300);

        // slice 3 gets back two ITTs from its two phys in one cycle: two waiting
        // requests are granted, the second from the last free ITT
        begin
            InboundFrame pair[2];
            longint      sent;
            pair[0] = null;
            pair[1] = null;
            foreach (held_frames[i]) begin
                int phy;
                int slot;
                phy  = held_frames[i].command_phy;
                slot = held_frames[i].itt - 192;
                if (held_frames[i].kind == KIND_RESPONSE && phy >= 6 && slot >= 40 && slot < 44
                    && pair[phy - 6] == null && (pair[7 - phy] == null || (pair[7 - phy].itt - 192) / 2 != slot / 2))
                    pair[phy - 6] = held_frames[i];
            end
            if (pair[0] == null || pair[1] == null)
                fail("no held answers of slice 3 on ITTs 40 to 43 of both phys");
            foreach (pair[k])
                foreach (held_frames[j])
                    if (held_frames[j] == pair[k]) begin
                        held_frames.delete(j);
                        break;
                    end
            sent = commands_sent;
            foreach (pair[k]) begin
                pair[k].burst = 1;
                pair[k].due   = cycle;
                pending_frames.push_back(pair[k]);
            end
            fire_burst(2, 0);
            wait_cycles(300);
            if (commands_sent != sent + 2)
                fail($sformatf("%0d commands after two ITTs of slice 3 were freed together", commands_sent - sent));
        end

        // The host takes no completion and the completion FIFO fills, so the one ITT
        // freed in slice 2, its highest held, stays owed its completion while a request
        // of the slice takes it. The request must carry that ITT, the only free one.
        // Eighteen answers of three slices fill the FIFO and leave at most two records
        // of a slice waiting, below the level at which the top holds every record back.
        begin
            int     fill[$];
            int     upper;
            int     commands_before;
            longint start;
            fill = '{0, 1, 2, 3, 6, 7};
            cpl_ready_percent = 0;
            /*verilator unroll_disable*/
            for (int i = 0; i < 18; i++)
                release_one(fill[i % fill.size()], 0);
            wait_cycles(200);
            if (!host_cpl_valid)
                fail("no completion waits while the host takes none");
            upper = -1;
            foreach (held_frames[i])
                if (held_frames[i].kind == KIND_RESPONSE && held_frames[i].itt / 64 == 2
                    && held_frames[i].itt > upper)
                    upper = held_frames[i].itt;
            if (upper < 128 + 48)
                fail("no held answer on the upper ITTs of slice 2");
            commands_before = slice_commands[2];
            release_itt(upper);
            wait_cycles(100);
            cpl_ready_percent = 100;
            start = cycle;
            while (slice_commands[2] == commands_before) begin
                if (cycle - start > 2000)
                    fail($sformatf("no command on slice 2 after its ITT %h was freed", upper));
                wait_cycles(4);
            end
            wait_cycles(100);
            if (slice_commands[2] != commands_before + 1 || slice_last_itt[2] != upper)
                fail($sformatf("%0d commands on slice 2, the last with ITT %h, after only ITT %h was freed",
                               slice_commands[2] - commands_before, slice_last_itt[2], upper));
        end

        // two answers of slice 0, one a phy, stay held while the rest return
        foreach (held_frames[i]) begin
            int phy;
            phy = held_frames[i].command_phy;
            if (held_frames[i].kind == KIND_RESPONSE && phy < 2 && reserved.size() == phy
                && io_frames[held_frames[i].io] == 1) begin
                reserved.push_back(held_frames[i].io);
                reserved_itt[phy] = held_frames[i].itt;
            end
        end
        if (reserved.size() != 2)
            fail("no held answers on both phys of slice 0");
        foreach (held_frames[i]) begin
            if (held_frames[i].io == reserved[0] || held_frames[i].io == reserved[1])
                kept.push_back(held_frames[i]);
        end
        foreach (kept[i])
            foreach (held_frames[j])
                if (held_frames[j] == kept[i]) begin
                    held_frames.delete(j);
                    break;
                end

        // responses in random order, a few at a time, while the two held tags are
        // fetched in turn: a fetch that a retire crowds out would show the other one
        /*verilator unroll_disable*/
        for (int p = 0; p < phy_count; p++)
            target_hold[p] = 0;
        tag_fetch_on   = 1;
        tag_fetch_busy = 1;
        fork
            begin
                while (tag_fetch_on) begin
                    expect_tag_state(0, reserved_itt[0] % 64, delivered_word(reserved_itt[0]));
                    expect_tag_state(0, reserved_itt[1] % 64, delivered_word(reserved_itt[1]));
                end
                tag_fetch_busy = 0;
            end
        join_none
        while (held_frames.size() > 0) begin
            int pick;
            pick = $urandom_range(0, held_frames.size() - 1);
            held_frames[pick].due = cycle;
            pending_frames.push_back(held_frames[pick]);
            held_frames.delete(pick);
            wait_cycles($urandom_range(0, 6));
        end
        while (in_flight() > 2)
            wait_cycles(16);
        tag_fetch_on = 0;
        while (tag_fetch_busy)
            wait_ring(1);
        foreach (kept[i]) begin
            kept[i].due = cycle;
            pending_frames.push_back(kept[i]);
        end
        wait_all_done(20000);

        // retired tags read zero
        expect_tag_state(0, reserved_itt[0] % 64, 32'h0);
        expect_tag_state(0, reserved_itt[1] % 64, 32'h0);
        wait_ring(32);
        expect_status(32'd0, 32'h0000_01FF);
    endtask

    // =======================================================================
    // stp_bsy: queued STP commands with the drive enforcing BSY
    // =======================================================================

    task automatic test_stp_bsy();
        int list[$];
        watchdog_limit = 80000;
        response_delay = 30;
        rx_gap_percent = 15;
        basic_setup(1);
        define_target(0, 1, 8'h03, 16);
        define_target(1, 1, 8'h30, 8);
        define_target(2, 1, 8'h0C, 32);
        define_target(3, 1, 8'hC1, 5);
        define_target(4, 1, 8'h18, 8);
        target_answer_mode[4] = ANSWER_OTHER;
        target_answer_mode[0] = ANSWER_OTHER;
        target_answer_mode[1] = ANSWER_ANY;
        target_answer_mode[2] = ANSWER_SAME;
        target_answer_mode[3] = ANSWER_OTHER;
        target_delay[1] = 6;
        target_delay[2] = 60;
        list = '{0, 1, 2, 3, 4};
        /*verilator unroll_disable*/
        for (int i = 0; i < 200; i++) begin
            int id;
            while (in_flight() >= 40)
                wait_cycles(4);
            id = new_io(list[$urandom_range(0, 4)], 0);
            if (i % 23 == 5)
                io_naks_left[id] = 1;
            submit(id);
        end
        wait_all_done(30000);
        if (d2h_elsewhere < 10)
            fail($sformatf("only %0d BSY clears on another phy", d2h_elsewhere));

        // Two drives homed on phy 3 are busy at once while both have commands
        // queued, and eight commands to one drive on phy 6 fill the OPEN slots
        // of slice 3. The drives clear BSY late, so a command released early is
        // sent to a busy drive.
        define_target(5, 1, 8'h88, 8);
        define_target(6, 1, 8'h40, 32);
        target_answer_mode[5] = ANSWER_OTHER;
        /*verilator unroll_disable*/
        for (int t = 4; t <= 6; t++) begin
            target_bsy_delay[t] = 40;
            target_delay[t]     = 60;
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++) begin
            if (i < 6)
                void'(issue(4 + i % 2));
            void'(issue(6));
        end
        wait_all_done(30000);

        // every STP command has been matched, so the tags it used read zero
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
            /*verilator unroll_disable*/
            for (int i = io_next - 1; i >= 0; i--) begin
                if (io_state[i] == IO_COMPLETED && io_cpl_itt[i] / 64 == s) begin
                    expect_tag_state(s, io_cpl_itt[i] % 64, 32'h0);
                    break;
                end
            end
        end
    endtask

    // =======================================================================
    // errors: link failures, retries, sense, NCQ error, back-pressure
    // =======================================================================

    task automatic one_io(input int target, input int naks, input int busy, input logic [7:0] status,
                          input int sense_words, input logic [7:0] response_code);
        int id;
        id = new_io(target, $urandom_range(0, 255));
        io_naks_left[id]     = naks;
        io_busy_left[id]     = busy;
        io_sense_words[id]   = sense_words;
        io_response_code[id] = response_code;
        if (status != 8'hFF)
            io_status[id] = status;
        submit(id);
        wait_io(id, 10000);
    endtask

    task automatic inject_frame(input int target, input int phy, input logic [31:0] words[$],
                                input int frame_type, input int kind);
        InboundFrame frame;
        frame            = make_frame(target, kind, phy);
        frame.words      = words;
        frame.frame_type = frame_type;
        frame.due        = cycle;
        pending_frames.push_back(frame);
        while (pending_frames.size() > 0 || rx_active[phy])
            wait_cycles(4);
    endtask

    task automatic test_errors();
        int          ids[$];
        int          list[$];
        logic [31:0] words[$];
        logic [31:0] sense[$];
        logic [31:0] value;
        watchdog_limit = 150000;
        response_delay = 16;
        basic_setup(1);
        define_target(0, 0, 8'h01, 1);
        define_target(1, 0, 8'h02, 1);
        define_target(2, 0, 8'h0C, 1);
        define_target(3, 0, 8'h08, 1);
        define_target(10, 0, 8'h01, 1);
        define_target(11, 0, 8'h02, 1);
        define_target(12, 0, 8'h04, 1);
        define_target(13, 0, 8'h08, 1);
        define_target(14, 0, 8'h40, 1);
        define_target(15, 0, 8'h10, 1);
        define_target(20, 1, 8'h20, 8);
        define_target(21, 1, 8'h40, 4);
        target_policy[10] = POLICY_REJECT_ABSENT;
        target_policy[11] = POLICY_REJECT_RETRY;
        target_policy[12] = POLICY_REJECT_FIRST;
        target_policy[13] = POLICY_TIMEOUT;
        target_policy[14] = POLICY_REJECT_ABSENT;
        target_policy[15] = POLICY_REJECT_RETRY;
        ring_write(0, TOP_CONFIG, 32'd2);
        top_config_ring = 32'd2;
        ring_write(1, SLICE_CONFIG, 32'd2);
        slice_config_ring[0] = 32'd2;
        ring_write(3, SLICE_CONFIG, 32'd2);
        slice_config_ring[2] = 32'd2;

        // OPEN outcomes
        one_io(10, 0, 0, 8'hFF, 0, 8'h00);
        one_io(10, 0, 0, 8'hFF, 0, 8'h00);
        opens_to[11] = 0;
        one_io(11, 0, 0, 8'hFF, 0, 8'h00);
        if (opens_to[11] != 3 * 3)
            fail($sformatf("%0d OPENs for a request rejected every time, expected 9", opens_to[11]));
        target_reject_left[12] = 3;
        one_io(12, 0, 0, 8'hFF, 0, 8'h00);
        target_reject_left[12] = 10;
        one_io(12, 0, 0, 8'hFF, 0, 8'h00);
        one_io(13, 0, 0, 8'hFF, 0, 8'h00);

        // several OPEN slots of one slice fail at once, and two requests count their own rejects
        ids = {};
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++)
            ids.push_back(issue(14));
        opens_to[15] = 0;
        ids.push_back(issue(15));
        ids.push_back(issue(15));
        foreach (ids[i])
            wait_io(ids[i], 8000);
        if (opens_to[15] != 2 * 3 * 3)
            fail($sformatf("%0d OPENs for two requests rejected every time, expected 18", opens_to[15]));

        // Twelve requests rejected every time pass through every OPEN slot of slice 2,
        // and each still counts its own rejects
        define_target(18, 0, 8'h30, 1);
        target_policy[18] = POLICY_REJECT_RETRY;
        opens_to[18] = 0;
        ids = {};
        /*verilator unroll_disable*/
        for (int i = 0; i < 12; i++)
            ids.push_back(issue(18));
        foreach (ids[i])
            wait_io(ids[i], 8000);
        if (opens_to[18] != 12 * 3 * 3)
            fail($sformatf("%0d OPENs for twelve requests rejected every time, expected 108", opens_to[18]));

        // NAK and retry, the ITT taken again at once by the next I/O
        ids = {};
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) begin
            int id;
            id = new_io(i % 2, $urandom_range(0, 255));
            io_naks_left[id] = (i == 0) ? 1 : (i == 2) ? 2 : 0;
            submit(id);
            ids.push_back(id);
        end
        foreach (ids[i])
            wait_io(ids[i], 8000);
        one_io(0, 3, 0, 8'hFF, 0, 8'h00);

        // SCSI status, retried statuses and response codes
        one_io(1, 0, 1, 8'hFF, 0, 8'h00);
        one_io(1, 0, 3, 8'hFF, 0, 8'h00);
        one_io(2, 0, 0, SCSI_TASK_SET_FULL, 0, 8'h00);
        one_io(2, 0, 0, 8'h18, 0, 8'h00);
        one_io(0, 0, 0, SCSI_GOOD, 0, 8'h04);
        one_io(0, 0, 0, SCSI_GOOD, 0, 8'h08);
        one_io(0, 0, 0, SCSI_CHECK_CONDITION, 0, 8'h00);

        // CHECK CONDITION with sense data, read and released over the ring
        one_io(0, 0, 0, SCSI_CHECK_CONDITION, 5, 8'h00);
        one_io(2, 0, 0, SCSI_CHECK_CONDITION, 40, 8'h00);
        one_io(1, 0, 0, SCSI_CHECK_CONDITION, 18, 8'h00);
        check_sense_entries();
        ids = {};
        /*verilator unroll_disable*/
        for (int i = 0; i < 12; i++) begin
            int id;
            id = new_io(i % 3, 1);
            io_status[id]      = SCSI_CHECK_CONDITION;
            io_sense_words[id] = 1 + i;
            submit(id);
            ids.push_back(id);
        end
        foreach (ids[i])
            wait_io(ids[i], 12000);
        check_sense_entries();

        // one entry read while long sense frames are written on both phys of its slice
        begin
            sense_check_t kept;
            one_io(0, 0, 0, SCSI_CHECK_CONDITION, 30, 8'h00);
            kept = sense_checks.pop_front();
            ids  = {};
            target_hold[0] = 1;
            target_hold[1] = 1;
            /*verilator unroll_disable*/
            for (int i = 0; i < 4; i++) begin
                int id;
                id = new_io(i % 2, 4);
                io_status[id]      = SCSI_CHECK_CONDITION;
                io_sense_words[id] = 20;
                submit(id);
                ids.push_back(id);
            end
            foreach (ids[i])
                while (!io_outstanding[ids[i]])
                    wait_cycles(8);
            target_hold[0] = 0;
            target_hold[1] = 0;
            release_held(0);
            release_held(1);
            read_sense_entry(kept, 2, 5);
            foreach (ids[i])
                wait_io(ids[i], 6000);
            sense_checks.push_front(kept);
            while (sense_checks.size() > 0) begin
                sense_check_t check;
                check = sense_checks.pop_front();
                ring_write(1 + check.slice, SLICE_SENSE_FREE, 32'(check.entry));
                sense_entry_held[check.slice][check.entry] = 0;
            end
        end

        // nine sense answers on one slice: the ninth waits for a release
        ids = {};
        /*verilator unroll_disable*/
        for (int i = 0; i < 9; i++) begin
            int id;
            id = new_io(0, 3);
            io_status[id]      = SCSI_CHECK_CONDITION;
            io_sense_words[id] = 2 + i;
            submit(id);
            ids.push_back(id);
        end
        begin
            int done;
            int last;
            int still;
            last  = -1;
            still = 0;
            done  = 0;
            while (still < 600) begin
                done = 0;
                foreach (ids[i])
                    if (io_state[ids[i]] == IO_COMPLETED)
                        done++;
                still = (done == last) ? still + 8 : 0;
                last  = done;
                wait_cycles(8);
            end
            if (done > 8 || done < 7)
                fail($sformatf("%0d of 9 sense answers completed with no entry released", done));
            if (phy_rx_ready[0])
                fail("phy 0 ready with every sense entry held");
        end

        // a tenth waits too; two entries released by frames back to back let two answers in
        begin
            int           id;
            int           done;
            int           done_before;
            longint       start;
            sense_check_t first;
            sense_check_t second;
            id = new_io(0, 3);
            io_status[id]      = SCSI_CHECK_CONDITION;
            io_sense_words[id] = 2;
            submit(id);
            ids.push_back(id);
            wait_cycles(100);
            done_before = 0;
            foreach (ids[i])
                if (io_state[ids[i]] == IO_COMPLETED)
                    done_before++;
            first  = sense_checks.pop_front();
            second = sense_checks.pop_front();
            read_sense_entry(first, 0, 31);
            read_sense_entry(second, 0, 31);
            ring_write_pair(1 + first.slice, SLICE_SENSE_FREE, 32'(first.entry), SLICE_SENSE_FREE,
                            32'(second.entry));
            sense_entry_held[first.slice][first.entry]   = 0;
            sense_entry_held[second.slice][second.entry] = 0;
            start = cycle;
            do begin
                if (cycle - start > 1500)
                    fail($sformatf("%0d sense answers completed after two entries were released, expected 2",
                                   done - done_before));
                wait_cycles(8);
                done = 0;
                foreach (ids[i])
                    if (io_state[ids[i]] == IO_COMPLETED)
                        done++;
            end while (done < done_before + 2);
        end
        check_sense_entries();
        foreach (ids[i])
            wait_io(ids[i], 6000);
        check_sense_entries();

        // CRC errors on inbound frames: dropped, counted, answered again
        /*verilator unroll_disable*/
        for (int i = 0; i < 3; i++) begin
            int id;
            id = new_io(i % 2, 2);
            io_corrupt_first[id] = 1;
            submit(id);
            wait_io(id, 8000);
        end
        begin
            int id;
            id = new_io(20, 0);
            io_corrupt_first[id] = 1;
            submit(id);
            wait_io(id, 8000);
        end

        // frames the slice drops: DATA frame, type 3 frame, RESPONSE with a wide TAG
        words = {32'h0100_0000 | slice_address[0][23:0], 32'h0, 32'h0, 32'h0, 32'h0012_FFFF, 32'h0,
                 32'hDEAD_BEEF};
        words.push_back(frame_crc(words));
        inject_frame(0, 0, words, TYPE_SSP, KIND_OTHER);
        words = {32'h1234_5678, 32'h9ABC_DEF0};
        words.push_back(frame_crc(words));
        inject_frame(1, 1, words, 3, KIND_OTHER);
        sense = {};
        response_frame(words, 8'h21, SCSI_GOOD, sense, 8'h00, slice_address[1], targets[2].address);
        words[4][31:24] = 8'h01;
        words[$] = frame_crc(words[0:words.size() - 2]);
        inject_frame(2, 2, words, TYPE_SSP, KIND_OTHER);

        // RESPONSE for an ITT nobody awaits: dropped and counted by the top
        response_frame(words, 8'h3E, SCSI_GOOD, sense, 8'h00, slice_address[0], targets[0].address);
        inject_frame(0, 0, words, TYPE_SSP, KIND_STRAY);
        dropped_records_sent++;
        wait_cycles(40);

        // NCQ error: commands of the target failed, target halted, then released
        ids = {};
        target_hold[20] = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++)
            ids.push_back(issue(20));
        foreach (ids[i])
            while (!io_outstanding[ids[i]])
                wait_cycles(8);
        wait_cycles(40);
        drop_held(20);
        foreach (ids[i]) begin
            io_ncq_error[ids[i]]  = 1;
            io_ncq_status[ids[i]] = ATA_STATUS_ERROR;
        end
        begin
            InboundFrame frame;
            frame         = make_frame(20, KIND_SDB, 5);
            frame.status  = ATA_STATUS_ERROR;
            frame.error   = ATA_ERROR_ABORT;
            frame.sactive = 32'h0;
            frame.due     = cycle;
            pending_frames.push_back(frame);
        end
        foreach (ids[i])
            wait_io(ids[i], 4000);
        target_hold[20]       = 0;
        targets[20].halted    = 1;
        target_ncq_out[20]    = 0;
        target_busy[20]       = 0;
        expect_status(32'h0200_0000, 32'h0200_0000);
        one_io(20, 0, 0, 8'hFF, 0, 8'h00);
        ring_write(0, TOP_RELEASE, 32'h0);
        expect_status(32'h0, 32'h0200_0000);
        write_target(20);
        /*verilator unroll_disable*/
        for (int i = 0; i < 3; i++)
            one_io(20, 0, 0, 8'hFF, 0, 8'h00);

        // A request rejected from the last OPEN slot of slice 3: nine requests on phy 7
        // wait for a late accept in the slots below it
        define_target(16, 0, 8'h80, 1);
        define_target(17, 1, 8'h40, 4);
        ids = {};
        accept_delay = 200;
        /*verilator unroll_disable*/
        for (int i = 0; i < 9; i++)
            ids.push_back(issue(16));
        begin
            longint start;
            int     opens_before;
            start = cycle;
            while (io_state[ids[8]] != IO_ACCEPTED) begin
                if (cycle - start > 400)
                    fail("descriptors for the OPEN slots of slice 3 not taken");
                wait_cycles(1);
            end
            wait_cycles(QUEUE_LATENCY + 8);
            opens_before = opens_to[14];
            ids.push_back(issue(14));
            while (opens_to[14] == opens_before) begin
                if (cycle - start > 1200)
                    fail("no OPEN on phy 6 for the request in the last OPEN slot");
                wait_cycles(1);
            end
        end
        accept_delay = 2;
        foreach (ids[i])
            wait_io(ids[i], 4000);

        // NCQ error of an STP target on phy 6 while SSP commands on phy 7 hold slice
        // tags 0 to 58 of slice 3, so the failed commands hold ITTs FBh to FEh
        begin
            int stp_ids[$];
            int itt_seen;
            target_hold[16] = 1;
            target_hold[17] = 1;
            ids = {};
            /*verilator unroll_disable*/
            for (int i = 0; i < 59; i++)
                ids.push_back(issue(16));
            foreach (ids[i])
                while (!io_outstanding[ids[i]])
                    wait_cycles(8);
            /*verilator unroll_disable*/
            for (int i = 0; i < 4; i++)
                stp_ids.push_back(issue(17));
            foreach (stp_ids[i])
                while (!io_outstanding[stp_ids[i]])
                    wait_cycles(8);
            wait_cycles(40);
            drop_held(17);
            foreach (stp_ids[i]) begin
                io_ncq_error[stp_ids[i]]  = 1;
                io_ncq_status[stp_ids[i]] = ATA_STATUS_ERROR;
            end
            begin
                InboundFrame frame;
                frame         = make_frame(17, KIND_SDB, 6);
                frame.status  = ATA_STATUS_ERROR;
                frame.error   = ATA_ERROR_ABORT;
                frame.sactive = 32'h0;
                frame.due     = cycle;
                pending_frames.push_back(frame);
            end
            itt_seen = 0;
            foreach (stp_ids[i]) begin
                wait_io(stp_ids[i], 4000);
                if (io_cpl_itt[stp_ids[i]] < 8'hFB || io_cpl_itt[stp_ids[i]] > 8'hFE)
                    fail($sformatf("STP I/O %0d failed with ITT %h, expected FBh to FEh", stp_ids[i],
                                   io_cpl_itt[stp_ids[i]]));
                itt_seen |= 1 << (io_cpl_itt[stp_ids[i]] - 8'hFB);
            end
            if (itt_seen != 4'hF)
                fail("the four failed STP commands did not hold four different ITTs");
            target_hold[17]    = 0;
            targets[17].halted = 1;
            target_ncq_out[17] = 0;
            target_busy[17]    = 0;
            ring_write(0, TOP_RELEASE, 32'h0);
            target_hold[16] = 0;
            release_held(16);
            foreach (ids[i])
                wait_io(ids[i], 4000);
        end

        // host back-pressure
        cpl_ready_percent = 20;
        list = '{0, 1, 2, 20, 21};
        run_traffic(list, 150, 40);
        wait_all_done(30000);
        cpl_ready_percent = 100;

        // completions held off while answers arrive on local phy 1 of two slices:
        // the records wait in the slices and none is lost
        cpl_ready_percent = 0;
        list = '{1, 3};
        run_traffic(list, 40, 40);
        wait_cycles(600);
        cpl_ready_percent = 100;
        wait_all_done(20000);

        // Status FIS records pass the record hold and take effect in the order of their
        // frames at the ports (Heideite-ITE ports, formats and registers, section 7.2).
        // The host takes no completion, so answers on phys 0 and 1 fill the top's queue
        // of slice 0 until the top holds records back and both phys stay not ready. An
        // SDB on phy 4 then arrives behind a held RESPONSE of that phy, and an SDB on
        // phy 3 frees its command 40 cycles ahead of an ERR SDB of the same drive on
        // phy 2. That command completes good, the other one with code 2, and every I/O
        // gets its completion (section 5.3).
        begin
            int          stp_ids[$];
            int          held_ids[$];
            int          good_tag;
            int          quiet;
            longint      start;
            InboundFrame frame;
            define_target(22, 1, 8'h0C, 4);
            define_target(23, 0, 8'h10, 1);
            define_target(24, 1, 8'h10, 4);
            target_hold[22] = 1;
            target_hold[23] = 1;
            target_hold[24] = 1;
            stp_ids.push_back(issue(22));
            stp_ids.push_back(issue(22));
            held_ids.push_back(issue(23));
            held_ids.push_back(issue(24));
            foreach (stp_ids[i])
                while (!io_outstanding[stp_ids[i]])
                    wait_cycles(8);
            foreach (held_ids[i])
                while (!io_outstanding[held_ids[i]])
                    wait_cycles(8);
            wait_cycles(40);
            drop_held(22);
            good_tag = -1;
            /*verilator unroll_disable*/
            for (int tag = 0; tag < 4; tag++)
                if (target_ncq_io[22][tag] == stp_ids[0])
                    good_tag = tag;
            if (good_tag < 0)
                fail("no NCQ tag held by the first command of target 22");

            cpl_ready_percent = 0;
            list = '{0, 1};
            run_traffic(list, 40, 48);
            start = cycle;
            quiet = 0;
            while (quiet < 32) begin
                if (cycle - start > 2000)
                    fail("answers on phys 0 and 1 not held back while the host takes no completion");
                quiet = (phy_rx_ready[1:0] == 2'b00) ? quiet + 1 : 0;
                wait_cycles(1);
            end

            // RESPONSE held at phy 4, then an SDB behind it
            start = cycle;
            release_held(23);
            while (!io_answered[held_ids[0]]) begin
                if (cycle - start > 400)
                    fail("held RESPONSE not delivered on phy 4");
                wait_cycles(1);
            end
            wait_cycles(20);
            release_held(24);
            while (!io_answered[held_ids[1]]) begin
                if (cycle - start > 800)
                    fail("SDB not delivered on phy 4");
                wait_cycles(1);
            end

            // SDB on phy 3, then the drive's ERR on phy 2
            frame         = make_frame(22, KIND_SDB, 3);
            frame.sactive = 32'h1 << good_tag;
            frame.due     = cycle;
            pending_frames.push_back(frame);
            while (!io_answered[stp_ids[0]]) begin
                if (cycle - start > 1200)
                    fail("SDB not delivered on phy 3");
                wait_cycles(1);
            end
            wait_cycles(40);
            io_ncq_error[stp_ids[1]]  = 1;
            io_ncq_status[stp_ids[1]] = ATA_STATUS_ERROR;
            frame           = make_frame(22, KIND_SDB, 2);
            frame.status    = ATA_STATUS_ERROR;
            frame.error     = ATA_ERROR_ABORT;
            frame.sactive   = 32'h0;
            frame.due       = cycle;
            frame.delivered = -1;
            pending_frames.push_back(frame);
            while (frame.delivered < 0) begin
                if (cycle - start > 1600)
                    fail("ERR SDB not delivered on phy 2");
                wait_cycles(1);
            end
            wait_cycles(100);
            cpl_ready_percent = 100;
            wait_all_done(20000);
            target_hold[22]    = 0;
            target_hold[23]    = 0;
            target_hold[24]    = 0;
            targets[22].halted = 1;
            target_ncq_out[22] = 0;
            target_busy[22]    = 0;
            ring_write(0, TOP_RELEASE, 32'h0);
        end

        // counters
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++)
            ring_read_expect(1 + s, SLICE_COUNTERS,
                             {8'h00, 8'(open_rejects_sent[s]), 8'(dropped_frames_sent[s]),
                              8'(crc_errors_sent[s])}, 32'hFFFF_FFFF);
        expect_status({8'h00, 8'(dropped_records_sent), 16'h0000}, 32'h00FF_0000);

        // Sense data of the largest stored length (120 bytes) on both phys of slice 0 at a
        // dword a cycle, while SENSE_ADDR fetches of another entry of that slice cross the ring
        begin
            sense_check_t kept;
            one_io(0, 0, 0, SCSI_CHECK_CONDITION, 4, 8'h00);
            kept = sense_checks.pop_front();
            ids  = {};
            target_hold[0] = 1;
            target_hold[1] = 1;
            /*verilator unroll_disable*/
            for (int i = 0; i < 4; i++) begin
                int id;
                id = new_io(i % 2, 6);
                io_status[id]      = SCSI_CHECK_CONDITION;
                io_sense_words[id] = 30;
                submit(id);
                ids.push_back(id);
            end
            foreach (ids[i])
                while (!io_outstanding[ids[i]])
                    wait_cycles(8);
            target_hold[0] = 0;
            target_hold[1] = 0;
            release_held(0);
            release_held(1);
            while (pending_frames.size() > 0 || rx_active[0] || rx_active[1])
                read_sense_entry(kept, 0, 5);
            foreach (ids[i])
                wait_io(ids[i], 6000);
            sense_checks.push_front(kept);
            check_sense_entries();
        end
    endtask

    // =======================================================================
    // scan_mbist: every scan chain, then memory BIST
    // =======================================================================

    task automatic run_mbist(input string what);
        longint start;
        @(negedge clk);
        mbist_start = 1'b1;
        start = cycle;
        wait_cycles(4);
        while (!mbist_done) begin
            if (host_desc_ready)
                fail("host_desc_ready high while MBIST runs");
            if (cycle - start > 40000)
                fail($sformatf("MBIST (%s) not done", what));
            wait_cycles(1);
        end
        $display("ite_tb: MBIST (%s) done after %0d cycles", what, cycle - start);
        if (mbist_fail)
            fail($sformatf("MBIST (%s) reports a fault", what));
        wait_ring(32);
        ring_read_expect(0, TOP_MBIST, 32'h1, 32'hFFFF_FFFF);
        ring_read_expect(1, SLICE_MBIST, 32'h1, 32'hFFFF_FFFF);
        wait_cycles(20);
        if (!mbist_done || mbist_fail)
            fail("MBIST done did not stay high");
        mbist_start = 1'b0;
        wait_cycles(8);
        if (mbist_done || mbist_fail)
            fail("MBIST done did not clear after start fell");
    endtask

    // Chain state is kept per chain in the module: the two domains shift at once
    localparam int SCAN_PATTERN = 256;

    logic [SCAN_PATTERN-1:0] scan_pattern[10];
    logic [SCAN_PATTERN-1:0] scan_window[10];
    int                      scan_length[10];

    // A random pattern, its first bit set, is shifted in from the first cycle, and the
    // chain length is the delay after which the last SCAN_PATTERN bits out equal it.
    // The chain's earlier content comes out first and matches only by chance, with a
    // probability of 2^-255, so no flush is needed. Ones follow the pattern, so every
    // chain is full of ones when the last length is found.
    task automatic shift_chains(input bit ring_domain);
        // a chain is reported when its pattern has not returned within this length
        localparam int LIMIT = 16384;
        int done;
        /*verilator unroll_disable*/
        for (int c = ring_domain; c < 10; c += 2) begin
            scan_length[c] = -1;
            scan_window[c] = '0;
            /*verilator unroll_disable*/
            for (int w = 0; w < SCAN_PATTERN; w += 32)
                scan_pattern[c][w +: 32] = $urandom;
            scan_pattern[c][SCAN_PATTERN-1] = 1'b1;
        end
        done = 0;
        /*verilator unroll_disable*/
        for (int t = 0; t < LIMIT + SCAN_PATTERN && done < 5; t++) begin
            if (ring_domain) @(negedge ring_clk); else @(negedge clk);
            /*verilator unroll_disable*/
            for (int c = ring_domain; c < 10; c += 2) begin
                scan_window[c] = {scan_window[c][SCAN_PATTERN-2:0], scan_out[c]};
                if (scan_length[c] < 0 && t >= SCAN_PATTERN - 1 && scan_window[c] == scan_pattern[c]) begin
                    scan_length[c] = t - (SCAN_PATTERN - 1);
                    done++;
                end
                scan_in[c] = (t < SCAN_PATTERN) ? scan_pattern[c][SCAN_PATTERN - 1 - t] : 1'b1;
            end
        end
        /*verilator unroll_disable*/
        for (int c = ring_domain; c < 10; c += 2) begin
            $display("ite_tb: scan chain %0d length %0d", c, scan_length[c]);
            if (scan_length[c] < 1)
                scan_faults.push_back($sformatf("chain %0d: pattern of %0d bits not returned intact within %0d cycles",
                                                c, SCAN_PATTERN, LIMIT));
        end
    endtask

    string scan_faults[$];

    // The four slices are one design, so both resets leave their ring-domain chains
    // holding the same bits. Ones are shifted in first, so a register that the resets
    // miss in one slice unloads a one there. The reset pulse falls between two ring_clk
    // edges, since a missed register would otherwise shift in its neighbour's reset
    // value. The core clock runs slow meanwhile, because only the ring domain is unloaded.
    task automatic compare_slice_resets();
        localparam int MOST = 2048;
        logic [MOST-1:0] unload[4];
        int              length;
        length = scan_length[3];
        if (length < 1 || length > MOST)
            fail($sformatf("slice ring chain of %0d bits", length));
        clk_half  = 200.0;
        ring_half = 20.0;
        /*verilator unroll_disable*/
        for (int t = 0; t < length + 8; t++) begin
            @(negedge ring_clk);
            /*verilator unroll_disable*/
            for (int c = 3; c < 10; c += 2)
                scan_in[c] = 1'b1;
        end
        @(negedge ring_clk);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(ring_half / 2.0);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        /*verilator unroll_disable*/
        for (int t = 0; t < length; t++) begin
            /*verilator unroll_disable*/
            for (int k = 0; k < 4; k++) begin
                unload[k][t]       = scan_out[3 + 2 * k];
                scan_in[3 + 2 * k] = 1'b0;
            end
            @(negedge ring_clk);
        end
        /*verilator unroll_disable*/
        for (int k = 1; k < 4; k++) begin
            /*verilator unroll_disable*/
            for (int t = 0; t < length; t++)
                if (unload[k][t] !== unload[0][t])
                    fail($sformatf("slice %0d ring chain after reset: bit %0d from the output is %b, slice 0 has %b",
                                   k, t, unload[k][t], unload[0][t]));
        end
        clk_half = 20.0;
    endtask

    // After both resets and some functional cycles with no traffic, every slice must hold
    // the same state in its clk chain, since all leave reset alike and see the same inputs.
    // Every chain is full of ones beforehand, so the registers without a reset agree as
    // well. Slices 2 and 3 leave the reset isolated, with their requests aborted, so each
    // slice is compared with the other slice of its domain. The functional cycles cover
    // the reload of the held words and the announcement of the OPEN slots, and the ring
    // clock runs slow for the unload.
    task automatic compare_slice_idle();
        localparam int MOST        = 8192;
        localparam int IDLE_CYCLES = 64;
        logic [MOST-1:0] unload[4];
        int              length;
        length = scan_length[2];
        if (length < 1 || length > MOST)
            fail($sformatf("slice clk chain of %0d bits", length));
        ring_half = 10.0;
        @(negedge clk);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(clk_half / 2.0);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        @(negedge clk);
        scan_en = 1'b0;
        wait_cycles(IDLE_CYCLES);
        scan_en   = 1'b1;
        ring_half = 200.0;

        // ones refill every clk chain behind the unload
        /*verilator unroll_disable*/
        for (int t = 0; t < length; t++) begin
            /*verilator unroll_disable*/
            for (int k = 0; k < 4; k++) begin
                unload[k][t]       = scan_out[2 + 2 * k];
                scan_in[2 + 2 * k] = 1'b1;
            end
            scan_in[0] = 1'b1;
            @(negedge clk);
        end
        /*verilator unroll_disable*/
        for (int k = 1; k < 4; k += 2) begin
            /*verilator unroll_disable*/
            for (int t = 0; t < length; t++)
                if (unload[k][t] !== unload[k - 1][t])
                    fail($sformatf("slice %0d clk chain %0d cycles after reset: bit %0d from the output is %b, slice %0d has %b",
                                   k, IDLE_CYCLES, t, unload[k][t], k - 1, unload[k - 1][t]));
        end
    endtask

    // rst_n clears every clk chain's last register at once in test mode. Random bits
    // shift on until all five clk chain outputs show a one, and rst_n then falls between
    // two clock edges: each output must read zero before the next edge.
    task automatic check_chain_ends_reset();
        int waited;
        waited = 0;
        while (!(scan_out[0] && scan_out[2] && scan_out[4] && scan_out[6] && scan_out[8])) begin
            @(negedge clk);
            /*verilator unroll_disable*/
            for (int c = 0; c < 10; c += 2)
                scan_in[c] = 1'($urandom);
            waited++;
            if (waited > 4096)
                fail("clk chain outputs never showed ones together");
        end
        #(clk_half / 2.0);
        rst_n = 1'b0;
        #(clk_half / 4.0);
        /*verilator unroll_disable*/
        for (int c = 0; c < 10; c += 2)
            if (scan_out[c] !== 1'b0)
                fail($sformatf("clk chain %0d output %b while rst_n is low in test mode", c, scan_out[c]));
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic test_scan_mbist();
        watchdog_limit = 200000;

        // BIST of every SRAM with all four slices powered
        power_up_all();
        run_mbist("all slices");

        // scan shift at 25 MHz on both clocks
        @(negedge clk);
        test_mode = 1'b1;
        scan_en   = 1'b1;
        clk_half  = 20.0;
        ring_half = 20.0;
        fork
            shift_chains(0);
            begin
                // Once the ring chains are measured, their clock runs slow to save
                // simulation time. Nothing uses the ring domain until the reset comparison.
                shift_chains(1);
                ring_half = 200.0;
            end
        join
        foreach (scan_faults[i])
            $display("ite_tb: scan fault: %s", scan_faults[i]);
        if (scan_faults.size() > 0)
            fail($sformatf("%0d scan chains fail the flush, first: %s", scan_faults.size(), scan_faults[0]));
        /*verilator unroll_disable*/
        for (int c = 4; c < 10; c++)
            if (scan_length[c] != scan_length[c - 2])
                fail("slice scan chains differ in length");
        compare_slice_idle();
        check_chain_ends_reset();
        compare_slice_resets();
    endtask
