// ---------------------------------------------------------------------------
// poweroff_tb.sv : four-state power-off of slices 2 and 3
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef SLICE_SCOPE_2
`define SLICE_SCOPE_2 dut.g_slice[2].u_slice
`endif
`ifndef SLICE_SCOPE_3
`define SLICE_SCOPE_3 dut.g_slice[3].u_slice
`endif

`define PHYS_FROM_LINK_MODELS

module poweroff_tb;

    `include "ite_top_dut.svh"

    localparam int NODE_TOP    = 0;
    localparam int REG_ID      = 10'h000;
    localparam int REG_POWER   = 10'h002;
    localparam int REG_STATUS  = 10'h003;
    localparam int REG_INDEX   = 10'h005;
    localparam int REG_ADDR_LO = 10'h006;
    localparam int REG_ADDR_HI = 10'h007;
    localparam int REG_ATTR    = 10'h008;
    localparam int REG_SAS_LO  = 10'h002;
    localparam int REG_SAS_HI  = 10'h003;

    // =======================================================================
    // Clocks
    // =======================================================================

    initial begin
        clk = 1'b0;
        #1;
        forever #3.571 clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #4.3;
        forever #10.0 ring_clk = ~ring_clk;
    end

    // =======================================================================
    // Link responders, phy n answers for target n + 1
    // =======================================================================

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_link
            poweroff_link u_link (
                .clk      (clk),
                .tx_valid (phy_tx_valid[n]),
                .tx_ready (phy_tx_ready[n]),
                .tx_data  (phy_tx_data[32*n +: 32]),
                .tx_sof   (phy_tx_sof[n]),
                .tx_eof   (phy_tx_eof[n]),
                .tx_type  (phy_tx_type[2*n +: 2]),
                .close    (phy_close[n]),
                .rx_valid (phy_rx_valid[n]),
                .rx_ready (phy_rx_ready[n]),
                .rx_data  (phy_rx_data[32*n +: 32]),
                .rx_sof   (phy_rx_sof[n]),
                .rx_eof   (phy_rx_eof[n]),
                .rx_type  (phy_rx_type[2*n +: 2]),
                .ev_valid (phy_ev_valid[n]),
                .ev_code  (phy_ev_code[3*n +: 3])
            );
        end
    endgenerate

    function automatic int link_errors();
        return g_link[0].u_link.errors + g_link[1].u_link.errors + g_link[2].u_link.errors
             + g_link[3].u_link.errors + g_link[4].u_link.errors + g_link[5].u_link.errors
             + g_link[6].u_link.errors + g_link[7].u_link.errors;
    endfunction

    // =======================================================================
    // Ring master
    // =======================================================================

    int ring_failures;

    // One frame, then the spacing that lets a write cross into clk
    task automatic ring_access(input int op, input int node, input int address,
                               input logic [31:0] wdata, output logic [31:0] rdata, output bit ack);
        logic [15:0] header;
        int          waited;

        header = {op[1:0], node[2:0], 1'b0, address[9:0]};
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_first = 1'b1;
        ring_in_data  = header;
        @(negedge ring_clk);
        ring_in_first = 1'b0;
        ring_in_data  = wdata[31:16];
        @(negedge ring_clk);
        ring_in_data  = wdata[15:0];
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'h0;

        ack   = 1'b0;
        rdata = 32'hx;
        waited = 3;
        while (!(ring_out_valid === 1'b1 && ring_out_first === 1'b1) && waited < 24) begin
            @(negedge ring_clk);
            waited++;
        end
        if (waited < 24 && ring_out_data[9:0] == header[9:0] && ring_out_data[15:11] == header[15:11]) begin
            ack = ring_out_data[10];
            @(negedge ring_clk);
            rdata[31:16] = ring_out_data;
            @(negedge ring_clk);
            rdata[15:0] = ring_out_data;
            waited += 2;
        end
        while (waited < 20) begin
            @(negedge ring_clk);
            waited++;
        end
    endtask

    task automatic ring_write(input int node, input int address, input logic [31:0] wdata);
        logic [31:0] rdata;
        bit          ack;
        ring_access(2, node, address, wdata, rdata, ack);
        if (!ack) begin
            ring_failures++;
            $display("ERROR ring write node %0d address %03h not acknowledged at %0t", node, address, $time);
        end
    endtask

    task automatic ring_read(input int node, input int address, output logic [31:0] rdata);
        bit ack;
        ring_access(1, node, address, 32'h0, rdata, ack);
        if (!ack || $isunknown(rdata)) begin
            ring_failures++;
            $display("ERROR ring read node %0d address %03h: ack %0d data %h at %0t",
                     node, address, ack, rdata, $time);
        end
    endtask

    // =======================================================================
    // Host side
    // =======================================================================

    int          issued;
    int          completed;
    int          bad_completions;
    bit [255:0]  open_handles;
    int          phase_issued [4];
    int          phase_completed [4];
    int          phase_bad [4];
    int          phase;

    int refused;
    int phase_refused [4];
    int traffic_limit;

    task automatic send_descriptor(input int target);
        logic [31:0] handle;
        bit          accepted;
        bit          ready;
        int          waited;
        handle = issued;
        open_handles[handle[7:0]] = 1'b1;
        issued++;
        phase_issued[phase]++;

        @(negedge clk);
        host_desc_valid = 1'b1;
        host_desc_data  = '0;
        host_desc_data[7:0]    = target[7:0];
        host_desc_data[15:8]   = 8'd0;
        host_desc_data[23:16]  = 8'h88;
        host_desc_data[47:32]  = 16'd8;
        host_desc_data[95:64]  = 32'h0001_0000 + issued * 8;
        host_desc_data[127:96] = handle;
        waited = 0;
        while (!accepted && waited < traffic_limit) begin
            ready = (host_desc_ready === 1'b1);
            @(posedge clk);
            accepted = ready;
            waited++;
            @(negedge clk);
        end
        host_desc_valid = 1'b0;
        if (!accepted) begin
            refused++;
            phase_refused[phase]++;
            $display("ERROR descriptor for target %0d not taken in %0d cycles at %0t", target, traffic_limit, $time);
        end
    endtask

    always @(negedge clk) begin
        if (host_cpl_valid === 1'b1) begin
            logic [31:0] handle;
            logic [3:0]  code;
            handle = host_cpl_data[31:0];
            code   = host_cpl_data[43:40];
            if ($isunknown(host_cpl_data) || code != 4'd0 || handle >= 256 || !open_handles[handle[7:0]]) begin
                bad_completions++;
                phase_bad[phase]++;
                $display("ERROR completion %h: handle %0d code %0d at %0t", host_cpl_data, handle, code, $time);
            end else begin
                open_handles[handle[7:0]] = 1'b0;
            end
            completed++;
            phase_completed[phase]++;
        end
    end

    function automatic bit phase_good(input int index);
        return phase_issued[index] > 0 && phase_refused[index] == 0
            && phase_completed[index] == phase_issued[index] && phase_bad[index] == 0;
    endfunction

    task automatic wait_completions(input int limit_cycles);
        int cycles;
        cycles = 0;
        while (completed < issued && cycles < limit_cycles) begin
            @(negedge clk);
            cycles++;
        end
    endtask

    // =======================================================================
    // Power-off watch
    // =======================================================================
    // While slices 2 and 3 are forced unknown, their clamped ports must read
    // the clamp value and every control output must stay known.

    bit watching;
    int clamp_violations;
    int unknown_outputs;

    always @(negedge clk) begin
        if (watching) begin
            if (phy_tx_valid[7:4] !== 4'h0 || phy_tx_sof[7:4] !== 4'h0 || phy_tx_eof[7:4] !== 4'h0
                || phy_tx_type[15:8] !== 8'h0 || phy_tx_data[255:128] !== 128'h0
                || phy_close[7:4] !== 4'h0 || phy_rx_ready[7:4] !== 4'h0 || scan_out[9:6] !== 4'h0) begin
                if (clamp_violations == 0)
                    $display("ERROR phys 4 to 7 not clamped to 0 at %0t", $time);
                clamp_violations++;
            end
            // Reduction XOR: Icarus reports every concatenation as unknown to $isunknown
            if ((^{host_desc_ready, host_cpl_valid, phy_tx_valid, phy_tx_sof, phy_tx_eof,
                   phy_close, phy_rx_ready, mbist_done, mbist_fail}) === 1'bx) begin
                if (unknown_outputs == 0)
                    $display("ERROR control output unknown at %0t: desc_ready %b cpl_valid %b tx_valid %b sof %b eof %b close %b rx_ready %b mbist %b%b",
                             $time, host_desc_ready, host_cpl_valid, phy_tx_valid, phy_tx_sof, phy_tx_eof,
                             phy_close, phy_rx_ready, mbist_done, mbist_fail);
                unknown_outputs++;
            end
        end
    end

    always @(negedge ring_clk) begin
        if (watching && (^{ring_out_valid, ring_out_first}) === 1'bx) begin
            if (unknown_outputs == 0)
                $display("ERROR ring output unknown at %0t", $time);
            unknown_outputs++;
        end
    end

    // Every output of a switched slice, forced unknown while its supply is off
    task automatic power_off_slices();
        force `SLICE_SCOPE_2 .phy_tx_valid    = 'x;
        force `SLICE_SCOPE_2 .phy_tx_data     = 'x;
        force `SLICE_SCOPE_2 .phy_tx_sof      = 'x;
        force `SLICE_SCOPE_2 .phy_tx_eof      = 'x;
        force `SLICE_SCOPE_2 .phy_tx_type     = 'x;
        force `SLICE_SCOPE_2 .phy_close       = 'x;
        force `SLICE_SCOPE_2 .phy_rx_ready    = 'x;
        force `SLICE_SCOPE_2 .ret_credit      = 'x;
        force `SLICE_SCOPE_2 .ret_sent_valid  = 'x;
        force `SLICE_SCOPE_2 .ret_sent_slot   = 'x;
        force `SLICE_SCOPE_2 .ret_rec_valid   = 'x;
        force `SLICE_SCOPE_2 .ret_rec_data    = 'x;
        force `SLICE_SCOPE_2 .ret_freed_valid = 'x;
        force `SLICE_SCOPE_2 .ret_freed_mask  = 'x;
        force `SLICE_SCOPE_2 .ret_failed_mask = 'x;
        force `SLICE_SCOPE_2 .ring_out_valid  = 'x;
        force `SLICE_SCOPE_2 .ring_out_first  = 'x;
        force `SLICE_SCOPE_2 .ring_out_data   = 'x;
        force `SLICE_SCOPE_2 .scan_out        = 'x;
        force `SLICE_SCOPE_2 .mbist_done      = 'x;
        force `SLICE_SCOPE_2 .mbist_fail      = 'x;
        force `SLICE_SCOPE_3 .phy_tx_valid    = 'x;
        force `SLICE_SCOPE_3 .phy_tx_data     = 'x;
        force `SLICE_SCOPE_3 .phy_tx_sof      = 'x;
        force `SLICE_SCOPE_3 .phy_tx_eof      = 'x;
        force `SLICE_SCOPE_3 .phy_tx_type     = 'x;
        force `SLICE_SCOPE_3 .phy_close       = 'x;
        force `SLICE_SCOPE_3 .phy_rx_ready    = 'x;
        force `SLICE_SCOPE_3 .ret_credit      = 'x;
        force `SLICE_SCOPE_3 .ret_sent_valid  = 'x;
        force `SLICE_SCOPE_3 .ret_sent_slot   = 'x;
        force `SLICE_SCOPE_3 .ret_rec_valid   = 'x;
        force `SLICE_SCOPE_3 .ret_rec_data    = 'x;
        force `SLICE_SCOPE_3 .ret_freed_valid = 'x;
        force `SLICE_SCOPE_3 .ret_freed_mask  = 'x;
        force `SLICE_SCOPE_3 .ret_failed_mask = 'x;
        force `SLICE_SCOPE_3 .ring_out_valid  = 'x;
        force `SLICE_SCOPE_3 .ring_out_first  = 'x;
        force `SLICE_SCOPE_3 .ring_out_data   = 'x;
        force `SLICE_SCOPE_3 .scan_out        = 'x;
        force `SLICE_SCOPE_3 .mbist_done      = 'x;
        force `SLICE_SCOPE_3 .mbist_fail      = 'x;
    endtask

    task automatic power_on_slices();
        release `SLICE_SCOPE_2 .phy_tx_valid;
        release `SLICE_SCOPE_2 .phy_tx_data;
        release `SLICE_SCOPE_2 .phy_tx_sof;
        release `SLICE_SCOPE_2 .phy_tx_eof;
        release `SLICE_SCOPE_2 .phy_tx_type;
        release `SLICE_SCOPE_2 .phy_close;
        release `SLICE_SCOPE_2 .phy_rx_ready;
        release `SLICE_SCOPE_2 .ret_credit;
        release `SLICE_SCOPE_2 .ret_sent_valid;
        release `SLICE_SCOPE_2 .ret_sent_slot;
        release `SLICE_SCOPE_2 .ret_rec_valid;
        release `SLICE_SCOPE_2 .ret_rec_data;
        release `SLICE_SCOPE_2 .ret_freed_valid;
        release `SLICE_SCOPE_2 .ret_freed_mask;
        release `SLICE_SCOPE_2 .ret_failed_mask;
        release `SLICE_SCOPE_2 .ring_out_valid;
        release `SLICE_SCOPE_2 .ring_out_first;
        release `SLICE_SCOPE_2 .ring_out_data;
        release `SLICE_SCOPE_2 .scan_out;
        release `SLICE_SCOPE_2 .mbist_done;
        release `SLICE_SCOPE_2 .mbist_fail;
        release `SLICE_SCOPE_3 .phy_tx_valid;
        release `SLICE_SCOPE_3 .phy_tx_data;
        release `SLICE_SCOPE_3 .phy_tx_sof;
        release `SLICE_SCOPE_3 .phy_tx_eof;
        release `SLICE_SCOPE_3 .phy_tx_type;
        release `SLICE_SCOPE_3 .phy_close;
        release `SLICE_SCOPE_3 .phy_rx_ready;
        release `SLICE_SCOPE_3 .ret_credit;
        release `SLICE_SCOPE_3 .ret_sent_valid;
        release `SLICE_SCOPE_3 .ret_sent_slot;
        release `SLICE_SCOPE_3 .ret_rec_valid;
        release `SLICE_SCOPE_3 .ret_rec_data;
        release `SLICE_SCOPE_3 .ret_freed_valid;
        release `SLICE_SCOPE_3 .ret_freed_mask;
        release `SLICE_SCOPE_3 .ret_failed_mask;
        release `SLICE_SCOPE_3 .ring_out_valid;
        release `SLICE_SCOPE_3 .ring_out_first;
        release `SLICE_SCOPE_3 .ring_out_data;
        release `SLICE_SCOPE_3 .scan_out;
        release `SLICE_SCOPE_3 .mbist_done;
        release `SLICE_SCOPE_3 .mbist_fail;
    endtask

    // Top scopes written for the unknown-value scan of the top's registers
    bit dumping;

    task automatic start_dump();
        string file;
        if (!$value$plusargs("vcd=%s", file))
            return;
        dumping = 1'b1;
        $dumpfile(file);
        $dumpvars(1, poweroff_tb);
        `include "poweroff_scopes.svh"
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    task automatic traffic(input int first_target, input int last_target, input int per_target);
        $display("INFO traffic to targets %0d to %0d from %0t", first_target, last_target, $time);
        $fflush();
        for (int round = 0; round < per_target && phase_refused[phase] == 0; round++)
            for (int target = first_target; target <= last_target && phase_refused[phase] == 0; target++)
                send_descriptor(target);
        wait_completions(traffic_limit);
        $display("INFO %0d of %0d I/Os completed at %0t", completed, issued, $time);
        $fflush();
    endtask

    initial begin
        logic [31:0] value;
        int          reads;
        bit          drained;
        int          before_off;

        if (!$value$plusargs("traffic_limit=%d", traffic_limit))
            traffic_limit = 5000;
        drive_idle();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(posedge ring_clk);

        // Ring alive and target table
        ring_read(NODE_TOP, REG_ID, value);
        check(value === 32'h17E0_0001, $sformatf("top ID reads 17E00001 (read %h)", value));
        for (int target = 1; target <= 8; target++) begin
            ring_write(NODE_TOP, REG_INDEX, target);
            ring_write(NODE_TOP, REG_ADDR_LO, 32'h0000_1000 + target);
            ring_write(NODE_TOP, REG_ADDR_HI, 32'h5000_C500);
            ring_write(NODE_TOP, REG_ATTR, 32'h0000_0001 | (32'h4 << (target - 1)));
        end

        // Power-up of slices 2 and 3 from the reset state
        ring_write(NODE_TOP, REG_POWER, 32'h0000_0F01);
        ring_write(NODE_TOP, REG_POWER, 32'h0000_0F00);
        for (int node = 1; node <= 4; node++) begin
            ring_write(node, REG_SAS_LO, 32'h0000_AB10 + node);
            ring_write(node, REG_SAS_HI, 32'h5001_4380);
        end
        ring_write(NODE_TOP, REG_POWER, 32'h0000_FF00);

        // Traffic on all eight phys
        phase = 0;
        traffic(1, 8, 2);
        check(phase_good(0),
              $sformatf("before power-down: %0d of %0d I/Os on phys 0 to 7 completed good",
                        phase_completed[0], phase_issued[0]));

        // Power-down: disable phys 4 to 7, drain, isolate, hold in reset
        ring_write(NODE_TOP, REG_POWER, 32'h0000_0F00);
        drained = 1'b0;
        for (reads = 0; reads < 50 && !drained; reads++) begin
            ring_read(NODE_TOP, REG_STATUS, value);
            drained = (value[8:0] === 9'd0);
        end
        check(drained, $sformatf("STATUS[8:0] drained to zero (%0d reads)", reads));
        ring_write(NODE_TOP, REG_POWER, 32'h0000_0F01);
        ring_write(NODE_TOP, REG_POWER, 32'h0000_0F03);
        before_off = ring_failures;

        // Supply off
        start_dump();
        repeat (4) @(posedge clk);
        $display("INFO x-window start %0t", $time);
        power_off_slices();
        watching = 1'b1;

        phase = 1;
        ring_read(NODE_TOP, REG_ID, value);
        check(value === 32'h17E0_0001, $sformatf("powered off: top ID reads 17E00001 through the bypass (read %h)", value));
        traffic(1, 4, 3);
        check(phase_good(1),
              $sformatf("powered off: %0d of %0d I/Os on phys 0 to 3 completed good",
                        phase_completed[1], phase_issued[1]));
        ring_read(NODE_TOP, REG_STATUS, value);
        check(value[8:0] === 9'd0 && value[24] === 1'b0,
              $sformatf("powered off: STATUS reads %h (nothing outstanding or aborted)", value));
        check(ring_failures == before_off,
              $sformatf("powered off: every ring access acknowledged (%0d failed)", ring_failures - before_off));

        watching = 1'b0;
        check(clamp_violations == 0,
              $sformatf("powered off: phys 4 to 7 held at the clamp value (%0d cycles wrong)", clamp_violations));
        check(unknown_outputs == 0,
              $sformatf("powered off: control outputs known (%0d cycles unknown)", unknown_outputs));
        $display("INFO x-window end %0t", $time);
        if (dumping)
            $dumpoff;

        // Supply on, slices still in reset; then release and un-isolate
        power_on_slices();
        repeat (8) @(posedge ring_clk);
        ring_write(NODE_TOP, REG_POWER, 32'h0000_0F01);
        ring_write(NODE_TOP, REG_POWER, 32'h0000_0F00);
        for (int node = 3; node <= 4; node++) begin
            ring_write(node, REG_SAS_LO, 32'h0000_AB10 + node);
            ring_write(node, REG_SAS_HI, 32'h5001_4380);
        end
        ring_write(NODE_TOP, REG_POWER, 32'h0000_FF00);

        phase = 2;
        traffic(5, 8, 2);
        traffic(1, 8, 1);
        check(phase_good(2),
              $sformatf("after power-up: %0d of %0d I/Os on phys 0 to 7 completed good",
                        phase_completed[2], phase_issued[2]));

        for (int phy = 0; phy < 8; phy++)
            $display("INFO phy %0d: %0d commands acknowledged, %0d responses sent", phy,
                     phy == 0 ? g_link[0].u_link.commands : phy == 1 ? g_link[1].u_link.commands :
                     phy == 2 ? g_link[2].u_link.commands : phy == 3 ? g_link[3].u_link.commands :
                     phy == 4 ? g_link[4].u_link.commands : phy == 5 ? g_link[5].u_link.commands :
                     phy == 6 ? g_link[6].u_link.commands : g_link[7].u_link.commands,
                     phy == 0 ? g_link[0].u_link.responses : phy == 1 ? g_link[1].u_link.responses :
                     phy == 2 ? g_link[2].u_link.responses : phy == 3 ? g_link[3].u_link.responses :
                     phy == 4 ? g_link[4].u_link.responses : phy == 5 ? g_link[5].u_link.responses :
                     phy == 6 ? g_link[6].u_link.responses : g_link[7].u_link.responses);
        check(link_errors() == 0, $sformatf("link protocol kept on every phy (%0d errors)", link_errors()));
        check(ring_failures == 0, $sformatf("every ring access acknowledged (%0d failed)", ring_failures));
        check(bad_completions == 0 && completed == issued,
              $sformatf("every descriptor completed once and good (%0d of %0d, %0d wrong)",
                        completed, issued, bad_completions));
        summary();
        $finish;
    end

    // Watchdog
    initial begin
        #(20.0e6);
        $display("ERROR watchdog: run did not finish (issued %0d, completed %0d)", issued, completed);
        failed++;
        summary();
        $finish;
    end

endmodule
