// ============================================================================
// flm_apb.v
// APB3 slave, clock crossing and global registers
// ============================================================================

module flm_apb #(
    parameter LANES = 12
) (
    // APB side
    input  wire                pclk,
    input  wire                presetn,
    input  wire                psel,
    input  wire                penable,
    input  wire                pwrite,
    input  wire [15:0]         paddr,
    input  wire [31:0]         pwdata,
    output reg  [31:0]         prdata,
    output reg                 pready,
    output reg                 pslverr,

    // Core side
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                tb_aligned,
    input  wire                sync_miss_pulse,
    input  wire                bad_lane_pulse,
    input  wire                bad_rpc_pulse,
    output reg                 cfg_valid,
    output reg                 cfg_write,
    output wire [15:0]         cfg_addr,
    output wire [31:0]         cfg_wdata,
    input  wire [LANES-1:0]    cfg_ack,
    input  wire [LANES-1:0]    cfg_err,
    input  wire [32*LANES-1:0] cfg_rdata,
    output reg  [10:0]         pilot_level
);

    localparam integer LANE_COUNT = LANES;
    localparam [31:0]  ID_VALUE   = 32'h464C_0000 + {27'd0, LANE_COUNT[4:0]};
    localparam [16:0]  LANE_BASE  = 17'h0_1000;
    localparam [16:0]  LANE_END   = LANE_BASE + 17'h0_0200 * {12'd0, LANE_COUNT[4:0]};

    // Core state, Gray coded because it crosses to pclk
    localparam [1:0] CORE_IDLE    = 2'b00;
    localparam [1:0] CORE_BUSY    = 2'b01;
    localparam [1:0] CORE_DONE    = 2'b11;
    localparam [1:0] CORE_RELEASE = 2'b10;

    reg  [1:0]  core_state_q;
    reg         core_up_q;
    reg         request_q;
    reg  [15:0] hold_addr_q;
    reg         hold_write_q;
    reg  [31:0] hold_wdata_q;
    wire [31:0] result_rdata_q;
    reg         result_err_q;
    reg  [15:0] sync_miss_count_q;
    reg  [15:0] bad_lane_count_q;
    reg  [15:0] bad_rpc_count_q;

    // ========================================================================
    // pclk side
    // ========================================================================

    // These synchronizers keep sampling through presetn, so the core state is
    // known in the first cycle after the reset.
    wire [2:0] core_view;

    flm_sync #(
        .WIDTH (3)
    ) u_core_state_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     ({core_up_q, core_state_q}),
        .q     (core_view)
    );

    wire       core_up_seen    = core_view[2];
    wire [1:0] core_state_seen = core_view[1:0];

    reg  apb_wait_q;
    wire access_open = psel && !pready;
    wire id_access   = paddr == 16'h0000;
    wire launch      = !apb_wait_q && access_open && !id_access && core_up_seen && (core_state_seen == CORE_IDLE);

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            apb_wait_q <= 1'b0;
            request_q  <= 1'b0;
            pready     <= 1'b0;
            pslverr    <= 1'b0;
            prdata     <= 32'd0;
        end else begin
            pready  <= 1'b0;
            pslverr <= 1'b0;

            if (!apb_wait_q) begin
                if (access_open && id_access) begin
                    pready <= 1'b1;
                    prdata <= pwrite ? 32'd0 : ID_VALUE;
                end else if (access_open && !core_up_seen) begin
                    pready  <= 1'b1;
                    pslverr <= 1'b1;
                    prdata  <= 32'd0;
                end else if (launch) begin
                    apb_wait_q <= 1'b1;
                    request_q  <= 1'b1;
                end
            end else begin
                if (!core_up_seen) begin
                    apb_wait_q <= 1'b0;
                    request_q  <= 1'b0;
                    pready     <= 1'b1;
                    pslverr    <= 1'b1;
                    prdata     <= 32'd0;
                end else if (core_state_seen == CORE_DONE) begin
                    apb_wait_q <= 1'b0;
                    request_q  <= 1'b0;
                    pready     <= 1'b1;
                    pslverr    <= result_err_q;
                    prdata     <= result_rdata_q;
                end
            end
        end
    end

    // Held request, in neither reset. Its enable comes from the APB pins, so
    // it stays a multiplexer rather than a clock gate.
    always @(posedge pclk) begin
        if (launch) begin
            hold_addr_q  <= paddr;
            hold_write_q <= pwrite;
            hold_wdata_q <= pwdata;
        end
    end

    // ========================================================================
    // clk side
    // ========================================================================

    // Not reset by rst_n, so that a request raised during the core reset is
    // still seen high after it and is not taken for a new one.
    wire request_seen;

    flm_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request_q),
        .q     (request_seen)
    );

    reg armed_q;
    reg decode_q;

    // Address decode
    wire [16:0] addr_wide   = {1'b0, cfg_addr};
    wire        lane_access   = (addr_wide >= LANE_BASE) && (addr_wide < LANE_END);
    wire        status_hit    = cfg_addr == 16'h0004;
    wire        sync_miss_hit = cfg_addr == 16'h0008;
    wire        bad_lane_hit  = cfg_addr == 16'h000C;
    wire        bad_rpc_hit   = cfg_addr == 16'h0010;
    wire        pilot_hit     = cfg_addr == 16'h0014;
    wire        global_hit    = status_hit || sync_miss_hit || bad_lane_hit || bad_rpc_hit || pilot_hit;
    wire        global_done   = decode_q && !lane_access;
    wire        global_put    = global_done && cfg_write;
    wire        accept        = (core_state_q == CORE_IDLE) && request_seen && armed_q;

    // Lane responses, zero from every lane that does not answer
    reg  [31:0] lane_rdata;
    integer     lane;

    always @(*) begin
        lane_rdata = 32'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_rdata = lane_rdata | cfg_rdata[32*lane +: 32];
        end
    end

    wire lane_ack = cfg_valid && (|cfg_ack);
    wire lane_err = |cfg_err;

    // Request sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_up_q    <= 1'b0;
            armed_q      <= 1'b0;
            core_state_q <= CORE_IDLE;
            decode_q     <= 1'b0;
            cfg_valid    <= 1'b0;
        end else begin
            core_up_q <= 1'b1;

            // A request left high from before the reset is never taken
            if (!request_seen) begin
                armed_q <= 1'b1;
            end

            case (core_state_q)
                CORE_IDLE: begin
                    if (accept) begin
                        core_state_q <= CORE_BUSY;
                        decode_q     <= 1'b1;
                    end
                end
                CORE_BUSY: begin
                    decode_q <= 1'b0;
                    if (!request_seen) begin
                        // presetn withdrew the request: the lanes drop it
                        // with cfg_valid, and the core is idle again
                        cfg_valid    <= 1'b0;
                        core_state_q <= CORE_IDLE;
                    end else if (decode_q) begin
                        if (lane_access) begin
                            cfg_valid <= 1'b1;
                        end else begin
                            core_state_q <= CORE_DONE;
                        end
                    end else if (lane_ack) begin
                        cfg_valid    <= 1'b0;
                        core_state_q <= CORE_DONE;
                    end
                end
                CORE_DONE: begin
                    if (!request_seen) begin
                        core_state_q <= CORE_RELEASE;
                    end
                end
                default: begin
                    core_state_q <= CORE_IDLE;
                end
            endcase
        end
    end

    // Request copied into the core, on clocks gated by its acceptance, in
    // groups of about eight bits so that every gate drives its flip-flops
    // without buffers
    wire accept_clk;
    wire accept_addr_clk;

    flm_clkgate u_accept_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (accept_clk)
    );

    flm_clkgate u_accept_addr_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (accept_addr_clk)
    );

    reg [6:0] addr_low_q;
    reg [8:0] addr_high_q;

    always @(posedge accept_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write  <= 1'b0;
            addr_low_q <= 7'd0;
        end else begin
            cfg_write  <= hold_write_q;
            addr_low_q <= hold_addr_q[6:0];
        end
    end

    always @(posedge accept_addr_clk or negedge rst_n) begin
        if (!rst_n)
            addr_high_q <= 9'd0;
        else
            addr_high_q <= hold_addr_q[15:7];
    end

    assign cfg_addr = {addr_high_q, addr_low_q};

    // Write data is used only with cfg_valid or in the decode cycle
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_wdata_group
            wire      wdata_clk;
            reg [7:0] wdata;

            flm_clkgate u_gate (
                .clk         (clk),
                .enable      (accept),
                .test_enable (scan_en),
                .gated_clk   (wdata_clk)
            );

            always @(posedge wdata_clk) begin
                wdata <= hold_wdata_q[8*group +: 8];
            end

            assign cfg_wdata[8*group +: 8] = wdata;
        end
    endgenerate

    // Result, in neither reset
    reg [31:0] global_rdata;

    always @(*) begin
        global_rdata = 32'd0;
        if (status_hit) begin
            global_rdata[0] = tb_aligned;
        end
        if (sync_miss_hit) begin
            global_rdata[15:0] = sync_miss_count_q;
        end
        if (bad_lane_hit) begin
            global_rdata[15:0] = bad_lane_count_q;
        end
        if (bad_rpc_hit) begin
            global_rdata[15:0] = bad_rpc_count_q;
        end
        if (pilot_hit) begin
            global_rdata[10:0] = pilot_level;
        end
    end

    wire [31:0] result_rdata = global_done ? global_rdata : lane_rdata;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_result_group
            wire      result_clk;
            reg [7:0] rdata;

            flm_clkgate u_gate (
                .clk         (clk),
                .enable      (global_done || lane_ack),
                .test_enable (scan_en),
                .gated_clk   (result_clk)
            );

            always @(posedge result_clk) begin
                rdata <= result_rdata[8*group +: 8];
            end

            assign result_rdata_q[8*group +: 8] = rdata;
        end
    endgenerate

    always @(posedge clk) begin
        if (global_done || lane_ack)
            result_err_q <= global_done ? !global_hit : lane_err;
    end

    // ========================================================================
    // Global registers
    // ========================================================================

    wire sync_miss_clear = global_put && sync_miss_hit;
    wire bad_lane_clear  = global_put && bad_lane_hit;
    wire bad_rpc_clear   = global_put && bad_rpc_hit;

    // A clear wins over an increment in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_miss_count_q <= 16'd0;
            bad_lane_count_q  <= 16'd0;
            bad_rpc_count_q   <= 16'd0;
            pilot_level       <= 11'd512;
        end else begin
            if (sync_miss_clear) begin
                sync_miss_count_q <= 16'd0;
            end else if (sync_miss_pulse && (sync_miss_count_q != 16'hFFFF)) begin
                sync_miss_count_q <= sync_miss_count_q + 16'd1;
            end

            if (bad_lane_clear) begin
                bad_lane_count_q <= 16'd0;
            end else if (bad_lane_pulse && (bad_lane_count_q != 16'hFFFF)) begin
                bad_lane_count_q <= bad_lane_count_q + 16'd1;
            end

            if (bad_rpc_clear) begin
                bad_rpc_count_q <= 16'd0;
            end else if (bad_rpc_pulse && (bad_rpc_count_q != 16'hFFFF)) begin
                bad_rpc_count_q <= bad_rpc_count_q + 16'd1;
            end

            if (global_put && pilot_hit) begin
                pilot_level <= cfg_wdata[10:0];
            end
        end
    end

endmodule
