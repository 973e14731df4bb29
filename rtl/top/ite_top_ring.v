// ---------------------------------------------------------------------------
// ite_top_ring.v : top ring node, registers and return path
// ---------------------------------------------------------------------------

module ite_top_ring (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_rst_n,
    input  wire         test_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    // Ring input port and the node's output to slice 0
    input  wire         ring_in_valid,
    input  wire         ring_in_first,
    input  wire [15:0]  ring_in_data,
    output wire         node_out_valid,
    output wire         node_out_first,
    output wire [15:0]  node_out_data,

    // Return path: slice 1 output, clamped slice 3 output, ring output port
    input  wire         ring_bypass,
    input  wire         bypass_valid,
    input  wire         bypass_first,
    input  wire [15:0]  bypass_data,
    input  wire         return_valid,
    input  wire         return_first,
    input  wire [15:0]  return_data,
    output wire         ring_out_valid,
    output wire         ring_out_first,
    output wire [15:0]  ring_out_data,

    // Configuration and commands to the clk domain
    output wire [3:0]   cfg_retry_limit,
    output wire         power_wr_valid,
    output wire [9:0]   power_wr_data,
    output wire         quarantine_release,
    output wire         tbl_wr_valid,
    input  wire         tbl_wr_ready,
    output wire         tbl_wr_sel,
    output wire [7:0]   tbl_wr_index,
    output wire [63:0]  tbl_wr_data,

    // Status from the clk domain
    input  wire [9:0]   power_state,
    input  wire [8:0]   stat_outstanding_sw,
    input  wire [7:0]   stat_dropped,
    input  wire         stat_abort_seen,
    input  wire         stat_quarantine_busy,
    input  wire         mbist_done,
    input  wire         mbist_fail,

    // Scan
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,
    input  wire         ring_scan_in,
    output wire         ring_scan_out
);

    localparam [31:0] ID_VALUE       = 32'h17E0_0001;
    localparam [9:0]  ADDR_ID        = 10'h000;
    localparam [9:0]  ADDR_CONFIG    = 10'h001;
    localparam [9:0]  ADDR_POWER     = 10'h002;
    localparam [9:0]  ADDR_STATUS    = 10'h003;
    localparam [9:0]  ADDR_RELEASE   = 10'h004;
    localparam [9:0]  ADDR_TGT_INDEX = 10'h005;
    localparam [9:0]  ADDR_TGT_LO    = 10'h006;
    localparam [9:0]  ADDR_TGT_HI    = 10'h007;
    localparam [9:0]  ADDR_TGT_ATTR  = 10'h008;
    localparam [9:0]  ADDR_MBIST     = 10'h009;

    // Mirror word: {MBIST fail, MBIST done, POWER[9:0], STATUS[25:0]}
    localparam [37:0] MIRROR_RESET   = {2'b00, 8'h0F, 1'b1, 1'b1, 26'd0};

    wire [8:0]  ring_chain;
    wire [6:0]  clk_chain;

    // =======================================================================
    // Ring node 0
    // =======================================================================

    // Reads are combinational from the address, so the read strobe is unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire        reg_rd;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        reg_wr;
    wire [9:0]  reg_addr;
    wire [31:0] reg_wdata;
    reg  [31:0] reg_rdata;
    wire        reg_claim;

    wire [15:0] node_beat;

    // After the ring reset every beat is discarded up to the 8th full
    // ring_clk cycle after the release at the port, 2 of which pass in the
    // reset synchronizer. Beats then pass from the next header on, so the
    // data beats of a frame whose header was discarded never pass alone.
    reg  [3:0]  settle;

    wire        settled   = (settle == 4'd7);
    wire        in_step   = settle[3];
    wire        beat_pass = in_step | (settled & ring_in_first);

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            settle <= 4'd0;
        else if (scan_en)
            settle <= {settle[2:0], ring_scan_in};
        else if (~settled & ~in_step)
            settle <= settle + 4'd1;
        else if (settled & ring_in_valid & ring_in_first)
            settle <= 4'd8;
    end

    ite_ring_node #(
        .NODE (3'd0),
        .STEP (3'd0)
    ) u_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid & beat_pass),
        .ring_in_first  (ring_in_first & beat_pass),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (node_out_valid),
        .ring_out_first (node_out_first),
        .ring_out_data  (node_beat),
        .reg_rd         (reg_rd),
        .reg_wr         (reg_wr),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_claim      (reg_claim),
        .scan_en        (scan_en),
        .ring_scan_in   (settle[3]),
        .ring_scan_out  (ring_chain[0])
    );

    // Slices see node field zero in frames for the top or for no node
    wire        node_header = node_out_valid & node_out_first;
    wire        slice_node  = (node_beat[13:11] != 3'd0) & (node_beat[13:11] <= 3'd4);

    assign node_out_data = (node_header & ~slice_node) ? {node_beat[15:14], 3'd0, node_beat[10:0]} : node_beat;

    // =======================================================================
    // Register decode
    // =======================================================================

    wire        core_alive;
    reg         mirror_valid;
    wire        power_pending;
    wire        release_pending;
    wire        address_pending;
    wire        attribute_pending;

    wire        hit_id        = (reg_addr == ADDR_ID);
    wire        hit_config    = (reg_addr == ADDR_CONFIG);
    wire        hit_power     = (reg_addr == ADDR_POWER);
    wire        hit_status    = (reg_addr == ADDR_STATUS);
    wire        hit_release   = (reg_addr == ADDR_RELEASE);
    wire        hit_index     = (reg_addr == ADDR_TGT_INDEX);
    wire        hit_low       = (reg_addr == ADDR_TGT_LO);
    wire        hit_high      = (reg_addr == ADDR_TGT_HI);
    wire        hit_attribute = (reg_addr == ADDR_TGT_ATTR);
    wire        hit_mbist     = (reg_addr == ADDR_MBIST);

    // The op is taken from the header beat, where the claim is decided, so a
    // write to a read-only word or a read of a write-only one is not claimed
    wire        op_read       = (ring_in_data[15:14] == 2'd1);
    wire        ring_word     = hit_config | hit_index | hit_low | (hit_id & op_read);
    wire        clk_read      = hit_power | hit_status | hit_mbist;
    wire        clk_write     = hit_power | hit_release | hit_high | hit_attribute;
    wire        clk_word      = op_read ? clk_read : clk_write;

    // A command already waiting behind one in flight refuses a further
    // write (ack 0) instead of merging with it.
    wire        clk_busy      = ~op_read & ((hit_power & power_pending) | (hit_release & release_pending)
                              | (hit_high & address_pending) | (hit_attribute & attribute_pending));

    assign reg_claim = ring_word | (clk_word & core_alive & mirror_valid & ~clk_busy);

    wire        write_config    = reg_wr & hit_config;
    wire        write_power     = reg_wr & hit_power;
    wire        write_release   = reg_wr & hit_release;
    wire        write_index     = reg_wr & hit_index;
    wire        write_low       = reg_wr & hit_low;
    wire        write_high      = reg_wr & hit_high;
    wire        write_attribute = reg_wr & hit_attribute;

    // =======================================================================
    // Read data
    // =======================================================================

    wire [3:0]  config_word;
    wire [37:0] mirror_word;
    reg  [7:0]  target_index;
    reg  [31:0] target_low;

    always @(*) begin
        case (reg_addr)
            ADDR_ID:        reg_rdata = ID_VALUE;
            ADDR_CONFIG:    reg_rdata = {28'd0, config_word};
            ADDR_POWER:     reg_rdata = {16'd0, mirror_word[35:28], 6'd0, mirror_word[27:26]};
            ADDR_STATUS:    reg_rdata = {6'd0, mirror_word[25:0]};
            ADDR_TGT_INDEX: reg_rdata = {24'd0, target_index};
            ADDR_TGT_LO:    reg_rdata = target_low;
            ADDR_MBIST:     reg_rdata = {30'd0, mirror_word[37:36]};
            default:        reg_rdata = 32'd0;
        endcase
    end

    // =======================================================================
    // Ring side registers
    // =======================================================================

    // Core side out of reset, seen from the ring
    reg         core_up;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            core_up <= 1'b0;
        else if (scan_en)
            core_up <= clk_chain[6];
        else
            core_up <= 1'b1;
    end

    // The core reset also clears the synchronizer at once, so that no clk-domain register is
    // claimed in the ring cycles after rst_n falls. It is released while core_up is still low.
    wire        alive_rst_n = ring_rst_n & rst_n;

    ite_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_core_alive (
        .clk      (ring_clk),
        .rst_n    (alive_rst_n),
        .scan_en  (scan_en),
        .scan_in  (ring_chain[0]),
        .scan_out (ring_chain[1]),
        .async_in (core_up),
        .sync_out (core_alive)
    );

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            target_index <= 8'd0;
        else if (scan_en)
            target_index <= {target_index[6:0], ring_chain[1]};
        else if (write_index)
            target_index <= reg_wdata[7:0];
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            target_low <= 32'd0;
        else if (scan_en)
            target_low <= {target_low[30:0], target_index[7]};
        else if (write_low)
            target_low <= reg_wdata;
    end

    // The mirror is trusted once it has been refreshed after either reset
    wire        mirror_update;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            mirror_valid <= 1'b0;
        else if (scan_en)
            mirror_valid <= target_low[31];
        else if (!core_alive)
            mirror_valid <= 1'b0;
        else if (mirror_update)
            mirror_valid <= 1'b1;
    end

    assign ring_chain[2] = mirror_valid;

    // =======================================================================
    // Held configuration word, ring to clk
    // =======================================================================

    /* verilator lint_off UNUSEDSIGNAL */
    wire        config_pending;
    wire        config_update;
    wire [9:0]  power_held;
    wire        release_held;
    wire        release_word;
    wire [71:0] address_held;
    wire [25:0] attribute_held;
    wire [37:0] mirror_held;
    wire        mirror_pending;
    /* verilator lint_on UNUSEDSIGNAL */

    ite_cdc_word #(
        .WIDTH       (4),
        .RESET_VALUE (4'd3),
        .RESEND      (1)
    ) u_config (
        .src_clk      (ring_clk),
        .src_rst_n    (ring_rst_n),
        .src_load     (write_config),
        .src_data     (reg_wdata[3:0]),
        .src_word     (config_word),
        .src_pending  (config_pending),
        .dst_clk      (clk),
        .dst_rst_n    (rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (cfg_retry_limit),
        .dst_update   (config_update),
        .scan_en      (scan_en),
        .src_scan_in  (ring_chain[2]),
        .src_scan_out (ring_chain[3]),
        .dst_scan_in  (scan_in),
        .dst_scan_out (clk_chain[0])
    );

    // =======================================================================
    // One-shot commands, ring to clk
    // =======================================================================

    ite_cdc_word #(
        .WIDTH       (10),
        .RESET_VALUE (10'd0),
        .RESEND      (0)
    ) u_power (
        .src_clk      (ring_clk),
        .src_rst_n    (ring_rst_n),
        .src_load     (write_power),
        .src_data     ({reg_wdata[15:8], reg_wdata[1:0]}),
        .src_word     (power_held),
        .src_pending  (power_pending),
        .dst_clk      (clk),
        .dst_rst_n    (rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (power_wr_data),
        .dst_update   (power_wr_valid),
        .scan_en      (scan_en),
        .src_scan_in  (ring_chain[3]),
        .src_scan_out (ring_chain[4]),
        .dst_scan_in  (clk_chain[0]),
        .dst_scan_out (clk_chain[1])
    );

    ite_cdc_word #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0),
        .RESEND      (0)
    ) u_release (
        .src_clk      (ring_clk),
        .src_rst_n    (ring_rst_n),
        .src_load     (write_release),
        .src_data     (1'b1),
        .src_word     (release_held),
        .src_pending  (release_pending),
        .dst_clk      (clk),
        .dst_rst_n    (rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (release_word),
        .dst_update   (quarantine_release),
        .scan_en      (scan_en),
        .src_scan_in  (ring_chain[4]),
        .src_scan_out (ring_chain[5]),
        .dst_scan_in  (clk_chain[1]),
        .dst_scan_out (clk_chain[2])
    );

    // Target table commits hold their word until the core takes it. The target tables
    // keep their words through rst_n (ports document, 8.3), so every register on the way
    // of a table write, from these crossings' destination side to the SRAM port
    // registers, takes the clocked output of the core reset (edge_rst_n), which changes
    // only at clk edges: a commit under way when rst_n asserts is then written whole or
    // lost, and no input of those registers moves inside an edge's setup window. The
    // crossings' destination registers take it on their asynchronous clear, which it
    // reaches from a clk flip-flop, and the full flags as a synchronous reset.
    reg         address_full;
    reg         attribute_full;
    wire        address_update;
    wire        attribute_update;
    wire [71:0] address_word;
    wire [25:0] attribute_word;

    ite_cdc_word #(
        .WIDTH       (72),
        .RESET_VALUE (72'd0),
        .RESEND      (0)
    ) u_address (
        .src_clk      (ring_clk),
        .src_rst_n    (ring_rst_n),
        .src_load     (write_high),
        .src_data     ({target_index, reg_wdata, target_low}),
        .src_word     (address_held),
        .src_pending  (address_pending),
        .dst_clk      (clk),
        .dst_rst_n    (edge_rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (address_full),
        .dst_word     (address_word),
        .dst_update   (address_update),
        .scan_en      (scan_en),
        .src_scan_in  (ring_chain[5]),
        .src_scan_out (ring_chain[6]),
        .dst_scan_in  (clk_chain[2]),
        .dst_scan_out (clk_chain[3])
    );

    ite_cdc_word #(
        .WIDTH       (26),
        .RESET_VALUE (26'd0),
        .RESEND      (0)
    ) u_attribute (
        .src_clk      (ring_clk),
        .src_rst_n    (ring_rst_n),
        .src_load     (write_attribute),
        .src_data     ({target_index, reg_wdata[17:0]}),
        .src_word     (attribute_held),
        .src_pending  (attribute_pending),
        .dst_clk      (clk),
        .dst_rst_n    (edge_rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (attribute_full),
        .dst_word     (attribute_word),
        .dst_update   (attribute_update),
        .scan_en      (scan_en),
        .src_scan_in  (ring_chain[6]),
        .src_scan_out (ring_chain[7]),
        .dst_scan_in  (clk_chain[3]),
        .dst_scan_out (clk_chain[4])
    );

    // =======================================================================
    // Target table write port, clk domain
    // =======================================================================

    wire        address_taken   = address_full & tbl_wr_ready;
    wire        attribute_taken = attribute_full & ~address_full & tbl_wr_ready;

    always @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n)
            address_full <= 1'b0;
        else if (!edge_rst_n)
            address_full <= 1'b0;
        else if (scan_en)
            address_full <= clk_chain[4];
        else if (address_update)
            address_full <= 1'b1;
        else if (address_taken)
            address_full <= 1'b0;
    end

    always @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n)
            attribute_full <= 1'b0;
        else if (!edge_rst_n)
            attribute_full <= 1'b0;
        else if (scan_en)
            attribute_full <= address_full;
        else if (attribute_update)
            attribute_full <= 1'b1;
        else if (attribute_taken)
            attribute_full <= 1'b0;
    end

    assign clk_chain[5] = attribute_full;

    // Address commits go first. Sel 0 is the address table, 1 the attributes.
    assign tbl_wr_valid = address_full | attribute_full;
    assign tbl_wr_sel   = ~address_full;
    assign tbl_wr_index = address_full ? address_word[71:64] : attribute_word[25:18];
    assign tbl_wr_data  = address_full ? address_word[63:0] : {46'd0, attribute_word[17:0]};

    // =======================================================================
    // Status mirror, clk to ring
    // =======================================================================

    wire [37:0] mirror_source = {mbist_fail, mbist_done, power_state,
                                 stat_quarantine_busy, stat_abort_seen, stat_dropped,
                                 7'd0, stat_outstanding_sw};

    // The source resends for ever, so the mirror follows the clk side
    // within one handshake.
    ite_cdc_word #(
        .WIDTH       (38),
        .RESET_VALUE (MIRROR_RESET),
        .RESEND      (1),
        .MIRROR      (1)
    ) u_mirror (
        .src_clk      (clk),
        .src_rst_n    (rst_n),
        .src_load     (1'b1),
        .src_data     (mirror_source),
        .src_word     (mirror_held),
        .src_pending  (mirror_pending),
        .dst_clk      (ring_clk),
        .dst_rst_n    (ring_rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (mirror_word),
        .dst_update   (mirror_update),
        .scan_en      (scan_en),
        .src_scan_in  (clk_chain[5]),
        .src_scan_out (clk_chain[6]),
        .dst_scan_in  (ring_chain[7]),
        .dst_scan_out (ring_chain[8])
    );

    assign scan_out = core_up;

    // =======================================================================
    // Return path to the ring output
    // =======================================================================

    reg         out_valid;
    reg         out_first;
    reg  [15:0] out_data;

    wire        back_valid = ring_bypass ? bypass_valid : return_valid;
    wire        back_first = ring_bypass ? bypass_first : return_first;
    wire [15:0] back_data  = ring_bypass ? bypass_data : return_data;

    // Node fields as sent, one stage for each slice node on the way back
    reg  [11:0] sent_node;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            sent_node <= 12'd0;
        else if (scan_en)
            sent_node <= {sent_node[10:0], ring_chain[8]};
        else
            sent_node <= {sent_node[8:0], node_beat[13:11]};
    end

    wire [2:0]  back_node  = ring_bypass ? sent_node[5:3] : sent_node[11:9];

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            out_valid <= 1'b0;
        else if (scan_en)
            out_valid <= sent_node[11];
        else
            out_valid <= back_valid;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            out_first <= 1'b0;
        else if (scan_en)
            out_first <= out_valid;
        else
            out_first <= back_first;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            out_data <= 16'd0;
        else if (scan_en)
            out_data <= {out_data[14:0], out_first};
        else if (back_valid & back_first)
            out_data <= {back_data[15:14], back_node, back_data[10:0]};
        else
            out_data <= back_data;
    end

    assign ring_out_valid = out_valid;
    assign ring_out_first = out_first;
    assign ring_out_data  = out_data;
    assign ring_scan_out  = out_data[15];

endmodule
