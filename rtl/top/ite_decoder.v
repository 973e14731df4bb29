// ---------------------------------------------------------------------------
// ite_decoder.v : one-hot decode of an index with enable
// ---------------------------------------------------------------------------

module ite_decoder #(
    parameter INDEX_WIDTH = 8
) (
    input  wire                          enable,
    input  wire [INDEX_WIDTH-1:0]        index,
    output wire [(1 << INDEX_WIDTH)-1:0] onehot
);

    genvar k;

    generate
        for (k = 0; k < (1 << INDEX_WIDTH); k = k + 1) begin : g_bit
            assign onehot[k] = enable & (index == k);
        end
    endgenerate

endmodule
