// ============================================================================
// flm_reset_stage.v
// One pipeline stage of the core reset, beside the unit that it resets
// ============================================================================
//
// The stage is asserted at once by the synchronized reset and released one
// clock edge after it. Every unit on the core reset has one stage, so all of
// them leave reset in the same cycle. The register is kept apart in synthesis,
// where stages of equal inputs would otherwise be merged into one.

module flm_reset_stage (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    (* keep *) reg stage_q;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_q <= 1'b0;
        end else begin
            stage_q <= 1'b1;
        end
    end

    // The pin drives the reset directly in scan shift
    assign rst_n_out = scan_mode ? rst_n_in : stage_q;

endmodule
