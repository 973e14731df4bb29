// ---------------------------------------------------------------------------
// ite_first_set.v : lowest set bit as one-hot and index
// ---------------------------------------------------------------------------

module ite_first_set #(
    parameter WIDTH       = 8,
    parameter INDEX_WIDTH = 3
) (
    input  wire [WIDTH-1:0]       vector,
    output wire [WIDTH-1:0]       onehot,
    output wire [INDEX_WIDTH-1:0] index,
    output wire                   any
);

    // Parallel prefix OR keeps the depth at log2 of the width
    reg [WIDTH-1:0] prefix;
    integer step;
    integer bit_pos;

    always @* begin
        prefix = vector;
        for (step = 1; step < WIDTH; step = step * 2) begin
            for (bit_pos = WIDTH - 1; bit_pos >= step; bit_pos = bit_pos - 1) begin
                prefix[bit_pos] = prefix[bit_pos] | prefix[bit_pos - step];
            end
        end
    end

    assign onehot = vector & ~{prefix[WIDTH-2:0], 1'b0};
    assign any    = prefix[WIDTH-1];

    // Each index bit is a balanced OR over the one-hot bits whose position has it set
    genvar b;
    genvar k;

    generate
        for (b = 0; b < INDEX_WIDTH; b = b + 1) begin : g_index
            wire [WIDTH-1:0] select;
            for (k = 0; k < WIDTH; k = k + 1) begin : g_select
                assign select[k] = ((k >> b) & 1) == 1;
            end
            assign index[b] = |(onehot & select);
        end
    endgenerate

endmodule
