// ---------------------------------------------------------------------------
// ite_slice_rx_path.v : receive path of one phy
// ---------------------------------------------------------------------------

module ite_slice_rx_path (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_in,
    output wire        scan_out,

    // Phy receive
    input  wire        phy_rx_valid,
    input  wire        phy_rx_sof,
    input  wire        phy_rx_eof,
    input  wire [1:0]  phy_rx_type,
    input  wire [31:0] phy_rx_data,
    output wire        phy_rx_ready,

    // Link events
    input  wire        phy_ev_valid,
    input  wire [2:0]  phy_ev_code,
    output wire        open_reject,

    // Receive stop (SRAM under test or abort), and the abort
    // level that clears the queues
    input  wire        block,
    input  wire        abort,

    // Sense entry reservation
    input  wire        reserve_valid,
    input  wire [2:0]  reserve_entry,
    output wire        reserve_take,

    // Sense write buffer head
    output wire        sense_valid,
    output wire [7:0]  sense_addr,
    output wire [31:0] sense_data,
    input  wire        sense_pop,

    // Record queue head, and the record behind it
    output wire        record_valid,
    output wire [63:0] record_data,
    input  wire        record_pop,
    output wire        second_valid,
    output wire [63:0] second_data,
    input  wire        second_pop,

    // Counter events
    output wire        crc_error,
    output wire        frame_dropped
);

    localparam [1:0]  TYPE_OPEN             = 2'd0;
    localparam [1:0]  TYPE_SSP              = 2'd1;
    localparam [1:0]  TYPE_STP              = 2'd2;
    localparam [7:0]  SSP_RESPONSE          = 8'h07;
    localparam [7:0]  FIS_D2H               = 8'h34;
    localparam [7:0]  FIS_SDB               = 8'hA1;
    localparam [1:0]  DATAPRES_RESPONSE     = 2'd1;
    localparam [1:0]  DATAPRES_SENSE        = 2'd2;
    localparam [31:0] CRC_SEED              = 32'hFFFF_FFFF;
    localparam [2:0]  EVENT_REJECT_RETRY    = 3'd2;
    localparam [2:0]  EVENT_REJECT_NO_RETRY = 3'd3;

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------

    reg        in_valid;
    reg        in_sof;
    reg        in_eof;
    reg [1:0]  in_type;
    reg [31:0] in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_sof   <= 1'b0;
            in_eof   <= 1'b0;
            in_type  <= 2'd0;
            in_data  <= 32'd0;
        end else if (scan_en) begin
            {in_valid, in_sof, in_eof, in_type, in_data} <= {in_sof, in_eof, in_type, in_data, scan_in};
        end else begin
            in_valid <= phy_rx_valid;
            in_sof   <= phy_rx_sof;
            in_eof   <= phy_rx_eof;
            in_type  <= phy_rx_type;
            in_data  <= phy_rx_data;
        end
    end

    // -----------------------------------------------------------------------
    // Dword position and CRC
    // -----------------------------------------------------------------------

    reg  [5:0]  dword_count;
    reg  [1:0]  type_held;
    reg         in_frame;
    reg  [31:0] crc_state;

    wire [5:0]  index      = in_sof ? 6'd0 : dword_count;
    wire [1:0]  frame_type = in_sof ? in_type : type_held;
    wire        first      = in_valid & in_sof;
    wire        last       = in_valid & in_eof;
    wire        body       = in_valid & ~in_eof;
    wire        is_open    = (frame_type == TYPE_OPEN);
    wire        is_ssp     = (frame_type == TYPE_SSP);
    wire        is_stp     = (frame_type == TYPE_STP);

    wire [31:0] crc_base   = in_sof ? CRC_SEED : crc_state;
    wire [31:0] crc_next;
    wire        crc_ok     = (~crc_base == in_data);

    ite_crc32 u_crc (
        .crc_in  (crc_base),
        .data    (in_data),
        .crc_out (crc_next)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dword_count <= 6'd0;
            type_held   <= 2'd0;
            in_frame    <= 1'b0;
            crc_state   <= CRC_SEED;
        end else if (scan_en) begin
            {dword_count, type_held, in_frame, crc_state} <= {dword_count[4:0], type_held, in_frame, crc_state, in_valid};
        end else if (in_valid) begin
            if (in_eof)
                dword_count <= 6'd0;
            else if (index != 6'd63)
                dword_count <= index + 6'd1;
            if (in_sof)
                type_held <= in_type;
            in_frame <= ~in_eof;
            if (~in_eof)
                crc_state <= crc_next;
        end
    end

    // -----------------------------------------------------------------------
    // Field capture
    // -----------------------------------------------------------------------

    reg        response;
    reg        fis_d2h;
    reg        fis_sdb;
    reg [7:0]  tag_field;
    reg [7:0]  status_field;
    reg [7:0]  error_field;
    reg [1:0]  datapres;
    reg [5:0]  response_code;
    reg [5:0]  sense_words;
    reg [31:0] sactive;
    reg        sense_frame;
    reg        overflow;
    reg [7:0]  connection_target;
    reg        connection_valid;
    reg        event_valid;
    reg [2:0]  event_code;

    // A frame under way during an abort is discarded to its end, and so
    // are the dwords that follow it up to the next start of frame
    reg        discard;

    wire       cut                = abort | (discard & ~first);
    wire       ssp_body           = body & is_ssp;
    wire       stp_body           = body & is_stp;
    // Entry words 0 and 1 are the two length dwords, then up to 30 sense dwords
    wire       sense_length_long  = |in_data[31:7] | (in_data[6:0] > 7'd120);
    wire [5:0] sense_length_quads = {1'b0, in_data[6:2]} + {5'd0, |in_data[1:0]};
    wire [5:0] sense_length_words = sense_length_long ? 6'd32 : sense_length_quads + 6'd2;
    wire [5:0] sense_offset       = index - 6'd10;
    wire       sense_push_want    = ssp_body & sense_frame & ~cut & (index >= 6'd10) &
                                    ((index == 6'd10) | (sense_offset < sense_words));
    wire       sense_full;

    // Record conditions at the CRC dword
    wire       ssp_good    = is_ssp & response & (index >= 6'd12);
    wire       sdb_good    = is_stp & fis_sdb & (index >= 6'd2) & connection_valid;
    wire       d2h_good    = is_stp & fis_d2h & (index >= 6'd5) & connection_valid;
    wire       open_good   = is_open & (index >= 6'd7);
    wire       record_full;
    wire       record_push = last & crc_ok & (ssp_good | sdb_good | d2h_good) & ~record_full & ~cut;
    wire       sense_keep  = ssp_good & sense_frame & (sense_words != 6'd0) & ~overflow & reserve_valid;

    wire       field_scan_in = dword_count[5];
    wire       field_scan_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response          <= 1'b0;
            fis_d2h           <= 1'b0;
            fis_sdb           <= 1'b0;
            tag_field         <= 8'd0;
            status_field      <= 8'd0;
            error_field       <= 8'd0;
            datapres          <= 2'd0;
            response_code     <= 6'd0;
            sense_words       <= 6'd0;
            sactive           <= 32'd0;
            sense_frame       <= 1'b0;
            overflow          <= 1'b0;
            connection_target <= 8'd0;
            connection_valid  <= 1'b0;
            event_valid       <= 1'b0;
            event_code        <= 3'd0;
        end else if (scan_en) begin
            {response, fis_d2h, fis_sdb, tag_field, status_field, error_field, datapres, response_code,
             sense_words, sactive, sense_frame, overflow, connection_target, connection_valid,
             event_valid, event_code} <=
            {fis_d2h, fis_sdb, tag_field, status_field, error_field, datapres, response_code,
             sense_words, sactive, sense_frame, overflow, connection_target, connection_valid,
             event_valid, event_code, field_scan_in};
        end else begin
            // Frame header
            if (first) begin
                response      <= is_ssp & (in_data[31:24] == SSP_RESPONSE);
                fis_d2h       <= is_stp & (in_data[7:0] == FIS_D2H);
                fis_sdb       <= is_stp & (in_data[7:0] == FIS_SDB);
                overflow      <= 1'b0;
                sense_frame   <= 1'b0;
                datapres      <= 2'd0;
                response_code <= 6'd0;
            end

            // Inbound OPEN connection tag
            if (first & is_open)
                tag_field <= in_data[7:0];

            // SSP RESPONSE fields, a TAG above FFh drops the frame
            if (ssp_body & (index == 6'd4)) begin
                tag_field <= in_data[23:16];
                response  <= response & (in_data[31:24] == 8'h00);
            end
            if (ssp_body & (index == 6'd8)) begin
                datapres     <= in_data[9:8];
                status_field <= in_data[7:0];
                sense_frame  <= response & (in_data[9:8] == DATAPRES_SENSE);
            end
            if (ssp_body & (index == 6'd10))
                sense_words <= sense_length_words;
            if (ssp_body & (index == 6'd12) & (datapres == DATAPRES_RESPONSE))
                response_code <= in_data[5:0];
            if (sense_push_want & sense_full)
                overflow <= 1'b1;

            // STP status FIS fields
            if (stp_body & (index == 6'd0)) begin
                status_field <= in_data[23:16];
                error_field  <= in_data[31:24];
            end
            if (stp_body & (index == 6'd1))
                sactive <= in_data;

            // Frame end
            if (last)
                sense_frame <= 1'b0;

            // Link events
            event_valid <= phy_ev_valid;
            event_code  <= phy_ev_code;

            // Connection target from the inbound OPEN
            if (last & is_open) begin
                connection_target <= tag_field;
                connection_valid  <= crc_ok & open_good;
            end
        end
    end

    assign field_scan_out = response;
    assign open_reject    = event_valid & ((event_code == EVENT_REJECT_RETRY) | (event_code == EVENT_REJECT_NO_RETRY));

    // -----------------------------------------------------------------------
    // Record assembly
    // -----------------------------------------------------------------------

    wire [2:0]  kept_entry = sense_keep ? reserve_entry : 3'd0;
    wire        bsy_clear  = fis_d2h & ~status_field[7];
    wire [31:0] sdb_mask   = fis_sdb ? sactive : 32'd0;

    wire [63:0] ssp_record = {32'd0, 2'b00, kept_entry, sense_keep, response_code, datapres,
                              status_field, tag_field, 2'd0};
    wire [63:0] stp_record = {sdb_mask, status_field[0], bsy_clear, 3'd0, 1'b0, error_field,
                              status_field, connection_target, 2'd1};
    wire [63:0] record_new = is_ssp ? ssp_record : stp_record;

    // -----------------------------------------------------------------------
    // Status pulses and receive credit
    // -----------------------------------------------------------------------

    // The credit counts the frame in flight against the two-entry record
    // queue, so a frame may follow the last dword of the one before. A frame
    // that starts while the credit is being computed is seen one cycle late,
    // but it keeps the link busy until then. The sense buffer must be empty,
    // so it never holds two frames' words.
    reg         take_pulse;
    reg         crc_error_pulse;
    reg         dropped_pulse;
    reg         ready;
    reg  [1:0]  record_count;
    reg  [4:0]  sense_count;

    wire        frame_open  = in_frame | first;
    wire        record_room = (record_count == 2'd0) | ((record_count == 2'd1) & ~frame_open);
    wire        ready_next  = ~block & reserve_valid & ~take_pulse & ~sense_frame & record_room &
                              (sense_count == 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_pulse      <= 1'b0;
            crc_error_pulse <= 1'b0;
            dropped_pulse   <= 1'b0;
            ready           <= 1'b0;
            discard         <= 1'b0;
        end else if (scan_en) begin
            {take_pulse, crc_error_pulse, dropped_pulse, ready, discard} <= {crc_error_pulse, dropped_pulse, ready, discard, field_scan_out};
        end else begin
            take_pulse      <= record_push & sense_keep;
            crc_error_pulse <= last & ~crc_ok;
            dropped_pulse   <= last & crc_ok & ~record_push & ~(is_open & open_good) & ~cut;
            ready           <= ready_next;
            discard         <= cut;
        end
    end

    assign phy_rx_ready  = ready;
    assign reserve_take  = take_pulse;
    assign crc_error     = crc_error_pulse;
    assign frame_dropped = dropped_pulse;

    // -----------------------------------------------------------------------
    // Record queue
    // -----------------------------------------------------------------------

    reg          record_write;
    reg          record_read;
    wire [127:0] record_bank;
    wire [2:0]   record_chain;
    wire         record_pull = record_pop & (record_count != 2'd0);

    // A status FIS record may leave ahead of a held RESPONSE record. Taking the
    // second entry frees the place behind the head, so the write pointer steps
    // back onto it.
    wire         record_skip = second_pop & (record_count == 2'd2);

    assign record_full     = (record_count == 2'd2);
    assign record_chain[0] = take_pulse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_write <= 1'b0;
            record_read  <= 1'b0;
            record_count <= 2'd0;
        end else if (scan_en) begin
            {record_write, record_read, record_count} <= {record_read, record_count, record_chain[2]};
        end else if (abort) begin
            record_write <= 1'b0;
            record_read  <= 1'b0;
            record_count <= 2'd0;
        end else begin
            if (record_push | record_skip)
                record_write <= ~record_write;
            if (record_pull)
                record_read <= ~record_read;
            if (record_push & ~record_pull)
                record_count <= record_count + 2'd1;
            else if (~record_push & (record_pull | record_skip))
                record_count <= record_count - 2'd1;
        end
    end

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : g_record
            localparam POSITION = (r == 1);
            wire       gated_clk;
            reg [63:0] entry;

            ite_clock_gate u_gate (
                .clk       (clk),
                .enable    (record_push & (record_write == POSITION)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (scan_en)
                    entry <= {entry[62:0], record_chain[r]};
                else
                    entry <= record_new;
            end

            assign record_bank[r*64 +: 64] = entry;
            assign record_chain[r+1]       = entry[63];
        end
    endgenerate

    assign record_valid = (record_count != 2'd0);
    assign record_data  = record_read ? record_bank[127:64] : record_bank[63:0];
    assign second_valid = (record_count == 2'd2);
    assign second_data  = record_read ? record_bank[63:0] : record_bank[127:64];

    // -----------------------------------------------------------------------
    // Sense write buffer
    // -----------------------------------------------------------------------

    // Words are queued with a first-word flag only. The entry and word
    // address are rebuilt on the drain side, which is safe because a frame's
    // first sense word finds the buffer empty.
    // The buffer has 20 places because both phys may store 32 words at a
    // dword a cycle while the sense buffer takes one write a cycle. Each path
    // is drained at least every other cycle, so a word finds at most 16 ahead
    // of it, and one more for every two ring fetches during the frame.
    localparam integer SENSE_DEPTH = 20;
    localparam [4:0]   SENSE_LAST  = SENSE_DEPTH - 1;

    reg  [4:0]   sense_write;
    reg  [4:0]   sense_read;
    reg  [2:0]   frame_entry;
    reg  [4:0]   drain_word;
    wire [659:0] sense_bank;
    wire [20:0]  sense_chain;
    wire         sense_push = sense_push_want & ~sense_full;
    wire         sense_pull = sense_pop & (sense_count != 5'd0);
    wire         sense_first = (sense_offset == 6'd0);
    wire [32:0]  sense_new  = {sense_first, in_data};
    wire [32:0]  sense_head = sense_bank[sense_read*33 +: 33];

    assign sense_full     = (sense_count == SENSE_DEPTH);
    assign sense_chain[0] = sense_write[4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sense_write <= 5'd0;
            sense_read  <= 5'd0;
            sense_count <= 5'd0;
            frame_entry <= 3'd0;
            drain_word  <= 5'd0;
        end else if (scan_en) begin
            {sense_write, sense_read, sense_count, frame_entry, drain_word} <=
            {sense_write[3:0], sense_read, sense_count, frame_entry, drain_word, record_write};
        end else if (abort) begin
            sense_write <= 5'd0;
            sense_read  <= 5'd0;
            sense_count <= 5'd0;
        end else begin
            if (sense_push)
                sense_write <= (sense_write == SENSE_LAST) ? 5'd0 : sense_write + 5'd1;
            if (sense_pull)
                sense_read <= (sense_read == SENSE_LAST) ? 5'd0 : sense_read + 5'd1;
            if (sense_push & ~sense_pull)
                sense_count <= sense_count + 5'd1;
            else if (~sense_push & sense_pull)
                sense_count <= sense_count - 5'd1;
            if (sense_push & sense_first)
                frame_entry <= reserve_entry;
            if (sense_pull)
                drain_word <= sense_head[32] ? 5'd1 : drain_word + 5'd1;
        end
    end

    genvar w;
    generate
        for (w = 0; w < SENSE_DEPTH; w = w + 1) begin : g_sense
            localparam [4:0] POSITION = w;
            wire       gated_clk;
            reg [32:0] entry;

            ite_clock_gate u_gate (
                .clk       (clk),
                .enable    (sense_push & (sense_write == POSITION)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (scan_en)
                    entry <= {entry[31:0], sense_chain[w]};
                else
                    entry <= sense_new;
            end

            assign sense_bank[w*33 +: 33] = entry;
            assign sense_chain[w+1]       = entry[32];
        end
    endgenerate

    assign sense_valid = (sense_count != 5'd0);
    assign sense_addr  = {frame_entry, sense_head[32] ? 5'd0 : drain_word};
    assign sense_data  = sense_head[31:0];
    assign scan_out    = sense_chain[SENSE_DEPTH];

endmodule
