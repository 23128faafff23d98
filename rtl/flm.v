// ============================================================================
// flm.v
// Invermere-FLM forward-link slot builder, top level
// ============================================================================

module flm #(
    parameter LANES = 8
) (
    // Core clock and reset
    input  wire                clk,
    input  wire                rst_n,

    // Coded bits
    input  wire                cb_tvalid,
    output wire                cb_tready,
    input  wire [63:0]         cb_tdata,
    input  wire                cb_tlast,
    input  wire [3:0]          cb_tdest,
    input  wire [1:0]          cb_tid,
    input  wire [1:0]          cb_tuser,

    // Scheduler side band
    output wire                cb_credit_valid,
    output wire [3:0]          cb_credit_lane,
    output wire [5:0]          cb_credit_pages,
    input  wire                cb_sync,

    // RPC and DRCLock
    input  wire                rpc_valid,
    input  wire [3:0]          rpc_lane,
    input  wire [127:0]        rpc_data,

    // APB3
    input  wire                pclk,
    input  wire                presetn,
    input  wire                psel,
    input  wire                penable,
    input  wire                pwrite,
    input  wire [15:0]         paddr,
    input  wire [31:0]         pwdata,
    output wire [31:0]         prdata,
    output wire                pready,
    output wire                pslverr,

    // Chip output
    output wire [24*LANES-1:0] chip_data,
    output wire                chip_strobe,

    // Pass-through
    input  wire [159:0]        samp_in,
    output wire [159:0]        samp_out,

    // Scan
    input  wire                scan_en,
    input  wire                scan_mode,
    input  wire [7:0]          scan_in,
    output wire [7:0]          scan_out
);

    // Chains are inserted and stitched by the layout flow
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire apb_rst_n;

    flm_reset_sync u_clk_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    flm_reset_sync u_pclk_reset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (scan_mode),
        .rst_n_out (apb_rst_n)
    );

    // One stage of the core reset beside each unit, so that no reset net
    // crosses the die within a cycle and every unit leaves reset in the same
    // cycle, three clk edges after rst_n rises.
    wire              timebase_rst_n;
    wire              ingress_rst_n;
    wire              rpc_rst_n;
    wire              apb_core_rst_n;
    wire              outstage_rst_n;
    wire [LANES-1:0]  lane_rst_n;

    flm_reset_stage u_timebase_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (timebase_rst_n)
    );

    flm_reset_stage u_ingress_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ingress_rst_n)
    );

    flm_reset_stage u_rpc_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rpc_rst_n)
    );

    flm_reset_stage u_apb_core_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (apb_core_rst_n)
    );

    flm_reset_stage u_outstage_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (outstage_rst_n)
    );

    genvar r;
    generate
        for (r = 0; r < LANES; r = r + 1) begin : g_lane_reset
            flm_reset_stage u_lane_reset (
                .clk       (clk),
                .rst_n_in  (core_rst_n),
                .scan_mode (scan_mode),
                .rst_n_out (lane_rst_n[r])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------

    wire                tb_aligned;
    wire [3:0]          tb_slot;
    wire [10:0]         tb_chip;
    wire [6:0]          tb_phase;
    wire                tb_epoch;
    wire                sync_miss_pulse;
    wire [LANES-1:0]    lt_aligned;
    wire [4*LANES-1:0]  lt_slot;
    wire [11*LANES-1:0] lt_chip;
    wire [7*LANES-1:0]  lt_phase;
    wire [LANES-1:0]    lt_epoch;

    flm_timebase #(
        .LANES (LANES)
    ) u_timebase (
        .clk             (clk),
        .rst_n           (timebase_rst_n),
        .cb_sync         (cb_sync),
        .tb_aligned      (tb_aligned),
        .tb_slot         (tb_slot),
        .tb_chip         (tb_chip),
        .tb_phase        (tb_phase),
        .tb_epoch        (tb_epoch),
        .sync_miss_pulse (sync_miss_pulse),
        .lt_aligned      (lt_aligned),
        .lt_slot         (lt_slot),
        .lt_chip         (lt_chip),
        .lt_phase        (lt_phase),
        .lt_epoch        (lt_epoch)
    );

    // ------------------------------------------------------------------------
    // Coded-bit ingress
    // ------------------------------------------------------------------------

    wire               beat_valid;
    wire [3:0]         beat_lane;
    wire [1:0]         beat_interlace;
    wire [1:0]         beat_kind;
    wire               beat_last;
    wire [63:0]        beat_data;
    wire               beat_epoch;
    wire               bad_lane_pulse;
    wire [LANES-1:0]   wr_ready;
    wire [LANES-1:0]   credit_valid;
    wire [7*LANES-1:0] credit_pages;

    flm_ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk             (clk),
        .rst_n           (ingress_rst_n),
        .scan_en         (scan_en),
        .tb_aligned      (tb_aligned),
        .tb_epoch        (tb_epoch),
        .cb_tvalid       (cb_tvalid),
        .cb_tready       (cb_tready),
        .cb_tdata        (cb_tdata),
        .cb_tlast        (cb_tlast),
        .cb_tdest        (cb_tdest),
        .cb_tid          (cb_tid),
        .cb_tuser        (cb_tuser),
        .cb_credit_valid (cb_credit_valid),
        .cb_credit_lane  (cb_credit_lane),
        .cb_credit_pages (cb_credit_pages),
        .wr_ready        (wr_ready),
        .credit_valid    (credit_valid),
        .credit_pages    (credit_pages),
        .beat_valid      (beat_valid),
        .beat_lane       (beat_lane),
        .beat_interlace  (beat_interlace),
        .beat_kind       (beat_kind),
        .beat_last       (beat_last),
        .beat_data       (beat_data),
        .beat_epoch      (beat_epoch),
        .bad_lane_pulse  (bad_lane_pulse)
    );

    // ------------------------------------------------------------------------
    // RPC port
    // ------------------------------------------------------------------------

    wire         rpc_q_valid;
    wire [3:0]   rpc_q_lane;
    wire [127:0] rpc_q_data;
    wire         bad_rpc_pulse;

    flm_rpc_port #(
        .LANES (LANES)
    ) u_rpc_port (
        .clk           (clk),
        .rst_n         (rpc_rst_n),
        .tb_aligned    (tb_aligned),
        .rpc_valid     (rpc_valid),
        .rpc_lane      (rpc_lane),
        .rpc_data      (rpc_data),
        .rpc_q_valid   (rpc_q_valid),
        .rpc_q_lane    (rpc_q_lane),
        .rpc_q_data    (rpc_q_data),
        .bad_rpc_pulse (bad_rpc_pulse)
    );

    // ------------------------------------------------------------------------
    // APB slave and configuration bus
    // ------------------------------------------------------------------------

    wire                cfg_valid;
    wire                cfg_write;
    wire [15:0]         cfg_addr;
    wire [31:0]         cfg_wdata;
    wire [LANES-1:0]    cfg_ack;
    wire [LANES-1:0]    cfg_err;
    wire [32*LANES-1:0] cfg_rdata;
    wire [10:0]         pilot_level;

    flm_apb #(
        .LANES (LANES)
    ) u_apb (
        .pclk            (pclk),
        .presetn         (apb_rst_n),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .clk             (clk),
        .rst_n           (apb_core_rst_n),
        .scan_en         (scan_en),
        .tb_aligned      (tb_aligned),
        .sync_miss_pulse (sync_miss_pulse),
        .bad_lane_pulse  (bad_lane_pulse),
        .bad_rpc_pulse   (bad_rpc_pulse),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_err         (cfg_err),
        .cfg_rdata       (cfg_rdata),
        .pilot_level     (pilot_level)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [24*LANES-1:0] lane_chip;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            flm_lane #(
                .LANE_INDEX (k),
                .LANES      (LANES)
            ) u_lane (
                .clk            (clk),
                .rst_n          (lane_rst_n[k]),
                .scan_en        (scan_en),
                .lt_aligned     (lt_aligned[k]),
                .lt_slot        (lt_slot[4*k+3:4*k]),
                .lt_chip        (lt_chip[11*k+10:11*k]),
                .lt_phase       (lt_phase[7*k+6:7*k]),
                .lt_epoch       (lt_epoch[k]),
                .beat_valid     (beat_valid),
                .beat_lane      (beat_lane),
                .beat_interlace (beat_interlace),
                .beat_kind      (beat_kind),
                .beat_last      (beat_last),
                .beat_data      (beat_data),
                .beat_epoch     (beat_epoch),
                .wr_ready       (wr_ready[k]),
                .credit_valid   (credit_valid[k]),
                .credit_pages   (credit_pages[7*k+6:7*k]),
                .rpc_q_valid    (rpc_q_valid),
                .rpc_q_lane     (rpc_q_lane),
                .rpc_q_data     (rpc_q_data),
                .cfg_valid      (cfg_valid),
                .cfg_write      (cfg_write),
                .cfg_addr       (cfg_addr),
                .cfg_wdata      (cfg_wdata),
                .cfg_ack        (cfg_ack[k]),
                .cfg_err        (cfg_err[k]),
                .cfg_rdata      (cfg_rdata[32*k+31:32*k]),
                .pilot_level    (pilot_level),
                .chip_i         (lane_chip[24*k+11:24*k]),
                .chip_q         (lane_chip[24*k+23:24*k+12])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Chip output
    // ------------------------------------------------------------------------

    flm_outstage #(
        .LANES (LANES)
    ) u_outstage (
        .clk         (clk),
        .rst_n       (outstage_rst_n),
        .scan_en     (scan_en),
        .tb_aligned  (tb_aligned),
        .tb_phase    (tb_phase),
        .lane_chip   (lane_chip),
        .chip_data   (chip_data),
        .chip_strobe (chip_strobe)
    );

    // ------------------------------------------------------------------------
    // Antenna-sample pass-through
    // ------------------------------------------------------------------------

    wire [159:0] samp_middle;

    flm_samp_stage u_samp_stage_0 (
        .clk (clk),
        .d   (samp_in),
        .q   (samp_middle)
    );

    flm_samp_stage u_samp_stage_1 (
        .clk (clk),
        .d   (samp_middle),
        .q   (samp_out)
    );

endmodule
