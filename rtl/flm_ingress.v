// ============================================================================
// flm_ingress.v
// Coded-bit port, beat broadcast and credit return merge
// ============================================================================

module flm_ingress #(
    parameter LANES = 12
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               tb_aligned,
    input  wire               tb_epoch,

    input  wire               cb_tvalid,
    output reg                cb_tready,
    input  wire [63:0]        cb_tdata,
    input  wire               cb_tlast,
    input  wire [3:0]         cb_tdest,
    input  wire [1:0]         cb_tid,
    input  wire [1:0]         cb_tuser,

    output reg                cb_credit_valid,
    output reg  [3:0]         cb_credit_lane,
    output reg  [5:0]         cb_credit_pages,

    input  wire [LANES-1:0]   wr_ready,
    input  wire [LANES-1:0]   credit_valid,
    input  wire [7*LANES-1:0] credit_pages,

    output reg                beat_valid,
    output reg  [3:0]         beat_lane,
    output reg  [1:0]         beat_interlace,
    output reg  [1:0]         beat_kind,
    output reg                beat_last,
    output wire [63:0]        beat_data,
    output reg                beat_epoch,
    output reg                bad_lane_pulse
);

    localparam integer LANE_COUNT = LANES;
    localparam [3:0]   LAST_LANE  = LANE_COUNT[3:0] - 4'd1;

    // ------------------------------------------------------------------------
    // Port register and skid register
    // ------------------------------------------------------------------------

    // Beat fields other than the data: epoch, last, kind, interlace, lane
    wire [9:0] pin_fields = {tb_epoch, cb_tlast, cb_tuser, cb_tid, cb_tdest};
    wire       take       = cb_tvalid && cb_tready;

    reg         port_valid_q;
    reg  [9:0]  port_fields_q;
    wire [63:0] port_data_q;
    reg         skid_valid_q;
    reg  [9:0]  skid_fields_q;
    wire [63:0] skid_data_q;

    // The oldest beat is in the skid register when it is full
    wire        head_valid  = skid_valid_q || port_valid_q;
    wire  [9:0] head_fields = skid_valid_q ? skid_fields_q : port_fields_q;
    wire [63:0] head_data   = skid_valid_q ? skid_data_q : port_data_q;
    wire  [3:0] head_lane   = head_fields[3:0];

    wire [15:0] ready_by_lane = {{(16 - LANES){1'b0}}, wr_ready};
    wire        head_bad      = head_lane > LAST_LANE;
    wire        head_go       = head_valid && (head_bad || ready_by_lane[head_lane]);

    wire skid_valid_next = skid_valid_q ? (!head_go || port_valid_q) : (port_valid_q && !head_go);
    wire port_valid_next = take || (skid_valid_q && port_valid_q && !head_go);
    wire port_to_skid    = port_valid_q && (skid_valid_q ? head_go : !head_go);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cb_tready     <= 1'b0;
            port_valid_q  <= 1'b0;
            port_fields_q <= 10'd0;
            skid_valid_q  <= 1'b0;
            skid_fields_q <= 10'd0;
        end else begin
            // A beat waiting in the skid register holds the port closed
            cb_tready    <= tb_aligned && !skid_valid_next;
            port_valid_q <= port_valid_next;
            skid_valid_q <= skid_valid_next;

            // cb_tready high means the port register is emptied this cycle
            if (cb_tready) begin
                port_fields_q <= pin_fields;
            end

            if (port_to_skid) begin
                skid_fields_q <= port_fields_q;
            end
        end
    end

    // Data registers on gated clocks, without enable multiplexers, in groups
    // of eight bits so that every gate drives its flip-flops without buffers
    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_data_group
            wire      port_clk;
            wire      skid_clk;
            reg [7:0] port_data;
            reg [7:0] skid_data;

            flm_clkgate u_port_gate (
                .clk         (clk),
                .enable      (cb_tready),
                .test_enable (scan_en),
                .gated_clk   (port_clk)
            );

            flm_clkgate u_skid_gate (
                .clk         (clk),
                .enable      (port_to_skid),
                .test_enable (scan_en),
                .gated_clk   (skid_clk)
            );

            always @(posedge port_clk) begin
                port_data <= cb_tdata[8*group +: 8];
            end

            always @(posedge skid_clk) begin
                skid_data <= port_data;
            end

            assign port_data_q[8*group +: 8] = port_data;
            assign skid_data_q[8*group +: 8] = skid_data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat broadcast
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid     <= 1'b0;
            bad_lane_pulse <= 1'b0;
            beat_epoch     <= 1'b0;
            beat_last      <= 1'b0;
            beat_kind      <= 2'd0;
            beat_interlace <= 2'd0;
            beat_lane      <= 4'd0;
        end else begin
            beat_valid     <= head_go && !head_bad;
            bad_lane_pulse <= head_go && head_bad;

            if (head_go) begin
                beat_epoch     <= head_fields[9];
                beat_last      <= head_fields[8];
                beat_kind      <= head_fields[7:6];
                beat_interlace <= head_fields[5:4];
                beat_lane      <= head_fields[3:0];
            end
        end
    end

    generate
        for (group = 0; group < 8; group = group + 1) begin : g_beat_group
            wire      beat_clk;
            reg [7:0] data;

            flm_clkgate u_beat_gate (
                .clk         (clk),
                .enable      (head_go),
                .test_enable (scan_en),
                .gated_clk   (beat_clk)
            );

            always @(posedge beat_clk) begin
                data <= head_data[8*group +: 8];
            end

            assign beat_data[8*group +: 8] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Credit return merge
    // ------------------------------------------------------------------------

    reg  [3:0]         credit_lane_q;
    reg  [8*LANES-1:0] credit_count_q;
    wire [6*LANES-1:0] send_by_lane;
    wire [8*LANES-1:0] credit_count_next;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_credit
            localparam [3:0] LANE_NUMBER = k;

            wire [7:0] count    = credit_count_q[8*k+7:8*k];
            wire [6:0] added    = credit_valid[k] ? credit_pages[7*k+6:7*k] : 7'd0;
            wire       selected = credit_lane_q == LANE_NUMBER;
            wire [5:0] send     = !selected ? 6'd0 : ((count > 8'd32) ? 6'd32 : count[5:0]);
            wire [8:0] total    = {1'b0, count} + {2'b00, added} - {3'b000, send};

            // Saturate rather than wrap if the scheduler returns far too many pages
            assign credit_count_next[8*k+7:8*k] = total[8] ? 8'hFF : total[7:0];
            assign send_by_lane[6*k+5:6*k]      = send;
        end
    endgenerate

    // Only the selected lane sends, so an OR picks its count
    reg [5:0] send_pages;
    integer   lane;

    always @(*) begin
        send_pages = 6'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            send_pages = send_pages | send_by_lane[6*lane +: 6];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_count_q  <= {(8*LANES){1'b0}};
            credit_lane_q   <= 4'd0;
            cb_credit_valid <= 1'b0;
            cb_credit_lane  <= 4'd0;
            cb_credit_pages <= 6'd0;
        end else begin
            credit_count_q  <= credit_count_next;
            credit_lane_q   <= (credit_lane_q == LAST_LANE) ? 4'd0 : credit_lane_q + 4'd1;
            cb_credit_valid <= send_pages != 6'd0;
            cb_credit_lane  <= credit_lane_q;
            cb_credit_pages <= send_pages;
        end
    end

endmodule
