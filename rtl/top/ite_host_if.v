// ---------------------------------------------------------------------------
// ite_host_if.v : descriptor skid buffer and completion FIFO
// ---------------------------------------------------------------------------

module ite_host_if (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_rst_n,
    input  wire         test_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,
    input  wire         hold,

    // Host descriptors
    input  wire         host_desc_valid,
    output wire         host_desc_ready,
    input  wire [127:0] host_desc_data,

    // Descriptor head to dispatch
    output wire         desc_valid,
    output wire [127:0] desc_data,
    input  wire         desc_take,

    // Host completions
    output wire         host_cpl_valid,
    input  wire         host_cpl_ready,
    output wire [63:0]  host_cpl_data,

    // Completion writes from the completion unit
    input  wire         cpl_push,
    input  wire [63:0]  cpl_data,
    output wire         cpl_room
);

    // -----------------------------------------------------------------------
    // Descriptor skid buffer
    // -----------------------------------------------------------------------

    reg  [1:0]   skid_count;
    reg          skid_ready;
    reg          skid_write;
    reg          skid_read;
    wire [255:0] skid_data;

    // Two entries in turn: a descriptor is written into the entry under the write pointer
    // and read from the one under the read pointer. desc_take comes from a register in
    // dispatch a cycle after the take, and it moves only the read pointer and the count, so
    // no entry clock gate or data select waits for it.
    wire desc_accept = host_desc_valid & skid_ready;
    wire desc_pop    = desc_take & (skid_count != 2'd0);

    wire [1:0] skid_count_next = skid_count + {1'b0, desc_accept} - {1'b0, desc_pop};

    assign host_desc_ready = skid_ready;
    assign desc_valid      = (skid_count != 2'd0);
    assign desc_data       = skid_read ? skid_data[255:128] : skid_data[127:0];

    wire [4:0] skid_chain = {skid_count, skid_ready, skid_write, skid_read};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_ready <= 1'b0;
            skid_write <= 1'b0;
        end else if (scan_en) begin
            {skid_ready, skid_write} <= {skid_write, skid_read};
        end else begin
            skid_ready <= (skid_count_next != 2'd2) & ~hold;
            skid_write <= skid_write ^ desc_accept;
        end
    end

    // The count and read pointer reach the attribute SRAM's port registers through
    // dispatch, so they take the clocked core reset
    always @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            skid_count <= 2'd0;
            skid_read  <= 1'b0;
        end else if (!edge_rst_n) begin
            skid_count <= 2'd0;
            skid_read  <= 1'b0;
        end else if (scan_en) begin
            skid_count <= {skid_count[0], skid_ready};
            skid_read  <= scan_in;
        end else begin
            skid_count <= skid_count_next;
            skid_read  <= skid_read ^ desc_pop;
        end
    end

    // Entries, one clock gate each
    genvar slot;

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_skid
            wire        slot_clk;
            wire        slot_scan_in;
            reg [127:0] slot_data;

            if (slot == 0) begin : g_first
                assign slot_scan_in = skid_chain[4];
            end else begin : g_next
                assign slot_scan_in = skid_data[127];
            end

            ite_clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (desc_accept & ((slot == 1) ? skid_write : ~skid_write)),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (scan_en) begin
                    slot_data <= {slot_data[126:0], slot_scan_in};
                end else begin
                    slot_data <= host_desc_data;
                end
            end

            assign skid_data[slot*128 +: 128] = slot_data;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Completion FIFO
    // -----------------------------------------------------------------------

    localparam [4:0] ROOM_LEVEL = 5'd10;

    wire [1023:0] fifo_data;
    reg  [3:0]    fifo_write_ptr;
    reg  [3:0]    fifo_read_ptr;
    reg  [4:0]    fifo_count;
    reg           fifo_room;
    reg           out_valid;
    reg  [63:0]   out_data;

    // Every completion is written to the entry under the write pointer. When the FIFO is
    // empty the output register takes it from cpl_data as well, and the entry is read out at
    // once. host_cpl_ready therefore reaches only the enables below, never a data select.
    wire fifo_empty = (fifo_count == 5'd0);
    wire out_avail  = ~fifo_empty | cpl_push;
    wire out_free   = ~out_valid | host_cpl_ready;
    wire out_load   = out_free & out_avail;

    wire [4:0] count_held   = fifo_count + {4'd0, cpl_push};
    wire [4:0] count_popped = count_held - 5'd1;

    assign host_cpl_valid = out_valid;
    assign host_cpl_data  = out_data;
    assign cpl_room       = fifo_room;

    wire [14:0] cpl_chain = {fifo_write_ptr, fifo_read_ptr, fifo_count, fifo_room, out_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_ptr <= 4'd0;
            fifo_read_ptr  <= 4'd0;
            fifo_count     <= 5'd0;
            out_valid      <= 1'b0;
        end else if (scan_en) begin
            {fifo_write_ptr, fifo_read_ptr, fifo_count} <= cpl_chain[13:1];
            out_valid <= skid_data[255];
        end else begin
            fifo_write_ptr <= fifo_write_ptr + {3'd0, cpl_push};
            if (out_load) begin
                fifo_read_ptr <= fifo_read_ptr + 4'd1;
                fifo_count    <= count_popped;
            end else begin
                fifo_count    <= count_held;
            end
            if (out_free) begin
                out_valid <= out_avail;
            end
        end
    end

    // Room for the six completions that can be in flight behind it: one in the
    // completion register, one in each of the four completion pipeline stages (a direct
    // completion takes the place of an empty last stage), and the item taken while the
    // room is seen. The flag reaches the attribute SRAM's port registers through
    // dispatch, so it takes the clocked core reset.
    always @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            fifo_room <= 1'b0;
        end else if (!edge_rst_n) begin
            fifo_room <= 1'b0;
        end else if (scan_en) begin
            fifo_room <= out_valid;
        end else if (out_load) begin
            fifo_room <= (count_popped <= ROOM_LEVEL);
        end else begin
            fifo_room <= (count_held <= ROOM_LEVEL);
        end
    end

    // Output register
    wire out_clk;

    ite_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_load),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always @(posedge out_clk) begin
        if (scan_en) begin
            out_data <= {out_data[62:0], cpl_chain[14]};
        end else if (fifo_empty) begin
            out_data <= cpl_data;
        end else begin
            out_data <= fifo_data[fifo_read_ptr*64 +: 64];
        end
    end

    // Storage entries, one clock gate each
    genvar entry;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            wire       entry_clk;
            wire       entry_scan_in;
            reg [63:0] entry_data;

            if (entry == 0) begin : g_first
                assign entry_scan_in = out_data[63];
            end else begin : g_next
                assign entry_scan_in = fifo_data[entry*64-1];
            end

            // The enable waits for neither the output register nor host_cpl_ready
            ite_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (cpl_push & (fifo_write_ptr == entry)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (scan_en) begin
                    entry_data <= {entry_data[62:0], entry_scan_in};
                end else begin
                    entry_data <= cpl_data;
                end
            end

            assign fifo_data[entry*64 +: 64] = entry_data;
        end
    endgenerate

    assign scan_out = fifo_data[1023];

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // Scan-loaded state breaks these invariants, so they hold outside test mode only.
    // They are judged out of reset, and only once a reset has been seen at a clock
    // edge, because in gate-level simulation every register starts from a random
    // value, the reset synchronizer's too.
`ifndef SYNTHESIS
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        if (reset_seen && rst_n && !scan_en && !test_mode) begin
            assert (!(cpl_push && !out_load && fifo_count == 5'd16));
            // The skid pointers differ exactly when one descriptor is held
            assert ((skid_write ^ skid_read) == (skid_count == 2'd1));
            assert (skid_count != 2'd3);
            // The late pop always finds its descriptor, and a full skid takes none
            assert (!desc_take || (skid_count != 2'd0));
            assert (!(desc_accept && !desc_pop && (skid_count == 2'd2)));
        end
    end

    // Room bound: counted from the last cycle in which the room was seen, at most 6
    // completions arrive, pops left out. The count restarts in reset and scan shift,
    // which leave it meaningless.
    reg [4:0] late = 5'd0;

    always @(posedge clk) begin
        if (fifo_room || !rst_n || scan_en)
            late <= {4'd0, cpl_push};
        else
            late <= late + {4'd0, cpl_push};
        if (reset_seen && rst_n && !scan_en && !test_mode) begin
            assert (!fifo_room || (fifo_count <= ROOM_LEVEL));
            assert (late + {4'd0, cpl_push} <= 5'd6);
        end
    end
`endif

endmodule
