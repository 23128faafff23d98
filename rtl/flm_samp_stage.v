// ============================================================================
// flm_samp_stage.v
// One register stage of the antenna-sample pass-through
// ============================================================================

module flm_samp_stage (
    input  wire         clk,
    input  wire [159:0] d,
    output reg  [159:0] q
);

    always @(posedge clk) begin
        q <= d;
    end

endmodule
