// ---------------------------------------------------------------------------
// ite_crc32.v : CRC-32 next state, one dword per cycle
// ---------------------------------------------------------------------------

module ite_crc32 (
    input  wire [31:0] crc_in,
    input  wire [31:0] data,
    output wire [31:0] crc_out
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    // Bit 31 of the dword enters first. With a dword as wide as the CRC the
    // next remainder is a linear function of (crc_in ^ data) alone, so each
    // output bit is one XOR tree over a fixed set of those 32 bits.
    function [31:0] taps;
        input [4:0] out_bit;
        integer in_bit;
        integer step;
        reg [31:0] remainder;
        begin
            taps = 32'd0;
            for (in_bit = 0; in_bit < 32; in_bit = in_bit + 1) begin
                remainder = 32'd1 << in_bit;
                for (step = 0; step < 32; step = step + 1)
                    remainder = {remainder[30:0], 1'b0} ^ ({32{remainder[31]}} & POLYNOMIAL);
                taps[in_bit] = remainder[out_bit];
            end
        end
    endfunction

    wire [31:0] sum = crc_in ^ data;

    genvar j;
    generate
        for (j = 0; j < 32; j = j + 1) begin : g_bit
            localparam [4:0]  OUT  = j;
            localparam [31:0] TAPS = taps(OUT);
            assign crc_out[j] = ^(sum & TAPS);
        end
    endgenerate

endmodule
