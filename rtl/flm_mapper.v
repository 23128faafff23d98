// ============================================================================
// flm_mapper.v
// Symbol mapper, 16-ary Walsh sum and preamble cover
// ============================================================================

module flm_mapper (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        lt_aligned,
    input  wire [10:0] lt_chip,
    input  wire [6:0]  lt_phase,
    output wire        per_take,
    input  wire [1:0]  per_kind,
    input  wire [1:0]  per_mod,
    input  wire [63:0] per_bits,
    input  wire [5:0]  per_mac_index,
    input  wire [1:0]  per_quarter,
    output reg  [11:0] data_i,
    output reg  [11:0] data_q
);

    localparam KIND_DATA     = 2'd1;
    localparam KIND_PREAMBLE = 2'd2;

    localparam MOD_QPSK      = 2'd0;
    localparam MOD_8PSK      = 2'd1;

    // ------------------------------------------------------------------------
    // Period schedule
    // ------------------------------------------------------------------------

    // Data periods start on chips that are multiples of 16 outside the MAC
    // and pilot fields (400 to 623 of each half-slot).
    wire [10:0] take_chip   = lt_chip + 11'd16;
    wire [10:0] next_chip   = lt_chip + 11'd1;
    wire        take_data   = (take_chip[9:0] < 10'd400) || (take_chip[9:0] >= 10'd624);
    wire        next_data   = (next_chip[9:0] < 10'd400) || (next_chip[9:0] >= 10'd624);
    wire [3:0]  next_column = next_chip[3:0];

    assign per_take = lt_aligned && (lt_phase == 7'd0) && take_data && (take_chip[3:0] == 4'd0);

    // The chip after the current one is summed in phases 1 to 16 and handed
    // over at the end of phase 83.
    wire        transfer    = lt_aligned && (lt_phase == 7'd0) && next_data && (next_column == 4'd0);
    wire        chip_done   = lt_phase == 7'd83;

    // ------------------------------------------------------------------------
    // Phase decode, a cycle ahead
    // ------------------------------------------------------------------------

    // The Walsh sum takes its phase decode from registers, so that its path
    // starts there and not at the lane's time. Each register takes the decode
    // of the time that the lane will read in the next cycle, stepped as the
    // time base steps it, which holds the time still until alignment.
    wire        chip_end      = lt_aligned && chip_done;
    wire [6:0]  phase_ahead   = !lt_aligned ? lt_phase : (chip_done ? 7'd0 : lt_phase + 7'd1);
    wire [3:0]  symbol_ahead  = phase_ahead[3:0] - 4'd1;
    wire [3:0]  column_ahead  = chip_end ? next_column + 4'd1 : next_column;

    reg         clear;
    reg         accumulate;
    reg  [3:0]  symbol;
    reg         negate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear      <= 1'b1;
            accumulate <= 1'b0;
            symbol     <= 4'd15;
            negate     <= 1'b1;
        end else begin
            clear      <= phase_ahead == 7'd0;
            accumulate <= (phase_ahead >= 7'd1) && (phase_ahead <= 7'd16);
            symbol     <= symbol_ahead;
            negate     <= ^(symbol_ahead & column_ahead);
        end
    end

    // ------------------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------------------

    // Symbols are put four bits apart at the take, so one 16:1 selection
    // serves every modulation.
    reg [63:0] spaced_bits;

    integer index;

    always @(*) begin
        for (index = 0; index < 16; index = index + 1) begin
            case (per_mod)
                MOD_QPSK: spaced_bits[4*index +: 4] = {2'b00, per_bits[2*index +: 2]};
                MOD_8PSK: spaced_bits[4*index +: 4] = {1'b0, per_bits[3*index +: 3]};
                default:  spaced_bits[4*index +: 4] = per_bits[4*index +: 4];
            endcase
        end
    end

    // Each stage is split into groups of at most eight bits, each on a gate
    // of its own, so that every gate drives its flip-flops without buffers.
    wire [1:0] take_clk;
    wire [1:0] transfer_clk;

    flm_clkgate u_take_gate (
        .clk         (clk),
        .enable      (per_take),
        .test_enable (scan_en),
        .gated_clk   (take_clk[0])
    );

    flm_clkgate u_take_index_gate (
        .clk         (clk),
        .enable      (per_take),
        .test_enable (scan_en),
        .gated_clk   (take_clk[1])
    );

    flm_clkgate u_transfer_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (transfer_clk[0])
    );

    flm_clkgate u_transfer_index_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (transfer_clk[1])
    );

    reg [1:0]  next_kind;
    reg [1:0]  next_mod;
    reg [5:0]  next_mac_index;
    reg [1:0]  next_quarter;

    always @(posedge take_clk[0] or negedge rst_n) begin
        if (!rst_n)
            next_kind <= 2'd0;
        else
            next_kind <= per_kind;
    end

    always @(posedge take_clk[0]) begin
        next_mod <= per_mod;
    end

    always @(posedge take_clk[1]) begin
        next_mac_index <= per_mac_index;
        next_quarter   <= per_quarter;
    end

    reg [1:0]  period_kind;
    reg [1:0]  period_mod;
    wire [63:0] period_bits;
    reg [5:0]  period_mac_index;
    reg [1:0]  period_quarter;

    always @(posedge transfer_clk[0] or negedge rst_n) begin
        if (!rst_n)
            period_kind <= 2'd0;
        else
            period_kind <= next_kind;
    end

    always @(posedge transfer_clk[0]) begin
        period_mod <= next_mod;
    end

    always @(posedge transfer_clk[1]) begin
        period_mac_index <= next_mac_index;
        period_quarter   <= next_quarter;
    end

    // Symbol bits in groups of eight
    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_bits_group
            wire      take_group_clk;
            wire      transfer_group_clk;
            reg [7:0] next_group;
            reg [7:0] period_group;

            flm_clkgate u_take_gate (
                .clk         (clk),
                .enable      (per_take),
                .test_enable (scan_en),
                .gated_clk   (take_group_clk)
            );

            flm_clkgate u_transfer_gate (
                .clk         (clk),
                .enable      (transfer),
                .test_enable (scan_en),
                .gated_clk   (transfer_group_clk)
            );

            always @(posedge take_group_clk) begin
                next_group <= spaced_bits[8*group +: 8];
            end

            always @(posedge transfer_group_clk) begin
                period_group <= next_group;
            end

            assign period_bits[8*group +: 8] = period_group;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Symbol maps
    // ------------------------------------------------------------------------

    wire [3:0] bits = period_bits[4*symbol +: 4];

    reg signed [3:0] level_i;
    reg signed [3:0] level_q;

    always @(*) begin
        case (period_mod)
            MOD_QPSK: begin
                level_i = bits[0] ? -4'sd3 : 4'sd3;
                level_q = bits[1] ? -4'sd3 : 4'sd3;
            end
            MOD_8PSK: begin
                case (bits[2:0])
                    3'd0:    begin level_i =  4'sd4; level_q =  4'sd0; end
                    3'd1:    begin level_i =  4'sd3; level_q =  4'sd3; end
                    3'd2:    begin level_i = -4'sd3; level_q =  4'sd3; end
                    3'd3:    begin level_i =  4'sd0; level_q =  4'sd4; end
                    3'd4:    begin level_i =  4'sd3; level_q = -4'sd3; end
                    3'd5:    begin level_i =  4'sd0; level_q = -4'sd4; end
                    3'd6:    begin level_i = -4'sd4; level_q =  4'sd0; end
                    default: begin level_i = -4'sd3; level_q = -4'sd3; end
                endcase
            end
            default: begin
                level_i = bits[0] ? (bits[1] ? -4'sd1 : -4'sd3) : (bits[1] ? 4'sd1 : 4'sd3);
                level_q = bits[2] ? (bits[3] ? -4'sd1 : -4'sd3) : (bits[3] ? 4'sd1 : 4'sd3);
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Walsh sum
    // ------------------------------------------------------------------------

    // A negated term enters the add inverted, with its +1 as the carry in.
    wire [7:0] term_i = {{4{level_i[3]}}, level_i} ^ {8{negate}};
    wire [7:0] term_q = {{4{level_q[3]}}, level_q} ^ {8{negate}};

    reg signed [7:0] sum_i;
    reg signed [7:0] sum_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= 8'sd0;
            sum_q <= 8'sd0;
        end else if (clear) begin
            sum_i <= 8'sd0;
            sum_q <= 8'sd0;
        end else if (accumulate) begin
            sum_i <= sum_i + term_i + {7'd0, negate};
            sum_q <= sum_q + term_q + {7'd0, negate};
        end
    end

    // ------------------------------------------------------------------------
    // Chip values
    // ------------------------------------------------------------------------

    // The preamble cover W64(u[5:1], j) ignores bit 5 of j, because u[5:1]
    // has only five bits.
    wire cover_bit = period_mac_index[0] ^ (^(period_mac_index[5:1] & {period_quarter[0], next_column}));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_i <= 12'd0;
            data_q <= 12'd0;
        end else if (chip_done) begin
            case (period_kind)
                KIND_DATA: begin
                    data_i <= {sum_i, 4'd0};
                    data_q <= {sum_q, 4'd0};
                end
                KIND_PREAMBLE: begin
                    data_i <= cover_bit ? -12'sd768 : 12'sd768;
                    data_q <= 12'd0;
                end
                default: begin
                    data_i <= 12'd0;
                    data_q <= 12'd0;
                end
            endcase
        end
    end

endmodule
