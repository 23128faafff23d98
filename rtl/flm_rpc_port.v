// ============================================================================
// flm_rpc_port.v
// RPC and DRCLock port register
// ============================================================================

module flm_rpc_port #(
    parameter LANES = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         tb_aligned,

    input  wire         rpc_valid,
    input  wire [3:0]   rpc_lane,
    input  wire [127:0] rpc_data,

    output reg          rpc_q_valid,
    output reg  [3:0]   rpc_q_lane,
    output reg  [127:0] rpc_q_data,
    output reg          bad_rpc_pulse
);

    localparam integer LANE_COUNT = LANES;
    localparam [4:0]   LANE_LIMIT = LANE_COUNT[4:0];

    // Stage 0, words before alignment are not taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpc_q_valid <= 1'b0;
            rpc_q_lane  <= 4'd0;
        end else begin
            rpc_q_valid <= rpc_valid && tb_aligned;
            rpc_q_lane  <= rpc_lane;
        end
    end

    // The word is qualified by rpc_q_valid, so it needs no reset
    always @(posedge clk) begin
        rpc_q_data <= rpc_data;
    end

    // Lane number check
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_rpc_pulse <= 1'b0;
        end else begin
            bad_rpc_pulse <= rpc_q_valid && ({1'b0, rpc_q_lane} >= LANE_LIMIT);
        end
    end

endmodule
