// ---------------------------------------------------------------------------
// ite_slice_ring.v : slice ring registers and their crossings
// ---------------------------------------------------------------------------

module ite_slice_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        scan_in,
    output wire        scan_out,
    input  wire        ring_scan_in,
    output wire        ring_scan_out,

    // Register ring
    input  wire        ring_in_valid,
    input  wire        ring_in_first,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire        ring_out_first,
    output wire [15:0] ring_out_data,

    // Configuration in the clk domain
    output wire [3:0]  reject_retry_limit,
    output wire [63:0] sas_addr,
    output wire        config_loaded,

    // Sense buffer access in the clk domain
    output wire        fetch_valid,
    output wire [7:0]  fetch_addr,
    input  wire [31:0] fetch_data,
    output wire        release_valid,
    output wire [2:0]  release_entry,

    // Per-tag state access in the clk domain
    output wire        tag_read_valid,
    output wire [5:0]  tag_read_slot,
    input  wire [63:0] tag_read_data,

    // Counter events and memory test state in the clk domain
    input  wire [1:0]  crc_error,
    input  wire [1:0]  frame_dropped,
    input  wire [1:0]  open_reject,
    input  wire        mbist_done,
    input  wire        mbist_fail
);

    localparam [31:0] ID_VALUE        = 32'h17E5_0001;
    localparam [9:0]  ADDR_ID         = 10'h000;
    localparam [9:0]  ADDR_CONFIG     = 10'h001;
    localparam [9:0]  ADDR_SAS_LO     = 10'h002;
    localparam [9:0]  ADDR_SAS_HI     = 10'h003;
    localparam [9:0]  ADDR_SENSE_ADDR = 10'h004;
    localparam [9:0]  ADDR_SENSE_DATA = 10'h005;
    localparam [9:0]  ADDR_RELEASE    = 10'h006;
    localparam [9:0]  ADDR_COUNTERS   = 10'h007;
    localparam [9:0]  ADDR_MBIST      = 10'h008;
    localparam [9:0]  ADDR_TAG_ADDR   = 10'h009;
    localparam [9:0]  ADDR_TAG_LO     = 10'h00A;
    localparam [9:0]  ADDR_TAG_HI     = 10'h00B;
    localparam [1:0]  OP_READ         = 2'd1;

    // Ring chain: node, read data, clk-alive sync, then the crossings.
    // Clk chain: counters, then the crossings.
    wire [10:0] ring_chain;
    wire [8:0]  clk_chain;

    // =======================================================================
    // Ring node and register decode
    // =======================================================================

    wire        reg_rd;
    wire        reg_wr;
    wire [9:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_claim;
    reg  [31:0] read_data;

    ite_ring_node #(
        .NODE (3'd1),
        .STEP (3'd1)
    ) u_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_first  (ring_in_first),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_first (ring_out_first),
        .ring_out_data  (ring_out_data),
        .reg_rd         (reg_rd),
        .reg_wr         (reg_wr),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (read_data),
        .reg_claim      (reg_claim),
        .scan_en        (scan_en),
        .ring_scan_in   (ring_scan_in),
        .ring_scan_out  (ring_chain[0])
    );

    // Registers of the clk domain are not claimed while its side is in reset.
    // The op is taken from the header beat, where the claim is decided.
    wire        clk_alive;
    reg         clk_running;
    wire        op_read    = (ring_in_data[15:14] == OP_READ);
    wire        held_word  = (reg_addr == ADDR_CONFIG) | (reg_addr == ADDR_SAS_LO) | (reg_addr == ADDR_SAS_HI);
    wire        ring_word  = held_word | ((reg_addr == ADDR_ID) & op_read);
    wire        clk_read   = (reg_addr == ADDR_SENSE_DATA) | (reg_addr == ADDR_COUNTERS) | (reg_addr == ADDR_MBIST) |
                             (reg_addr == ADDR_TAG_LO) | (reg_addr == ADDR_TAG_HI);
    wire        clk_write  = (reg_addr == ADDR_SENSE_ADDR) | (reg_addr == ADDR_RELEASE) | (reg_addr == ADDR_TAG_ADDR);
    wire        clk_word   = op_read ? clk_read : clk_write;

    // A command already waiting behind one in flight refuses a further
    // write (ack 0), since a second load would overwrite the waiting word.
    wire        fetch_pending;
    wire        release_pending;
    wire        tag_addr_pending;
    wire        clk_busy   = ~op_read & (((reg_addr == ADDR_SENSE_ADDR) & fetch_pending) |
                                         ((reg_addr == ADDR_RELEASE) & release_pending) |
                                         ((reg_addr == ADDR_TAG_ADDR) & tag_addr_pending));

    assign reg_claim = ring_word | (clk_word & clk_alive & ~clk_busy);

    wire        write_config  = reg_wr & (reg_addr == ADDR_CONFIG);
    wire        write_sas_lo  = reg_wr & (reg_addr == ADDR_SAS_LO);
    wire        write_sas_hi  = reg_wr & (reg_addr == ADDR_SAS_HI);
    wire        write_fetch   = reg_wr & (reg_addr == ADDR_SENSE_ADDR);
    wire        write_release = reg_wr & (reg_addr == ADDR_RELEASE);
    wire        write_tag     = reg_wr & (reg_addr == ADDR_TAG_ADDR);

    // Ring side copies
    wire [3:0]  config_word;
    wire [63:0] sas_word;
    wire [31:0] sense_mirror;
    wire [25:0] status_mirror;
    wire [63:0] tag_mirror;

    reg  [31:0] read_select;

    always @(*) begin
        case (reg_addr)
            ADDR_ID:         read_select = ID_VALUE;
            ADDR_CONFIG:     read_select = {28'd0, config_word};
            ADDR_SAS_LO:     read_select = sas_word[31:0];
            ADDR_SAS_HI:     read_select = sas_word[63:32];
            ADDR_SENSE_DATA: read_select = sense_mirror;
            ADDR_COUNTERS:   read_select = {8'd0, status_mirror[23:0]};
            ADDR_MBIST:      read_select = {30'd0, status_mirror[25:24]};
            ADDR_TAG_LO:     read_select = tag_mirror[31:0];
            ADDR_TAG_HI:     read_select = tag_mirror[63:32];
            default:         read_select = 32'd0;
        endcase
    end

    // Read data is registered in the header beat and taken in the next
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            read_data <= 32'd0;
        else if (scan_en)
            read_data <= {read_data[30:0], ring_chain[0]};
        else if (reg_rd)
            read_data <= read_select;
    end

    assign ring_chain[1] = read_data[31];

    // The clk reset also clears the synchronizer at once, so that no clk-domain
    // register is claimed in the ring cycles after it asserts
    wire        alive_rst_n = ring_rst_n & rst_n;

    ite_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_clk_alive (
        .clk      (ring_clk),
        .rst_n    (alive_rst_n),
        .scan_en  (scan_en),
        .scan_in  (ring_chain[1]),
        .scan_out (ring_chain[2]),
        .async_in (clk_running),
        .sync_out (clk_alive)
    );

    // =======================================================================
    // Held configuration words, ring to clk
    // =======================================================================

    /* verilator lint_off UNUSEDSIGNAL */
    wire        config_pending;
    wire        sas_pending;
    wire [7:0]  fetch_word;
    wire [2:0]  release_word;
    wire [5:0]  tag_addr_word;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        config_update;
    wire        sas_update;

    ite_cdc_word #(
        .WIDTH       (4),
        .RESET_VALUE (4'd7),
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
        .dst_word     (reject_retry_limit),
        .dst_update   (config_update),
        .scan_en      (scan_en),
        .src_scan_in  (ring_chain[2]),
        .src_scan_out (ring_chain[3]),
        .dst_scan_in  (clk_chain[0]),
        .dst_scan_out (clk_chain[1])
    );

    // Both address halves cross as one word, so that the clk side never holds
    // half of an old address and half of a new one, after a reload included.
    wire [63:0] sas_data = write_sas_hi ? {reg_wdata, sas_word[31:0]} : {sas_word[63:32], reg_wdata};

    ite_cdc_word #(
        .WIDTH       (64),
        .RESET_VALUE (64'd0),
        .RESEND      (1)
    ) u_sas_addr (
        .src_clk      (ring_clk),
        .src_rst_n    (ring_rst_n),
        .src_load     (write_sas_lo | write_sas_hi),
        .src_data     (sas_data),
        .src_word     (sas_word),
        .src_pending  (sas_pending),
        .dst_clk      (clk),
        .dst_rst_n    (rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (sas_addr),
        .dst_update   (sas_update),
        .scan_en      (scan_en),
        .src_scan_in  (ring_chain[3]),
        .src_scan_out (ring_chain[4]),
        .dst_scan_in  (clk_chain[1]),
        .dst_scan_out (clk_chain[2])
    );

    // =======================================================================
    // One-shot commands, ring to clk
    // =======================================================================

    ite_cdc_word #(
        .WIDTH       (8),
        .RESET_VALUE (8'd0),
        .RESEND      (0)
    ) u_fetch (
        .src_clk      (ring_clk),
        .src_rst_n    (ring_rst_n),
        .src_load     (write_fetch),
        .src_data     (reg_wdata[7:0]),
        .src_word     (fetch_word),
        .src_pending  (fetch_pending),
        .dst_clk      (clk),
        .dst_rst_n    (rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (fetch_addr),
        .dst_update   (fetch_valid),
        .scan_en      (scan_en),
        .src_scan_in  (ring_chain[4]),
        .src_scan_out (ring_chain[5]),
        .dst_scan_in  (clk_chain[2]),
        .dst_scan_out (clk_chain[3])
    );

    ite_cdc_word #(
        .WIDTH       (3),
        .RESET_VALUE (3'd0),
        .RESEND      (0)
    ) u_release (
        .src_clk      (ring_clk),
        .src_rst_n    (ring_rst_n),
        .src_load     (write_release),
        .src_data     (reg_wdata[2:0]),
        .src_word     (release_word),
        .src_pending  (release_pending),
        .dst_clk      (clk),
        .dst_rst_n    (rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (release_entry),
        .dst_update   (release_valid),
        .scan_en      (scan_en),
        .src_scan_in  (ring_chain[5]),
        .src_scan_out (ring_chain[6]),
        .dst_scan_in  (clk_chain[3]),
        .dst_scan_out (clk_chain[4])
    );

    ite_cdc_word #(
        .WIDTH       (6),
        .RESET_VALUE (6'd0),
        .RESEND      (0)
    ) u_tag_addr (
        .src_clk      (ring_clk),
        .src_rst_n    (ring_rst_n),
        .src_load     (write_tag),
        .src_data     (reg_wdata[5:0]),
        .src_word     (tag_addr_word),
        .src_pending  (tag_addr_pending),
        .dst_clk      (clk),
        .dst_rst_n    (rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (tag_read_slot),
        .dst_update   (tag_read_valid),
        .scan_en      (scan_en),
        .src_scan_in  (ring_chain[8]),
        .src_scan_out (ring_chain[9]),
        .dst_scan_in  (clk_chain[6]),
        .dst_scan_out (clk_chain[7])
    );

    // =======================================================================
    // Counters in the clk domain
    // =======================================================================

    reg  [7:0] crc_errors;
    reg  [7:0] dropped_frames;
    reg  [7:0] open_rejects;
    reg  [1:0] loaded;

    wire [8:0] crc_sum     = {1'b0, crc_errors} + {8'd0, crc_error[0]} + {8'd0, crc_error[1]};
    wire [8:0] dropped_sum = {1'b0, dropped_frames} + {8'd0, frame_dropped[0]} + {8'd0, frame_dropped[1]};
    wire [8:0] reject_sum  = {1'b0, open_rejects} + {8'd0, open_reject[0]} + {8'd0, open_reject[1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_errors     <= 8'd0;
            dropped_frames <= 8'd0;
            open_rejects   <= 8'd0;
            clk_running    <= 1'b0;
            loaded         <= 2'd0;
        end else if (scan_en) begin
            {crc_errors, dropped_frames, open_rejects, clk_running, loaded} <= {crc_errors[6:0], dropped_frames, open_rejects, clk_running, loaded, scan_in};
        end else begin
            clk_running    <= 1'b1;
            loaded         <= loaded | {config_update, sas_update};
            crc_errors     <= crc_sum[8] ? 8'hFF : crc_sum[7:0];
            dropped_frames <= dropped_sum[8] ? 8'hFF : dropped_sum[7:0];
            open_rejects   <= reject_sum[8] ? 8'hFF : reject_sum[7:0];
        end
    end

    // The slice takes no request before every held word has been reloaded,
    // so that no OPEN carries a source address from before the reset
    assign config_loaded = &loaded;
    assign clk_chain[0]  = crc_errors[7];

    // =======================================================================
    // Mirrors, clk to ring
    // =======================================================================

    wire [25:0] status_value = {mbist_fail, mbist_done, open_rejects, dropped_frames, crc_errors};
    wire [25:0] status_held;
    wire [31:0] sense_held;

    /* verilator lint_off UNUSEDSIGNAL */
    wire        status_pending;
    wire        sense_pending;
    wire        status_update;
    wire        sense_update;
    wire [63:0] tag_held;
    wire        tag_pending;
    wire        tag_update;
    /* verilator lint_on UNUSEDSIGNAL */

    ite_cdc_word #(
        .WIDTH       (26),
        .RESET_VALUE (26'd0),
        .RESEND      (1)
    ) u_status (
        .src_clk      (clk),
        .src_rst_n    (rst_n),
        .src_load     (status_value != status_held),
        .src_data     (status_value),
        .src_word     (status_held),
        .src_pending  (status_pending),
        .dst_clk      (ring_clk),
        .dst_rst_n    (ring_rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (status_mirror),
        .dst_update   (status_update),
        .scan_en      (scan_en),
        .src_scan_in  (clk_chain[4]),
        .src_scan_out (clk_chain[5]),
        .dst_scan_in  (ring_chain[6]),
        .dst_scan_out (ring_chain[7])
    );

    ite_cdc_word #(
        .WIDTH       (32),
        .RESET_VALUE (32'd0),
        .RESEND      (1)
    ) u_sense (
        .src_clk      (clk),
        .src_rst_n    (rst_n),
        .src_load     (fetch_data != sense_held),
        .src_data     (fetch_data),
        .src_word     (sense_held),
        .src_pending  (sense_pending),
        .dst_clk      (ring_clk),
        .dst_rst_n    (ring_rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (sense_mirror),
        .dst_update   (sense_update),
        .scan_en      (scan_en),
        .src_scan_in  (clk_chain[5]),
        .src_scan_out (clk_chain[6]),
        .dst_scan_in  (ring_chain[7]),
        .dst_scan_out (ring_chain[8])
    );

    // The captured tag word is a register, so it is mirrored without a copy
    ite_cdc_word #(
        .WIDTH       (64),
        .RESET_VALUE (64'd0),
        .RESEND      (1),
        .MIRROR      (1)
    ) u_tag (
        .src_clk      (clk),
        .src_rst_n    (rst_n),
        .src_load     (1'b1),
        .src_data     (tag_read_data),
        .src_word     (tag_held),
        .src_pending  (tag_pending),
        .dst_clk      (ring_clk),
        .dst_rst_n    (ring_rst_n),
        .dst_reload   (1'b0),
        .dst_hold     (1'b0),
        .dst_word     (tag_mirror),
        .dst_update   (tag_update),
        .scan_en      (scan_en),
        .src_scan_in  (clk_chain[7]),
        .src_scan_out (clk_chain[8]),
        .dst_scan_in  (ring_chain[9]),
        .dst_scan_out (ring_chain[10])
    );

    assign scan_out      = clk_chain[8];
    assign ring_scan_out = ring_chain[10];

endmodule
