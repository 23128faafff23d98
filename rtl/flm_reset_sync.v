// ============================================================================
// flm_reset_sync.v
// Reset synchronizer with scan bypass
// ============================================================================

module flm_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage1_q;
    reg stage2_q;

    // Asserted at once, released after two clock edges
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // The pin drives the reset directly in scan shift
    assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule
