// ---------------------------------------------------------------------------
// ite_slice_tx_frame.v : frame builder and CRC for one phy
// ---------------------------------------------------------------------------

module ite_slice_tx_frame #(
    parameter OPEN_SLOTS = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     scan_in,
    output wire                     scan_out,

    // Control from the connection manager
    input  wire                     start,
    input  wire [1:0]               start_type,
    input  wire [OPEN_SLOTS-1:0]    start_slot,
    input  wire [OPEN_SLOTS-1:0]    first_slot,
    input  wire                     first_new,
    input  wire [23:0]              new_dest,
    input  wire                     open_stp,
    input  wire                     flush,
    output wire                     busy,
    output wire                     last,
    output wire                     drained,

    // Slot fields
    input  wire [8*OPEN_SLOTS-1:0]  slot_itt,
    input  wire [OPEN_SLOTS-1:0]    slot_write,
    input  wire [8*OPEN_SLOTS-1:0]  slot_target,
    input  wire [5*OPEN_SLOTS-1:0]  slot_ncq,
    input  wire [64*OPEN_SLOTS-1:0] slot_dest,
    input  wire [32*OPEN_SLOTS-1:0] slot_lba,
    input  wire [8*OPEN_SLOTS-1:0]  slot_lun,
    input  wire [8*OPEN_SLOTS-1:0]  slot_opcode,
    input  wire [16*OPEN_SLOTS-1:0] slot_length,
    input  wire [63:0]              sas_addr,

    // Phy transmit
    output wire                     phy_tx_valid,
    input  wire                     phy_tx_ready,
    output wire [31:0]              phy_tx_data,
    output wire                     phy_tx_sof,
    output wire                     phy_tx_eof,
    output wire [1:0]               phy_tx_type
);

    localparam [1:0] TYPE_OPEN = 2'd0;
    localparam [1:0] TYPE_SSP  = 2'd1;

    // -----------------------------------------------------------------------
    // Word sequencer
    // -----------------------------------------------------------------------

    reg                  active_q;
    reg [1:0]            type_q;
    reg [3:0]            word_q;
    reg [OPEN_SLOTS-1:0] slot_q;
    reg [31:0]           source_low_q;

    reg                  stage_valid_q;
    reg [31:0]           stage_data_q;
    reg                  stage_sof_q;
    reg                  stage_crc_q;
    reg [1:0]            stage_type_q;

    reg                  skid_valid_q;
    reg [31:0]           skid_data_q;
    reg                  skid_sof_q;
    reg                  skid_eof_q;
    reg [1:0]            skid_type_q;

    reg                  out_valid_q;
    reg [31:0]           out_data_q;
    reg                  out_sof_q;
    reg                  out_eof_q;
    reg [1:0]            out_type_q;

    reg [31:0]           crc_q;

    wire push   = stage_valid_q & ~skid_valid_q;
    wire stage_load = ~stage_valid_q | push;

    reg [3:0] last_word;

    always @* begin
        case (type_q)
            TYPE_OPEN: last_word = 4'd7;
            TYPE_SSP:  last_word = 4'd13;
            default:   last_word = 4'd5;
        endcase
    end

    wire word_step  = active_q & stage_load;
    wire word_last  = word_q == last_word;

    // A frame started from idle loads its first dword straight into the
    // stage, which saves a cycle at every OPEN and after every idle gap
    wire direct     = start & ~active_q & stage_load & ~flush;

    wire [1:0] select_type = direct ? start_type : type_q;

    assign last     = word_step & word_last;
    assign busy     = active_q;
    assign drained  = ~active_q & ~stage_valid_q & ~skid_valid_q & ~out_valid_q;

    // -----------------------------------------------------------------------
    // Field select
    // -----------------------------------------------------------------------

    // The first dword of a direct start selects from the connection manager's
    // registered pick, or takes the arriving request's own destination bits.
    // All later dwords select from the slot register, so the late stream pick
    // reaches only the last two-way choice.
    reg [7:0]  first_target;
    reg        first_write;
    reg [23:0] first_dest;
    reg [7:0]  first_length;
    reg [7:0]  itt;
    reg        write;
    reg [7:0]  target;
    reg [4:0]  ncq;
    reg [63:0] dest;
    reg [31:0] lba;
    reg [7:0]  lun;
    reg [7:0]  opcode;
    reg [15:0] length;
    integer    i;

    always @* begin
        first_target = 8'd0;
        first_write  = 1'b0;
        first_dest   = 24'd0;
        first_length = 8'd0;
        for (i = 0; i < OPEN_SLOTS; i = i + 1) begin
            first_target = first_target | ({8{first_slot[i]}}  & slot_target[i*8 +: 8]);
            first_write  = first_write  | (first_slot[i]       & slot_write[i]);
            first_dest   = first_dest   | ({24{first_slot[i]}} & slot_dest[i*64 +: 24]);
            first_length = first_length | ({8{first_slot[i]}}  & slot_length[i*16 +: 8]);
        end
    end

    always @* begin
        itt    = 8'd0;
        write  = 1'b0;
        target = 8'd0;
        ncq    = 5'd0;
        dest   = 64'd0;
        lba    = 32'd0;
        lun    = 8'd0;
        opcode = 8'd0;
        length = 16'd0;
        for (i = 0; i < OPEN_SLOTS; i = i + 1) begin
            itt    = itt    | ({8{slot_q[i]}}  & slot_itt[i*8 +: 8]);
            write  = write  | (slot_q[i]       & slot_write[i]);
            target = target | ({8{slot_q[i]}}  & slot_target[i*8 +: 8]);
            ncq    = ncq    | ({5{slot_q[i]}}  & slot_ncq[i*5 +: 5]);
            dest   = dest   | ({64{slot_q[i]}} & slot_dest[i*64 +: 64]);
            lba    = lba    | ({32{slot_q[i]}} & slot_lba[i*32 +: 32]);
            lun    = lun    | ({8{slot_q[i]}}  & slot_lun[i*8 +: 8]);
            opcode = opcode | ({8{slot_q[i]}}  & slot_opcode[i*8 +: 8]);
            length = length | ({16{slot_q[i]}} & slot_length[i*16 +: 16]);
        end
    end

    // -----------------------------------------------------------------------
    // Frame dwords
    // -----------------------------------------------------------------------

    // Address frame byte 0: INITIATOR PORT, protocol in bits 6:4 (SSP 0, STP 1), frame type 1
    wire [7:0] open_byte0 = {3'b100, open_stp, 4'h1};

    // SATA FIS dwords carry byte 0 in bits 7:0
    wire [7:0] fis_command       = write ? 8'h61 : 8'h60;
    wire [7:0] first_fis_command = first_write ? 8'h61 : 8'h60;

    reg [31:0] first_dword;

    always @* begin
        case (start_type)
            TYPE_OPEN: first_dword = {open_byte0, 8'h00, 8'h00, first_target};
            TYPE_SSP:  first_dword = {8'h06, first_dest};
            default:   first_dword = {first_length, first_fis_command, 8'h80, 8'h27};
        endcase
    end

    wire [31:0] direct_dword = first_new ? {8'h06, new_dest} : first_dword;

    reg [31:0] next_dword;

    always @* begin
        next_dword = 32'd0;
        case (type_q)
            TYPE_OPEN: begin
                case (word_q)
                    4'd0:    next_dword = {open_byte0, 8'h00, 8'h00, target};
                    4'd1:    next_dword = dest[63:32];
                    4'd2:    next_dword = dest[31:0];
                    4'd3:    next_dword = sas_addr[63:32];
                    4'd4:    next_dword = source_low_q;
                    default: next_dword = 32'd0;
                endcase
            end
            TYPE_SSP: begin
                case (word_q)
                    4'd0:    next_dword = {8'h06, dest[23:0]};
                    4'd1:    next_dword = {8'h00, sas_addr[23:0]};
                    4'd4:    next_dword = {8'h00, itt, 16'hFFFF};
                    4'd6:    next_dword = {8'h00, lun, 16'h0000};
                    4'd9:    next_dword = {opcode, 24'h000000};
                    4'd10:   next_dword = {16'h0000, lba[31:16]};
                    4'd11:   next_dword = {lba[15:0], 16'h0000};
                    4'd12:   next_dword = {length, 16'h0000};
                    default: next_dword = 32'd0;
                endcase
            end
            default: begin
                case (word_q)
                    4'd0:    next_dword = {length[7:0], fis_command, 8'h80, 8'h27};
                    4'd1:    next_dword = {8'h40, lba[23:0]};
                    4'd2:    next_dword = {length[15:8], 16'h0000, lba[31:24]};
                    4'd3:    next_dword = {24'h000000, ncq, 3'b000};
                    default: next_dword = 32'd0;
                endcase
            end
        endcase
    end

    // -----------------------------------------------------------------------
    // Source address low half
    // -----------------------------------------------------------------------

    // The low half is copied in every cycle in which the high half may be
    // staged, and so lastly in the cycle in which it is. Both halves of an OPEN
    // then come from one value of the address, even when the address changes
    // while the stage waits for the link layer.
    wire source_high = (type_q == TYPE_OPEN) & (word_q == 4'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            source_low_q <= 32'd0;
        else if (scan_en)
            source_low_q <= {source_low_q[30:0], scan_in};
        else if (source_high)
            source_low_q <= sas_addr[31:0];
    end

    // -----------------------------------------------------------------------
    // Sequencer and dword register
    // -----------------------------------------------------------------------

    wire start_now = start & (~active_q | last);

    // A flush clears only valid bits, so it stays off the data enables
    reg flush_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q      <= 1'b0;
            type_q        <= TYPE_OPEN;
            word_q        <= 4'd0;
            slot_q        <= {OPEN_SLOTS{1'b0}};
            stage_valid_q <= 1'b0;
            flush_q       <= 1'b0;
        end else if (scan_en) begin
            {active_q, type_q, word_q, slot_q, stage_valid_q, flush_q} <=
                {type_q, word_q, slot_q, stage_valid_q, flush_q, source_low_q[31]};
        end else begin
            flush_q <= flush;

            if (flush) begin
                active_q <= 1'b0;
            end else if (start_now) begin
                active_q <= 1'b1;
                type_q   <= start_type;
                word_q   <= {3'd0, direct};
                slot_q   <= start_slot;
            end else if (last) begin
                active_q <= 1'b0;
            end else if (word_step) begin
                word_q <= word_q + 4'd1;
            end

            if (flush)
                stage_valid_q <= 1'b0;
            else if (stage_load)
                stage_valid_q <= word_step | direct;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_data_q <= 32'd0;
            stage_sof_q  <= 1'b0;
            stage_crc_q  <= 1'b0;
            stage_type_q <= TYPE_OPEN;
        end else if (scan_en) begin
            {stage_data_q, stage_sof_q, stage_crc_q, stage_type_q} <=
                {stage_data_q[30:0], stage_sof_q, stage_crc_q, stage_type_q, active_q};
        end else if (stage_load) begin
            stage_data_q <= direct ? direct_dword : next_dword;
            stage_sof_q  <= direct | (word_q == 4'd0);
            stage_crc_q  <= word_last & ~direct;
            stage_type_q <= select_type;
        end
    end

    // -----------------------------------------------------------------------
    // CRC, skid and output registers
    // -----------------------------------------------------------------------

    wire [31:0] crc_next;

    ite_crc32 u_crc (
        .crc_in  (crc_q),
        .data    (stage_data_q),
        .crc_out (crc_next)
    );

    // The frame's last dword is the inverted remainder
    wire [31:0] push_data = stage_crc_q ? ~crc_q : stage_data_q;
    wire        out_take  = ~out_valid_q | phy_tx_ready;
    wire        out_load  = out_take & ~skid_valid_q;

    // The remainder returns to its seed as the CRC dword leaves, and a cycle
    // after a flush, which is before the next frame's first dword can arrive
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_q        <= 32'hFFFFFFFF;
            skid_valid_q <= 1'b0;
            out_valid_q  <= 1'b0;
        end else if (scan_en) begin
            {crc_q, skid_valid_q, out_valid_q} <= {crc_q[30:0], skid_valid_q, out_valid_q, stage_data_q[31]};
        end else begin
            if (flush_q)
                crc_q <= 32'hFFFFFFFF;
            else if (push)
                crc_q <= stage_crc_q ? 32'hFFFFFFFF : crc_next;

            if (flush) begin
                skid_valid_q <= 1'b0;
                out_valid_q  <= 1'b0;
            end else if (out_take) begin
                skid_valid_q <= 1'b0;
                out_valid_q  <= skid_valid_q | push;
            end else if (push) begin
                skid_valid_q <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data_q <= 32'd0;
            skid_sof_q  <= 1'b0;
            skid_eof_q  <= 1'b0;
            skid_type_q <= TYPE_OPEN;
            out_data_q  <= 32'd0;
            out_sof_q   <= 1'b0;
            out_eof_q   <= 1'b0;
            out_type_q  <= TYPE_OPEN;
        end else if (scan_en) begin
            {skid_data_q, skid_sof_q, skid_eof_q, skid_type_q, out_data_q, out_sof_q, out_eof_q, out_type_q} <=
                {skid_data_q[30:0], skid_sof_q, skid_eof_q, skid_type_q, out_data_q, out_sof_q, out_eof_q, out_type_q, crc_q[31]};
        end else begin
            if (out_take & skid_valid_q) begin
                out_data_q <= skid_data_q;
                out_sof_q  <= skid_sof_q;
                out_eof_q  <= skid_eof_q;
                out_type_q <= skid_type_q;
            end else if (out_load) begin
                out_data_q <= push_data;
                out_sof_q  <= stage_sof_q;
                out_eof_q  <= stage_crc_q;
                out_type_q <= stage_type_q;
            end

            if (~out_take & push) begin
                skid_data_q <= push_data;
                skid_sof_q  <= stage_sof_q;
                skid_eof_q  <= stage_crc_q;
                skid_type_q <= stage_type_q;
            end
        end
    end

    assign scan_out     = skid_data_q[31];

    assign phy_tx_valid = out_valid_q;
    assign phy_tx_data  = out_data_q;
    assign phy_tx_sof   = out_sof_q;
    assign phy_tx_eof   = out_eof_q;
    assign phy_tx_type  = out_type_q;

endmodule
