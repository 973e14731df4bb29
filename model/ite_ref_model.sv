// ---------------------------------------------------------------------------
// ite_ref_model.sv : transaction-level reference model of the task engine
// ---------------------------------------------------------------------------

package ite_ref_model;

    // -----------------------------------------------------------------------
    // Codes and constants
    // -----------------------------------------------------------------------

    localparam int CODE_GOOD      = 0;
    localparam int CODE_SCSI      = 1;
    localparam int CODE_ATA       = 2;
    localparam int CODE_ABORTED   = 3;
    localparam int CODE_NO_PATH   = 4;
    localparam int CODE_DELIVERY  = 5;
    localparam int CODE_HALTED    = 6;

    localparam int EV_ACCEPT         = 1;
    localparam int EV_REJECT_RETRY   = 2;
    localparam int EV_REJECT_NORETRY = 3;
    localparam int EV_TIMEOUT        = 4;
    localparam int EV_ACK            = 5;
    localparam int EV_NAK            = 6;
    localparam int EV_CLOSED         = 7;

    localparam int TYPE_OPEN = 0;
    localparam int TYPE_SSP  = 1;
    localparam int TYPE_STP  = 2;

    localparam logic [7:0] SCSI_GOOD            = 8'h00;
    localparam logic [7:0] SCSI_CHECK_CONDITION = 8'h02;
    localparam logic [7:0] SCSI_BUSY            = 8'h08;
    localparam logic [7:0] SCSI_TASK_SET_FULL   = 8'h28;

    localparam logic [7:0] FIS_H2D = 8'h27;
    localparam logic [7:0] FIS_D2H = 8'h34;
    localparam logic [7:0] FIS_SDB = 8'hA1;

    localparam logic [7:0] ATA_STATUS_GOOD  = 8'h40;
    localparam logic [7:0] ATA_STATUS_ERROR = 8'h41;
    localparam logic [7:0] ATA_ERROR_ABORT  = 8'h04;

    localparam logic [31:0] TOP_ID   = 32'h17E0_0001;
    localparam logic [31:0] SLICE_ID = 32'h17E5_0001;

    // Top and slice register addresses
    localparam int TOP_ID_ADDR       = 10'h000;
    localparam int TOP_CONFIG        = 10'h001;
    localparam int TOP_POWER         = 10'h002;
    localparam int TOP_STATUS        = 10'h003;
    localparam int TOP_RELEASE       = 10'h004;
    localparam int TOP_TGT_INDEX     = 10'h005;
    localparam int TOP_TGT_ADDR_LO   = 10'h006;
    localparam int TOP_TGT_ADDR_HI   = 10'h007;
    localparam int TOP_TGT_ATTR      = 10'h008;
    localparam int TOP_MBIST         = 10'h009;
    localparam int SLICE_ID_ADDR     = 10'h000;
    localparam int SLICE_CONFIG      = 10'h001;
    localparam int SLICE_SAS_LO      = 10'h002;
    localparam int SLICE_SAS_HI      = 10'h003;
    localparam int SLICE_SENSE_ADDR  = 10'h004;
    localparam int SLICE_SENSE_DATA  = 10'h005;
    localparam int SLICE_SENSE_FREE  = 10'h006;
    localparam int SLICE_COUNTERS    = 10'h007;
    localparam int SLICE_MBIST       = 10'h008;
    localparam int SLICE_TAG_ADDR    = 10'h009;
    localparam int SLICE_TAG_LO      = 10'h00A;
    localparam int SLICE_TAG_HI      = 10'h00B;

    localparam logic [31:0] TOP_CONFIG_RESET   = 32'h0000_0003;
    localparam logic [31:0] TOP_POWER_RESET    = 32'h0000_0F03;
    localparam logic [31:0] SLICE_CONFIG_RESET = 32'h0000_0007;

    // -----------------------------------------------------------------------
    // CRC-32 (polynomial 04C11DB7h, preset to ones, bit 31 first, sent inverted)
    // -----------------------------------------------------------------------

    function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] data);
        /*verilator no_inline_task*/
        logic [31:0] next;
        logic        feedback;
        next = crc;
        for (int i = 31; i >= 0; i--) begin
            feedback = next[31] ^ data[i];
            next     = {next[30:0], 1'b0};
            if (feedback)
                next = next ^ 32'h04C1_1DB7;
        end
        return next;
    endfunction

    function automatic logic [31:0] frame_crc(logic [31:0] words[$]);
        /*verilator no_inline_task*/
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        foreach (words[i])
            crc = crc_step(crc, words[i]);
        return ~crc;
    endfunction

    // -----------------------------------------------------------------------
    // Descriptor and completion
    // -----------------------------------------------------------------------

    typedef struct packed {
        logic [31:0] handle;
        logic [31:0] lba;
        logic [15:0] reserved_high;
        logic [15:0] length;
        logic [6:0]  reserved_low;
        logic        write;
        logic [7:0]  opcode;
        logic [7:0]  lun;
        logic [7:0]  target;
    } descriptor_t;

    typedef struct packed {
        logic [1:0]  reserved;
        logic [3:0]  retries;
        logic [1:0]  sense_slice;
        logic [2:0]  sense_entry;
        logic        sense_held;
        logic [7:0]  status;
        logic [3:0]  code;
        logic [7:0]  itt;
        logic [31:0] handle;
    } completion_t;

    // -----------------------------------------------------------------------
    // Target table entry and attribute word
    // -----------------------------------------------------------------------

    typedef struct {
        bit          valid;
        bit          stp;
        logic [7:0]  wide_mask;
        logic [1:0]  rate;
        int          ncq_depth;
        logic [63:0] address;
        bit          halted;
    } target_t;

    function automatic logic [31:0] attribute_word(target_t t, bit set_halted);
        /*verilator no_inline_task*/
        logic [31:0] word;
        word        = 32'h0;
        word[0]     = t.valid;
        word[1]     = t.stp;
        word[9:2]   = t.wide_mask;
        word[11:10] = t.rate;
        word[16:12] = 5'(t.ncq_depth - 1);
        word[17]    = set_halted;
        return word;
    endfunction

    // -----------------------------------------------------------------------
    // Per-tag state word of a slice, as TAG_DATA_LO returns it
    // -----------------------------------------------------------------------

    localparam int TAG_DELIVERED = 0;
    localparam int TAG_RECEIVING = 1;
    localparam int TAG_QUEUED    = 2;
    localparam int TAG_OPENING   = 3;
    localparam int TAG_SENDING   = 4;
    localparam int TAG_SENT      = 5;
    localparam int TAG_FAILED    = 6;

    function automatic logic [31:0] tag_state_word(int local_phy, bit stp, int ncq_tag, int target,
                                                   int retry, int rejects, int reason, int state);
        /*verilator no_inline_task*/
        logic [31:0] word;
        word        = 32'h0;
        word[28]    = 1'(local_phy);
        word[27]    = stp;
        word[26:22] = 5'(ncq_tag);
        word[21:14] = 8'(target);
        word[13:10] = 4'(retry);
        word[9:6]   = 4'(rejects);
        word[5:3]   = 3'(reason);
        word[2:0]   = 3'(state);
        return word;
    endfunction

    // -----------------------------------------------------------------------
    // Fate of one I/O at the link (what the bench's targets will do)
    // -----------------------------------------------------------------------

    // Outcome of one delivery attempt, as the reference model sees it
    typedef enum int {
        ATTEMPT_RESPONSE  = 0,
        ATTEMPT_REJECT    = 1,
        ATTEMPT_EXHAUSTED = 2,
        ATTEMPT_TIMEOUT   = 3,
        ATTEMPT_NAK       = 4,
        ATTEMPT_ABORTED   = 5,
        ATTEMPT_NCQ_ERROR = 6,
        ATTEMPT_BUSY      = 7
    } attempt_t;

    typedef struct {
        int          attempts;
        attempt_t    outcome[16];
        logic [7:0]  status;
        logic [7:0]  response_code;
        bit          sense;
    } fate_t;

    // -----------------------------------------------------------------------
    // Expected completion
    // -----------------------------------------------------------------------

    // The ITT of an I/O that reached a slice is filled in by the bench from
    // the command frames seen at the link; the model leaves it zero, as it is
    // for an I/O completed in dispatch. Sense entry and slice are likewise
    // taken from the slice that received the response.
    function automatic completion_t predict(descriptor_t desc, target_t target,
                                            logic [7:0] enabled_phys, int retry_limit,
                                            fate_t fate);
        /*verilator no_inline_task*/
        completion_t result;
        int          retries;
        result        = '0;
        result.handle = desc.handle;

        // Dispatch checks
        if (!target.valid || (target.wide_mask & enabled_phys) == 8'h00) begin
            result.code = 4'(CODE_NO_PATH);
            return result;
        end
        if (target.halted) begin
            result.code = 4'(CODE_HALTED);
            return result;
        end

        // Attempts
        retries = 0;
        for (int i = 0; i < fate.attempts; i++) begin
            result.retries = 4'(retries);
            case (fate.outcome[i])
                ATTEMPT_RESPONSE: begin
                    result.status = fate.status;
                    // a good STP completion carries no ATA status
                    if (target.stp) begin
                        result.code = 4'(fate.status[0] ? CODE_ATA : CODE_GOOD);
                        if (!fate.status[0])
                            result.status = 8'h00;
                        return result;
                    end
                    if (fate.status == SCSI_GOOD && (fate.response_code == 8'h00
                                                     || fate.response_code == 8'h08)) begin
                        result.code = 4'(CODE_GOOD);
                        return result;
                    end
                    if ((fate.status == SCSI_BUSY || fate.status == SCSI_TASK_SET_FULL)
                        && retries < retry_limit) begin
                        retries++;
                        continue;
                    end
                    result.code       = 4'(CODE_SCSI);
                    result.sense_held = fate.sense;
                    return result;
                end
                ATTEMPT_REJECT: begin
                    result.code = 4'(CODE_DELIVERY);
                    return result;
                end
                ATTEMPT_EXHAUSTED, ATTEMPT_TIMEOUT, ATTEMPT_NAK: begin
                    if (retries < retry_limit) begin
                        retries++;
                        continue;
                    end
                    result.code = 4'(CODE_DELIVERY);
                    return result;
                end
                ATTEMPT_BUSY: begin
                    if (retries < retry_limit) begin
                        retries++;
                        continue;
                    end
                    result.code   = 4'(CODE_SCSI);
                    result.status = SCSI_BUSY;
                    return result;
                end
                ATTEMPT_ABORTED: begin
                    result.code = 4'(CODE_ABORTED);
                    return result;
                end
                ATTEMPT_NCQ_ERROR: begin
                    result.code   = 4'(CODE_ATA);
                    result.status = fate.status;
                    return result;
                end
                default: ;
            endcase
        end
        result.code = 4'hF;
        return result;
    endfunction

    // Number of attempts that a delivery-failure target gives an I/O
    function automatic int attempts_for(int retry_limit);
        /*verilator no_inline_task*/
        return retry_limit + 1;
    endfunction

    // An SSP status that the engine retries
    function automatic bit retryable_status(logic [7:0] status);
        /*verilator no_inline_task*/
        return status == SCSI_BUSY || status == SCSI_TASK_SET_FULL;
    endfunction

    // -----------------------------------------------------------------------
    // Frames sent by the engine
    // -----------------------------------------------------------------------

    function automatic void open_frame(output logic [31:0] words[$], input bit initiator,
                                       input bit stp, input logic [7:0] target,
                                       input logic [63:0] destination, input logic [63:0] source);
        /*verilator no_inline_task*/
        logic [7:0] first;
        first = {initiator, 3'(stp ? 1 : 0), 4'h1};
        words = {};
        words.push_back({first, 8'h00, 8'h00, target});
        words.push_back(destination[63:32]);
        words.push_back(destination[31:0]);
        words.push_back(source[63:32]);
        words.push_back(source[31:0]);
        words.push_back(32'h0);
        words.push_back(32'h0);
        words.push_back(frame_crc(words));
    endfunction

    function automatic void command_frame(output logic [31:0] words[$], input descriptor_t desc,
                                          input logic [7:0] itt, input logic [63:0] destination,
                                          input logic [63:0] source);
        /*verilator no_inline_task*/
        words = {};
        words.push_back({8'h06, destination[23:0]});
        words.push_back({8'h00, source[23:0]});
        words.push_back(32'h0);
        words.push_back(32'h0);
        words.push_back({8'h00, itt, 16'hFFFF});
        words.push_back(32'h0);
        words.push_back({8'h00, desc.lun, 16'h0000});
        words.push_back(32'h0);
        words.push_back(32'h0);
        words.push_back({desc.opcode, 24'h000000});
        words.push_back({16'h0000, desc.lba[31:16]});
        words.push_back({desc.lba[15:0], 16'h0000});
        words.push_back({desc.length, 16'h0000});
        words.push_back(frame_crc(words));
    endfunction

    function automatic void h2d_fis(output logic [31:0] words[$], input descriptor_t desc,
                                    input logic [4:0] ncq_tag);
        /*verilator no_inline_task*/
        logic [7:0] command;
        command = desc.write ? 8'h61 : 8'h60;
        words = {};
        words.push_back({desc.length[7:0], command, 8'h80, FIS_H2D});
        words.push_back({8'h40, desc.lba[23:0]});
        words.push_back({desc.length[15:8], 16'h0000, desc.lba[31:24]});
        words.push_back({24'h000000, ncq_tag, 3'b000});
        words.push_back(32'h0);
        words.push_back(frame_crc(words));
    endfunction

    // -----------------------------------------------------------------------
    // Frames sent by the bench's targets
    // -----------------------------------------------------------------------

    function automatic void response_frame(output logic [31:0] words[$], input logic [7:0] itt,
                                           input logic [7:0] status, input logic [31:0] sense[$],
                                           input logic [7:0] response_code,
                                           input logic [63:0] initiator, input logic [63:0] target);
        /*verilator no_inline_task*/
        logic [1:0] datapres;
        datapres = (sense.size() > 0) ? 2'd2 : (response_code != 8'h00) ? 2'd1 : 2'd0;
        words = {};
        words.push_back({8'h07, initiator[23:0]});
        words.push_back({8'h00, target[23:0]});
        words.push_back(32'h0);
        words.push_back(32'h0);
        words.push_back({8'h00, itt, 16'hFFFF});
        words.push_back(32'h0);
        words.push_back(32'h0);
        words.push_back(32'h0);
        words.push_back({16'h0000, 6'h00, datapres, status});
        words.push_back(32'h0);
        words.push_back(32'(sense.size() * 4));
        words.push_back((datapres == 2'd1) ? 32'd4 : 32'd0);
        foreach (sense[i])
            words.push_back(sense[i]);
        if (datapres == 2'd1)
            words.push_back({24'h000000, response_code});
        words.push_back(frame_crc(words));
    endfunction

    function automatic void d2h_fis(output logic [31:0] words[$], input logic [7:0] status,
                                    input logic [7:0] error);
        /*verilator no_inline_task*/
        words = {};
        words.push_back({error, status, 8'h40, FIS_D2H});
        words.push_back({8'h40, 24'h000000});
        words.push_back(32'h0);
        words.push_back(32'h0);
        words.push_back(32'h0);
        words.push_back(frame_crc(words));
    endfunction

    function automatic void sdb_fis(output logic [31:0] words[$], input logic [7:0] status,
                                    input logic [7:0] error, input logic [31:0] sactive);
        /*verilator no_inline_task*/
        words = {};
        words.push_back({error, status, 8'h40, FIS_SDB});
        words.push_back(sactive);
        words.push_back(frame_crc(words));
    endfunction

    // Sense entry as the slice stores it: lengths, then up to 30 sense dwords
    function automatic void sense_entry_image(output logic [31:0] words[$], input logic [31:0] sense[$]);
        /*verilator no_inline_task*/
        words = {};
        words.push_back(32'(sense.size() * 4));
        words.push_back(32'h0);
        for (int i = 0; i < sense.size() && i < 30; i++)
            words.push_back(sense[i]);
    endfunction

    // Sense data that a target returns for one I/O (fixed format, key from the I/O)
    function automatic void sense_data(output logic [31:0] words[$], input int io, input int count);
        /*verilator no_inline_task*/
        words = {};
        for (int i = 0; i < count; i++)
            words.push_back({8'(io), 8'(i), 16'(io * 31 + i * 7) ^ 16'hA55A});
        if (count > 0)
            words[0] = {8'h70, 8'h00, 8'h05, 8'(io)};
    endfunction

endpackage
