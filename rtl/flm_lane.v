// ============================================================================
// flm_lane.v
// One sector-carrier lane and its registers
// ============================================================================

module flm_lane #(
    parameter LANE_INDEX = 0,
    parameter LANES      = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         lt_aligned,
    input  wire [3:0]   lt_slot,
    input  wire [10:0]  lt_chip,
    input  wire [6:0]   lt_phase,
    input  wire         lt_epoch,
    input  wire         beat_valid,
    input  wire [3:0]   beat_lane,
    input  wire [1:0]   beat_interlace,
    input  wire [1:0]   beat_kind,
    input  wire         beat_last,
    input  wire [63:0]  beat_data,
    input  wire         beat_epoch,
    output wire         wr_ready,
    output wire         credit_valid,
    output wire [6:0]   credit_pages,
    input  wire         rpc_q_valid,
    input  wire [3:0]   rpc_q_lane,
    input  wire [127:0] rpc_q_data,
    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [15:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg          cfg_ack,
    output reg          cfg_err,
    output reg  [31:0]  cfg_rdata,
    input  wire [10:0]  pilot_level,
    output wire [11:0]  chip_i,
    output wire [11:0]  chip_q
);

    localparam [3:0] LANE_ID    = LANE_INDEX;
    localparam [6:0] LANE_BLOCK = 8 + LANE_INDEX;

    localparam [8:0] OFFSET_CTRL   = 9'h000;
    localparam [8:0] OFFSET_STATUS = 9'h004;
    localparam [8:0] OFFSET_DROP   = 9'h008;
    localparam [8:0] OFFSET_LATE   = 9'h00C;
    localparam [8:0] OFFSET_MISS   = 9'h010;

    // ------------------------------------------------------------------------
    // Lane selection on the broadcast buses
    // ------------------------------------------------------------------------

    wire lane_beat  = beat_valid && (beat_lane == LANE_ID);
    wire lane_word  = rpc_q_valid && (rpc_q_lane == LANE_ID);

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    wire        lane_enable;
    wire [8:0]  lane_pn_offset;
    wire        lane_go;
    wire        locked;
    wire        slot_on;
    wire        drop_pulse;
    wire [5:0]  free_pages;
    wire        per_take;
    wire [1:0]  per_kind;
    wire [1:0]  per_mod;
    wire [63:0] per_bits;
    wire [5:0]  per_mac_index;
    wire [1:0]  per_quarter;
    wire [11:0] data_i;
    wire [11:0] data_q;
    wire        gain_write;
    wire        gain_accept;
    wire        gain_busy;
    wire [15:0] gain_rdata;
    wire        rpc_late_pulse;
    wire        rpc_miss_pulse;
    wire [16:0] mac_i_sum;
    wire [16:0] mac_i_carry;
    wire [16:0] mac_q_sum;
    wire [16:0] mac_q_carry;
    reg  [8:0]  request_offset;

    flm_pkt_store u_store (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lt_aligned     (lt_aligned),
        .lt_slot        (lt_slot),
        .lt_chip        (lt_chip),
        .lt_phase       (lt_phase),
        .lt_epoch       (lt_epoch),
        .lane_go        (lane_go),
        .beat_valid     (lane_beat),
        .beat_interlace (beat_interlace),
        .beat_kind      (beat_kind),
        .beat_last      (beat_last),
        .beat_data      (beat_data),
        .beat_epoch     (beat_epoch),
        .wr_ready       (wr_ready),
        .credit_valid   (credit_valid),
        .credit_pages   (credit_pages),
        .drop_pulse     (drop_pulse),
        .free_pages     (free_pages),
        .per_take       (per_take),
        .per_kind       (per_kind),
        .per_mod        (per_mod),
        .per_bits       (per_bits),
        .per_mac_index  (per_mac_index),
        .per_quarter    (per_quarter)
    );

    flm_mapper u_mapper (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lt_aligned     (lt_aligned),
        .lt_chip        (lt_chip),
        .lt_phase       (lt_phase),
        .per_take       (per_take),
        .per_kind       (per_kind),
        .per_mod        (per_mod),
        .per_bits       (per_bits),
        .per_mac_index  (per_mac_index),
        .per_quarter    (per_quarter),
        .data_i         (data_i),
        .data_q         (data_q)
    );

    flm_mac u_mac (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lt_aligned     (lt_aligned),
        .lt_chip        (lt_chip),
        .lt_phase       (lt_phase),
        .slot_on        (slot_on),
        .rpc_word_valid (lane_word),
        .rpc_word       (rpc_q_data),
        .gain_write     (gain_write),
        .gain_index     (request_offset[7:2]),
        .gain_wdata     (cfg_wdata[15:0]),
        .gain_accept    (gain_accept),
        .gain_busy      (gain_busy),
        .gain_rdata     (gain_rdata),
        .rpc_late_pulse (rpc_late_pulse),
        .rpc_miss_pulse (rpc_miss_pulse),
        .mac_i_sum      (mac_i_sum),
        .mac_i_carry    (mac_i_carry),
        .mac_q_sum      (mac_q_sum),
        .mac_q_carry    (mac_q_carry)
    );

    flm_chipmux u_chipmux (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lt_aligned     (lt_aligned),
        .lt_slot        (lt_slot),
        .lt_chip        (lt_chip),
        .lt_phase       (lt_phase),
        .enable         (lane_enable),
        .pn_offset      (lane_pn_offset),
        .pilot_level    (pilot_level),
        .data_i         (data_i),
        .data_q         (data_q),
        .mac_i_sum      (mac_i_sum),
        .mac_i_carry    (mac_i_carry),
        .mac_q_sum      (mac_q_sum),
        .mac_q_carry    (mac_q_carry),
        .locked         (locked),
        .lane_go        (lane_go),
        .slot_on        (slot_on),
        .chip_i         (chip_i),
        .chip_q         (chip_q)
    );

    // ------------------------------------------------------------------------
    // Register requests
    // ------------------------------------------------------------------------

    // A request is taken once when cfg_valid rises in this lane's range and
    // answered once. cfg_valid stays high for a cycle after the acknowledge,
    // so the lane waits for it to fall before it takes the next. A request
    // whose cfg_valid falls before the answer was withdrawn by presetn: the
    // lane drops it in the next cycle, so a write is either done whole or not
    // at all.
    reg request_busy;
    reg request_active;
    reg request_write;

    wire request_new = cfg_valid && (cfg_addr[15:9] == LANE_BLOCK) && !request_busy;

    wire is_ctrl   = request_offset == OFFSET_CTRL;
    wire is_status = request_offset == OFFSET_STATUS;
    wire is_drop   = request_offset == OFFSET_DROP;
    wire is_late   = request_offset == OFFSET_LATE;
    wire is_miss   = request_offset == OFFSET_MISS;
    wire is_gain   = request_offset[8] && (request_offset[1:0] == 2'b00);
    wire mapped    = is_ctrl || is_status || is_drop || is_late || is_miss || is_gain;

    // A gain write is answered only once the pending register has taken it,
    // and a gain read waits while the MAC sums the table after a commit.
    assign gain_write = request_active && request_write && is_gain;

    wire gain_read   = request_active && !request_write && is_gain;
    wire respond     = request_active && (gain_write ? gain_accept : !(gain_read && gain_busy));
    wire write_done  = respond && request_write;
    wire clear_drop  = write_done && is_drop;
    wire clear_late  = write_done && is_late;
    wire clear_miss  = write_done && is_miss;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_busy   <= 1'b0;
            request_active <= 1'b0;
            request_write  <= 1'b0;
            request_offset <= 9'd0;
        end else if (request_new) begin
            request_busy   <= 1'b1;
            request_active <= 1'b1;
            request_write  <= cfg_write;
            request_offset <= cfg_addr[8:0];
        end else begin
            if (!cfg_valid) begin
                request_busy   <= 1'b0;
                request_active <= 1'b0;
            end
            if (respond)
                request_active <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Lane control
    // ------------------------------------------------------------------------

    reg       enable_bit;
    reg [8:0] offset_bits;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_bit  <= 1'b0;
            offset_bits <= 9'd0;
        end else if (write_done && is_ctrl) begin
            enable_bit  <= cfg_wdata[0];
            offset_bits <= cfg_wdata[24:16];
        end
    end

    assign lane_enable    = enable_bit;
    assign lane_pn_offset = offset_bits;

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    // Saturating at 0xFFFF. A clear in the same cycle as an event wins.
    reg [15:0] drop_count;
    reg [15:0] late_count;
    reg [15:0] miss_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_count <= 16'd0;
        else if (clear_drop)
            drop_count <= 16'd0;
        else if (drop_pulse && (drop_count != 16'hFFFF))
            drop_count <= drop_count + 16'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            late_count <= 16'd0;
        else if (clear_late)
            late_count <= 16'd0;
        else if (rpc_late_pulse && (late_count != 16'hFFFF))
            late_count <= late_count + 16'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            miss_count <= 16'd0;
        else if (clear_miss)
            miss_count <= 16'd0;
        else if (rpc_miss_pulse && (miss_count != 16'hFFFF))
            miss_count <= miss_count + 16'd1;
    end

    // ------------------------------------------------------------------------
    // Read data and response
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (is_ctrl)
            read_value = {7'd0, offset_bits, 15'd0, enable_bit};
        if (is_status)
            read_value = {18'd0, free_pages, 6'd0, slot_on, locked};
        if (is_drop)
            read_value = {16'd0, drop_count};
        if (is_late)
            read_value = {16'd0, late_count};
        if (is_miss)
            read_value = {16'd0, miss_count};
        if (is_gain)
            read_value = {16'd0, gain_rdata};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack   <= 1'b0;
            cfg_err   <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack   <= respond;
            cfg_err   <= respond && !mapped;
            cfg_rdata <= (respond && !request_write) ? read_value : 32'd0;
        end
    end

endmodule
