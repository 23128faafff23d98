// ============================================================================
// flm_timebase.v
// Time base, cb_sync alignment and lane stagger
// ============================================================================

module flm_timebase #(
    parameter LANES = 12
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                cb_sync,

    output wire                tb_aligned,
    output wire [3:0]          tb_slot,
    output wire [10:0]         tb_chip,
    output wire [6:0]          tb_phase,
    output wire                tb_epoch,
    output reg                 sync_miss_pulse,

    output wire [LANES-1:0]    lt_aligned,
    output wire [4*LANES-1:0]  lt_slot,
    output wire [11*LANES-1:0] lt_chip,
    output wire [7*LANES-1:0]  lt_phase,
    output wire [LANES-1:0]    lt_epoch
);

    localparam TIME_WIDTH = 24;

    reg        sync_q;
    reg        aligned_q;
    reg [3:0]  slot_q;
    reg [10:0] chip_q;
    reg [6:0]  phase_q;
    reg        epoch_q;

    // Counter boundaries
    wire chip_end   = phase_q == 7'd83;
    wire slot_end   = chip_end && (chip_q == 11'd2047);
    wire period_end = slot_end && (slot_q == 4'd15);
    wire cutoff     = (chip_q == 11'd2000) && (phase_q == 7'd0);

    // Port register and counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_q          <= 1'b0;
            aligned_q       <= 1'b0;
            slot_q          <= 4'd0;
            chip_q          <= 11'd0;
            phase_q         <= 7'd0;
            epoch_q         <= 1'b0;
            sync_miss_pulse <= 1'b0;
        end else begin
            sync_q <= cb_sync;

            if (!aligned_q) begin
                if (sync_q) begin
                    aligned_q <= 1'b1;
                end
            end else begin
                if (chip_end) begin
                    phase_q <= 7'd0;
                    chip_q  <= chip_q + 11'd1;
                end else begin
                    phase_q <= phase_q + 7'd1;
                end

                if (slot_end) begin
                    slot_q <= slot_q + 4'd1;
                end

                if (cutoff) begin
                    epoch_q <= ~epoch_q;
                end
            end

            // A pulse on the boundary reaches the port register at (15, 2047, 83)
            sync_miss_pulse <= aligned_q && sync_q && !period_end;
        end
    end

    assign tb_aligned = aligned_q;
    assign tb_slot    = slot_q;
    assign tb_chip    = chip_q;
    assign tb_phase   = phase_q;
    assign tb_epoch   = epoch_q;

    // Lane stagger, one register per lane after lane 0
    wire [TIME_WIDTH-1:0]           global_time = {epoch_q, aligned_q, slot_q, chip_q, phase_q};
    reg  [TIME_WIDTH*(LANES-1)-1:0] stagger_q;
    wire [TIME_WIDTH*LANES-1:0]     lane_time   = {stagger_q, global_time};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stagger_q <= {(TIME_WIDTH*(LANES-1)){1'b0}};
        end else begin
            stagger_q <= lane_time[TIME_WIDTH*(LANES-1)-1:0];
        end
    end

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane_time
            assign lt_epoch[k]           = lane_time[TIME_WIDTH*k+23];
            assign lt_aligned[k]         = lane_time[TIME_WIDTH*k+22];
            assign lt_slot[4*k+3:4*k]    = lane_time[TIME_WIDTH*k+21:TIME_WIDTH*k+18];
            assign lt_chip[11*k+10:11*k] = lane_time[TIME_WIDTH*k+17:TIME_WIDTH*k+7];
            assign lt_phase[7*k+6:7*k]   = lane_time[TIME_WIDTH*k+6:TIME_WIDTH*k];
        end
    endgenerate

endmodule
