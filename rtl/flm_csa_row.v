// ============================================================================
// flm_csa_row.v
// One 17-bit row of 3:2 carry-save compressors
// ============================================================================

module flm_csa_row (
    input  wire [16:0] a,
    input  wire [16:0] b,
    input  wire [16:0] c,
    input  wire        fill,
    output wire [16:0] sum,
    output wire [16:0] carry
);

    wire [16:0] majority;

    assign sum      = a ^ b ^ c;
    assign majority = (a & b) | (a & c) | (b & c);

    // The carry row is shifted up, so its free bit 0 takes one more bit of
    // weight 1 from the caller.
    assign carry    = {majority[15:0], fill};

endmodule
