// ---------------------------------------------------------------------------
// poweroff_link.sv : SSP link and target responder for one phy
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module poweroff_link (
    input  logic        clk,
    input  logic        tx_valid,
    output logic        tx_ready,
    input  logic [31:0] tx_data,
    input  logic        tx_sof,
    input  logic        tx_eof,
    input  logic [1:0]  tx_type,
    input  logic        close,
    output logic        rx_valid,
    input  logic        rx_ready,
    output logic [31:0] rx_data,
    output logic        rx_sof,
    output logic        rx_eof,
    output logic [1:0]  rx_type,
    output logic        ev_valid,
    output logic [2:0]  ev_code
);

    localparam int IDLE     = 0;
    localparam int OUTBOUND = 1;
    localparam int CLOSING  = 2;
    localparam int INBOUND  = 3;

    // Counters read by the bench
    int commands;
    int responses;
    int errors;

    int state;
    int cycle;

    // =======================================================================
    // CRC-32 of SAS frames, bit 31 first, result inverted
    // =======================================================================

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] dword);
        for (int i = 31; i >= 0; i--) begin
            logic feedback;
            feedback = crc[31] ^ dword[i];
            crc      = {crc[30:0], 1'b0};
            if (feedback)
                crc = crc ^ 32'h04C1_1DB7;
        end
        return crc;
    endfunction

    // =======================================================================
    // Link events, at most one a cycle
    // =======================================================================

    int       event_due [$];
    int       event_kind [$];

    task automatic post_event(input int delay, input int code);
        event_due.push_back(cycle + delay);
        event_kind.push_back(code);
    endtask

    // =======================================================================
    // Outbound frames
    // =======================================================================

    logic [31:0] frame [0:15];
    int          words;
    logic [31:0] running_crc;
    logic [31:0] last_dword;
    bit          tx_busy;
    logic [7:0]  open_target;
    int          pending_target [$];
    int          pending_itt [$];

    task automatic end_of_frame(input logic [1:0] kind);
        if (~running_crc !== last_dword) begin
            errors++;
            $display("ERROR link %m: outbound frame type %0d with a bad CRC", kind);
        end

        if (kind == 2'd0) begin
            open_target = frame[0][7:0];
            if (state == IDLE) begin
                state = OUTBOUND;
                post_event(3, 1);
            end else if (state == INBOUND) begin
                // Our inbound connection wins the collision
                post_event(3, 2);
            end else begin
                errors++;
                $display("ERROR link %m: OPEN in state %0d", state);
            end
        end else if (kind == 2'd1 && words == 14 && frame[0][31:24] == 8'h06 && state == OUTBOUND) begin
            commands++;
            pending_target.push_back(open_target);
            pending_itt.push_back(frame[4][23:16]);
            post_event(2, 5);
        end else begin
            errors++;
            $display("ERROR link %m: unexpected outbound frame type %0d, %0d dwords, state %0d",
                     kind, words, state);
        end
    endtask

    // =======================================================================
    // Inbound OPEN and SSP RESPONSE
    // =======================================================================

    logic [31:0] inbound [0:20];
    int          inbound_words;
    int          inbound_sent;

    task automatic build_response(input logic [7:0] target, input logic [7:0] itt);
        logic [31:0] crc;

        // OPEN address frame from the target, 7 dwords and CRC
        inbound[0] = {8'h01, 8'h00, 8'h00, target};
        inbound[1] = 32'h0;
        inbound[2] = 32'h0;
        inbound[3] = 32'h5000_C500;
        inbound[4] = {24'h0, target};
        inbound[5] = 32'h0;
        inbound[6] = 32'h0;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < 7; i++)
            crc = crc_step(crc, inbound[i]);
        inbound[7] = ~crc;

        // RESPONSE frame, STATUS GOOD, no data, 12 dwords and CRC
        for (int i = 8; i < 20; i++)
            inbound[i] = 32'h0;
        inbound[8]  = {8'h07, 24'h0};
        inbound[12] = {8'h00, itt, 16'hFFFF};
        crc = 32'hFFFF_FFFF;
        for (int i = 8; i < 20; i++)
            crc = crc_step(crc, inbound[i]);
        inbound[20] = ~crc;
        inbound_words = 21;
        inbound_sent  = 0;
    endtask

    // =======================================================================
    // Cycle
    // =======================================================================

    initial begin
        state    = IDLE;
        tx_ready = 1'b1;
        rx_valid = 1'b0;
        rx_sof   = 1'b0;
        rx_eof   = 1'b0;
        rx_type  = 2'd0;
        rx_data  = 32'h0;
        ev_valid = 1'b0;
        ev_code  = 3'd0;
    end

    always @(posedge clk) begin
        cycle++;

        // Outbound stream
        if ($isunknown(tx_valid) || (tx_valid && (^{tx_sof, tx_eof, tx_type}) === 1'bx)) begin
            errors++;
            $display("ERROR link %m: unknown value on the transmit controls");
        end else if (tx_valid) begin
            if (tx_sof) begin
                words       = 0;
                running_crc = 32'hFFFF_FFFF;
                tx_busy     = 1'b1;
            end
            if (words < 16)
                frame[words] = tx_data;
            if (!tx_eof)
                running_crc = crc_step(running_crc, tx_data);
            words++;
            if (tx_eof) begin
                last_dword = tx_data;
                tx_busy    = 1'b0;
                end_of_frame(tx_type);
            end
        end

        if (close === 1'b1) begin
            if (state == OUTBOUND) begin
                state = CLOSING;
                post_event(3, 7);
            end else begin
                errors++;
                $display("ERROR link %m: close without an outbound connection");
            end
        end

        // Inbound stream: a dword a cycle, each frame starts on rx_ready
        rx_valid <= 1'b0;
        rx_sof   <= 1'b0;
        rx_eof   <= 1'b0;
        if (state == IDLE && pending_itt.size() > 0 && !tx_valid && !tx_busy && rx_ready === 1'b1) begin
            build_response(pending_target.pop_front(), pending_itt.pop_front());
            state = INBOUND;
        end
        if (state == INBOUND && inbound_sent < inbound_words) begin
            if ((inbound_sent != 0 && inbound_sent != 8) || rx_ready === 1'b1) begin
                rx_valid <= 1'b1;
                rx_sof   <= (inbound_sent == 0 || inbound_sent == 8);
                rx_eof   <= (inbound_sent == 7 || inbound_sent == 20);
                rx_type  <= (inbound_sent < 8) ? 2'd0 : 2'd1;
                rx_data  <= inbound[inbound_sent];
                inbound_sent++;
                if (inbound_sent == inbound_words) begin
                    responses++;
                    post_event(3, 7);
                end
            end
        end

        // Events
        ev_valid <= 1'b0;
        if (event_due.size() > 0 && event_due[0] <= cycle) begin
            int code;
            code = event_kind.pop_front();
            void'(event_due.pop_front());
            ev_valid <= 1'b1;
            ev_code  <= code[2:0];
            if (code == 7)
                state = IDLE;
        end
    end

endmodule
