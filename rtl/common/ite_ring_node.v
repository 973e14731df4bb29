// ---------------------------------------------------------------------------
// ite_ring_node.v : register ring node with one-beat delay
// ---------------------------------------------------------------------------

// The four slices are one hardened block, so a slice node cannot carry its
// own number. Every slice node matches node field 1 and subtracts STEP from
// a non-zero node field of each header it passes. The top hands the slices
// node field zero for frames that no slice claims, and restores every node
// field on the return path, so frames leave the ring with their header
// unchanged.
module ite_ring_node #(
    parameter [2:0] NODE = 3'd1,
    parameter [2:0] STEP = 3'd1
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    // Ring beats
    input  wire        ring_in_valid,
    input  wire        ring_in_first,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire        ring_out_first,
    output wire [15:0] ring_out_data,

    // Register access
    output wire        reg_rd,
    output wire        reg_wr,
    output wire [9:0]  reg_addr,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_claim,

    // Scan
    input  wire        scan_en,
    input  wire        ring_scan_in,
    output wire        ring_scan_out
);

    localparam [1:0] OP_READ  = 2'd1;
    localparam [1:0] OP_WRITE = 2'd2;

    reg         out_valid;
    reg         out_first;
    reg  [15:0] out_data;
    reg  [1:0]  beat;
    reg  [9:0]  address;
    reg         reading;
    reg         writing;
    reg  [15:0] held_half;

    // =======================================================================
    // Frame decode
    // =======================================================================

    wire [1:0]  op          = ring_in_data[15:14];
    wire        header      = ring_in_valid & ring_in_first;
    wire        upper_beat  = ring_in_valid & ~ring_in_first & (beat == 2'd1);
    wire        lower_beat  = ring_in_valid & ~ring_in_first & (beat == 2'd2);
    wire        node_match  = header & ~ring_in_data[10] & (ring_in_data[13:11] == NODE);
    wire        read_match  = node_match & (op == OP_READ);
    wire        write_match = node_match & (op == OP_WRITE);
    wire        claimed     = (read_match | write_match) & reg_claim;
    wire [2:0]  next_node   = (ring_in_data[13:11] == 3'd0) ? 3'd0 : ring_in_data[13:11] - STEP;

    // The address is passed through in the header cycle so that the claim
    // can reach the ack bit of the same beat.
    assign reg_addr  = header ? ring_in_data[9:0] : address;
    assign reg_rd    = read_match & reg_claim;
    assign reg_wr    = lower_beat & writing;
    assign reg_wdata = {held_half, ring_in_data};

    // =======================================================================
    // Beat position and access state
    // =======================================================================

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            beat <= 2'd0;
        else if (scan_en)
            beat <= {beat[0], out_data[15]};
        else if (header)
            beat <= 2'd1;
        else if (ring_in_valid)
            beat <= (beat == 2'd1) ? 2'd2 : 2'd0;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            address <= 10'd0;
        else if (scan_en)
            address <= {address[8:0], beat[1]};
        else if (header)
            address <= ring_in_data[9:0];
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            reading <= 1'b0;
        else if (scan_en)
            reading <= address[9];
        else if (header)
            reading <= read_match & reg_claim;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            writing <= 1'b0;
        else if (scan_en)
            writing <= reading;
        else if (header)
            writing <= write_match & reg_claim;
    end

    // Read data is sampled whole in the upper beat, so both halves come
    // from one cycle of reg_rdata.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            held_half <= 16'd0;
        else if (scan_en)
            held_half <= {held_half[14:0], writing};
        else if (upper_beat)
            held_half <= reading ? reg_rdata[15:0] : ring_in_data;
    end

    // =======================================================================
    // Output beat
    // =======================================================================

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            out_valid <= 1'b0;
        else if (scan_en)
            out_valid <= ring_scan_in;
        else
            out_valid <= ring_in_valid;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            out_first <= 1'b0;
        else if (scan_en)
            out_first <= out_valid;
        else
            out_first <= ring_in_first;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            out_data <= 16'd0;
        else if (scan_en)
            out_data <= {out_data[14:0], out_first};
        else if (header)
            out_data <= {op, next_node, ring_in_data[10] | claimed, ring_in_data[9:0]};
        else if (upper_beat & reading)
            out_data <= reg_rdata[31:16];
        else if (lower_beat & reading)
            out_data <= held_half;
        else
            out_data <= ring_in_data;
    end

    assign ring_out_valid = out_valid;
    assign ring_out_first = out_first;
    assign ring_out_data  = out_data;
    assign ring_scan_out  = held_half[15];

endmodule
