// ============================================================================
// flm_outstage.v
// Chip output registers and chip strobe
// ============================================================================

module flm_outstage #(
    parameter LANES = 12
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                tb_aligned,
    input  wire [6:0]          tb_phase,
    input  wire [24*LANES-1:0] lane_chip,

    output wire [24*LANES-1:0] chip_data,
    output reg                 chip_strobe
);

    localparam integer LANE_COUNT   = LANES;
    localparam [6:0]   STROBE_PHASE = LANE_COUNT[6:0] - 7'd1;

    // Output register of each lane, loaded at global phase k
    genvar k;
    genvar group;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            localparam [6:0] LOAD_PHASE = k;

            wire        load = tb_aligned && (tb_phase == LOAD_PHASE);
            wire [23:0] chip_word;

            // Three groups of eight bits, each on a gate of its own
            for (group = 0; group < 3; group = group + 1) begin : g_group
                wire      gated_clk;
                reg [7:0] chip_q;

                flm_clkgate u_gate (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        chip_q <= 8'd0;
                    end else begin
                        chip_q <= lane_chip[24*k+8*group +: 8];
                    end
                end

                assign chip_word[8*group +: 8] = chip_q;
            end

            assign chip_data[24*k+23:24*k] = chip_word;
        end
    endgenerate

    // No strobe until chip 0 has reached every output register
    reg first_chip_done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_chip_done_q <= 1'b0;
            chip_strobe       <= 1'b0;
        end else begin
            if (tb_aligned && (tb_phase == 7'd83)) begin
                first_chip_done_q <= 1'b1;
            end
            chip_strobe <= tb_aligned && first_chip_done_q && (tb_phase == STROBE_PHASE);
        end
    end

endmodule
