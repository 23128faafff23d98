// ============================================================================
// flm_mac.v
// MAC combiner with gain table and signed sums
// ============================================================================

module flm_mac (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         lt_aligned,
    input  wire [10:0]  lt_chip,
    input  wire [6:0]   lt_phase,
    input  wire         slot_on,
    input  wire         rpc_word_valid,
    input  wire [127:0] rpc_word,
    input  wire         gain_write,
    input  wire [5:0]   gain_index,
    input  wire [15:0]  gain_wdata,
    output wire         gain_accept,
    output wire [15:0]  gain_rdata,
    output reg          rpc_late_pulse,
    output reg          rpc_miss_pulse,
    output wire [16:0]  mac_i_sum,
    output wire [16:0]  mac_i_carry,
    output wire [16:0]  mac_q_sum,
    output wire [16:0]  mac_q_carry
);

    // ------------------------------------------------------------------------
    // Burst positions
    // ------------------------------------------------------------------------

    wire [9:0] half_chip   = lt_chip[9:0];
    wire       burst_first = (half_chip == 10'd400) || (half_chip == 10'd560);
    wire       in_burst    = ((half_chip >= 10'd400) && (half_chip <= 10'd463)) ||
                             ((half_chip >= 10'd560) && (half_chip <= 10'd623));
    wire       burst_over  = (half_chip == 10'd464) || (half_chip == 10'd624);

    // ------------------------------------------------------------------------
    // RPC window
    // ------------------------------------------------------------------------

    // The port register shows in this cycle the word that stood at the port in
    // the previous local cycle, so the window flag is registered from the
    // local time of that cycle. The port cycle (m0, 79) is the last one inside.
    wire late_region = in_burst && !(burst_first && (lt_phase <= 7'd79));

    reg window_open;
    reg port_aligned;
    reg word_taken;

    wire rpc_take     = rpc_word_valid && window_open;
    wire rpc_late     = rpc_word_valid && port_aligned && !window_open;
    wire rpc_deadline = lt_aligned && burst_first && (lt_phase == 7'd80);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open    <= 1'b0;
            port_aligned   <= 1'b0;
            word_taken     <= 1'b0;
            rpc_late_pulse <= 1'b0;
            rpc_miss_pulse <= 1'b0;
        end else begin
            window_open    <= lt_aligned && !late_region;
            port_aligned   <= lt_aligned;
            rpc_late_pulse <= rpc_late;
            rpc_miss_pulse <= rpc_deadline && slot_on && !word_taken && !rpc_take;
            if (!lt_aligned || rpc_deadline)
                word_taken <= 1'b0;
            else if (rpc_take)
                word_taken <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Lane RPC register (stage 1)
    // ------------------------------------------------------------------------

    wire rpc_clk;

    flm_clkgate u_rpc_gate (
        .clk         (clk),
        .enable      (rpc_take),
        .test_enable (scan_en),
        .gated_clk   (rpc_clk)
    );

    reg [127:0] rpc_bits;

    always @(posedge rpc_clk or negedge rst_n) begin
        if (!rst_n)
            rpc_bits <= 128'd0;
        else
            rpc_bits <= rpc_word;
    end

    // ------------------------------------------------------------------------
    // Pending gain write
    // ------------------------------------------------------------------------

    reg        pending_valid;
    reg [5:0]  pending_index;
    reg [15:0] pending_gains;

    // Commit when the next window opens. While unaligned there are no bursts
    // to protect, so the write goes through on the next cycle.
    wire window_opening = lt_aligned && ((burst_over && (lt_phase == 7'd0)) || !port_aligned);
    wire commit         = pending_valid && (!lt_aligned || window_opening);

    assign gain_accept = gain_write && !pending_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending_valid <= 1'b0;
        else if (gain_accept)
            pending_valid <= 1'b1;
        else if (commit)
            pending_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (gain_accept) begin
            pending_index <= gain_index;
            pending_gains <= gain_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Gain table
    // ------------------------------------------------------------------------

    // Entries have no reset and no enable multiplexer. Each entry has its own
    // clock gate, opened only in the commit cycle of a write to it.
    wire [511:0] rpc_gains;
    wire [511:0] drc_gains;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            wire       entry_clk;
            reg  [7:0] rpc_gain;
            reg  [7:0] drc_gain;

            flm_clkgate u_gate (
                .clk         (clk),
                .enable      (commit && (pending_index == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                rpc_gain <= pending_gains[7:0];
                drc_gain <= pending_gains[15:8];
            end

            assign rpc_gains[entry*8 +: 8] = rpc_gain;
            assign drc_gains[entry*8 +: 8] = drc_gain;
        end
    endgenerate

    // Read-back
    wire read_pending = pending_valid && (pending_index == gain_index);

    assign gain_rdata = read_pending ? pending_gains : {drc_gains[gain_index*8 +: 8], rpc_gains[gain_index*8 +: 8]};

    // ------------------------------------------------------------------------
    // Walsh row of the current MAC chip
    // ------------------------------------------------------------------------

    // Bursts start at 16 or 48 modulo 64, so the cover index is the chip
    // number less that start. Bit 9 of the chip tells the two apart.
    wire [1:0] cover_high  = lt_chip[5:4] + (lt_chip[9] ? 2'd1 : 2'd3);
    wire [5:0] cover_index = {cover_high, lt_chip[3:0]};

    reg [63:0] walsh_row;

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 64; index = index + 1)
            walsh_row[index] <= ^(cover_index & index[5:0]);
    end

    // ------------------------------------------------------------------------
    // Sum stages A and B, one tree each for I (RPC) and Q (DRCLock)
    // ------------------------------------------------------------------------

    // Each term is the gain XOR its sign, with the sign bit inverted at
    // weight 256. The +1 of every negated term goes into a free bit 0 of a
    // carry row (63 of them) or into the constant row (the 64th). The constant
    // row also holds -64 x 256 for the sign bits and -1, so the two rows of
    // each tree add up to the chip value minus one. The fold of stage 4
    // relies on that bias.
    wire [16:0] stage_b_rows [0:3];

    // Kept widths of the ten stage A rows, row 0 in the low bits
    localparam [49:0] STAGE_A_WIDTHS = {5'd12, 5'd15, 5'd13, 5'd12, 5'd12, 5'd12, 5'd13, 5'd12, 5'd12, 5'd12};

    genvar side;
    genvar row;
    genvar term;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_sum
            wire [511:0] gains = (side == 0) ? rpc_gains : drc_gains;
            wire [63:0]  signs = rpc_bits[side*64 +: 64] ^ walsh_row;

            // Terms
            wire [65*17-1:0] rows_0;

            for (term = 0; term < 64; term = term + 1) begin : g_term
                assign rows_0[term*17 +: 17] = {8'd0, ~signs[term], gains[term*8 +: 8] ^ {8{signs[term]}}};
            end

            assign rows_0[64*17 +: 17] = {2'b11, signs[63], {14{~signs[63]}}};

            // Level 1, 65 to 44 rows
            wire [44*17-1:0] rows_1;

            for (row = 0; row < 21; row = row + 1) begin : g_level_1
                flm_csa_row u_row (
                    .a     (rows_0[(3*row+0)*17 +: 17]),
                    .b     (rows_0[(3*row+1)*17 +: 17]),
                    .c     (rows_0[(3*row+2)*17 +: 17]),
                    .fill  (signs[row]),
                    .sum   (rows_1[(2*row+0)*17 +: 17]),
                    .carry (rows_1[(2*row+1)*17 +: 17])
                );
            end

            assign rows_1[42*17 +: 2*17] = rows_0[63*17 +: 2*17];

            // Level 2, 44 to 30 rows
            wire [30*17-1:0] rows_2;

            for (row = 0; row < 14; row = row + 1) begin : g_level_2
                flm_csa_row u_row (
                    .a     (rows_1[(3*row+0)*17 +: 17]),
                    .b     (rows_1[(3*row+1)*17 +: 17]),
                    .c     (rows_1[(3*row+2)*17 +: 17]),
                    .fill  (signs[21+row]),
                    .sum   (rows_2[(2*row+0)*17 +: 17]),
                    .carry (rows_2[(2*row+1)*17 +: 17])
                );
            end

            assign rows_2[28*17 +: 2*17] = rows_1[42*17 +: 2*17];

            // Level 3, 30 to 20 rows
            wire [20*17-1:0] rows_3;

            for (row = 0; row < 10; row = row + 1) begin : g_level_3
                flm_csa_row u_row (
                    .a     (rows_2[(3*row+0)*17 +: 17]),
                    .b     (rows_2[(3*row+1)*17 +: 17]),
                    .c     (rows_2[(3*row+2)*17 +: 17]),
                    .fill  (signs[35+row]),
                    .sum   (rows_3[(2*row+0)*17 +: 17]),
                    .carry (rows_3[(2*row+1)*17 +: 17])
                );
            end

            // Level 4, 20 to 14 rows
            wire [14*17-1:0] rows_4;

            for (row = 0; row < 6; row = row + 1) begin : g_level_4
                flm_csa_row u_row (
                    .a     (rows_3[(3*row+0)*17 +: 17]),
                    .b     (rows_3[(3*row+1)*17 +: 17]),
                    .c     (rows_3[(3*row+2)*17 +: 17]),
                    .fill  (signs[45+row]),
                    .sum   (rows_4[(2*row+0)*17 +: 17]),
                    .carry (rows_4[(2*row+1)*17 +: 17])
                );
            end

            assign rows_4[12*17 +: 2*17] = rows_3[18*17 +: 2*17];

            // Level 5, 14 to 10 rows
            wire [10*17-1:0] rows_5;

            for (row = 0; row < 4; row = row + 1) begin : g_level_5
                flm_csa_row u_row (
                    .a     (rows_4[(3*row+0)*17 +: 17]),
                    .b     (rows_4[(3*row+1)*17 +: 17]),
                    .c     (rows_4[(3*row+2)*17 +: 17]),
                    .fill  (signs[51+row]),
                    .sum   (rows_5[(2*row+0)*17 +: 17]),
                    .carry (rows_5[(2*row+1)*17 +: 17])
                );
            end

            assign rows_5[8*17 +: 2*17] = rows_4[12*17 +: 2*17];

            // Sum stage A register (stage 2)
            // Only row 8 carries the constant row, whose top two bits stay at
            // one. The others have zero upper bits by construction (12 or 13
            // bits wide). Constant bits are not kept.
            reg [7:0] stage_a_signs;

            always @(posedge clk)
                stage_a_signs <= signs[62:55];

            wire [10*17-1:0] stage_a_rows;

            for (row = 0; row < 10; row = row + 1) begin : g_stage_a
                localparam [4:0] WIDTH = STAGE_A_WIDTHS[row*5 +: 5];

                reg [WIDTH-1:0] kept;

                always @(posedge clk)
                    kept <= rows_5[row*17 +: WIDTH];

                if (row == 8) begin : g_constant
                    assign stage_a_rows[row*17 +: 17] = {2'b11, kept};
                end else begin : g_narrow
                    assign stage_a_rows[row*17 +: 17] = {{(17-WIDTH){1'b0}}, kept};
                end
            end

            // Level 6, 10 to 7 rows
            wire [7*17-1:0] rows_6;

            for (row = 0; row < 3; row = row + 1) begin : g_level_6
                flm_csa_row u_row (
                    .a     (stage_a_rows[(3*row+0)*17 +: 17]),
                    .b     (stage_a_rows[(3*row+1)*17 +: 17]),
                    .c     (stage_a_rows[(3*row+2)*17 +: 17]),
                    .fill  (stage_a_signs[row]),
                    .sum   (rows_6[(2*row+0)*17 +: 17]),
                    .carry (rows_6[(2*row+1)*17 +: 17])
                );
            end

            assign rows_6[6*17 +: 17] = stage_a_rows[9*17 +: 17];

            // Level 7, 7 to 5 rows
            wire [5*17-1:0] rows_7;

            for (row = 0; row < 2; row = row + 1) begin : g_level_7
                flm_csa_row u_row (
                    .a     (rows_6[(3*row+0)*17 +: 17]),
                    .b     (rows_6[(3*row+1)*17 +: 17]),
                    .c     (rows_6[(3*row+2)*17 +: 17]),
                    .fill  (stage_a_signs[3+row]),
                    .sum   (rows_7[(2*row+0)*17 +: 17]),
                    .carry (rows_7[(2*row+1)*17 +: 17])
                );
            end

            assign rows_7[4*17 +: 17] = rows_6[6*17 +: 17];

            // Level 8, 5 to 4 rows
            wire [4*17-1:0] rows_8;

            flm_csa_row u_level_8 (
                .a     (rows_7[0*17 +: 17]),
                .b     (rows_7[1*17 +: 17]),
                .c     (rows_7[2*17 +: 17]),
                .fill  (stage_a_signs[5]),
                .sum   (rows_8[0*17 +: 17]),
                .carry (rows_8[1*17 +: 17])
            );

            assign rows_8[2*17 +: 2*17] = rows_7[3*17 +: 2*17];

            // Level 9, 4 to 3 rows
            wire [3*17-1:0] rows_9;

            flm_csa_row u_level_9 (
                .a     (rows_8[0*17 +: 17]),
                .b     (rows_8[1*17 +: 17]),
                .c     (rows_8[2*17 +: 17]),
                .fill  (stage_a_signs[6]),
                .sum   (rows_9[0*17 +: 17]),
                .carry (rows_9[1*17 +: 17])
            );

            assign rows_9[2*17 +: 17] = rows_8[3*17 +: 17];

            // Level 10, 3 to 2 rows
            wire [16:0] final_sum;
            wire [16:0] final_carry;

            flm_csa_row u_level_10 (
                .a     (rows_9[0*17 +: 17]),
                .b     (rows_9[1*17 +: 17]),
                .c     (rows_9[2*17 +: 17]),
                .fill  (stage_a_signs[7]),
                .sum   (final_sum),
                .carry (final_carry)
            );

            // Sum stage B register (stage 3)
            reg [16:0] stage_b_sum;
            reg [16:0] stage_b_carry;

            always @(posedge clk) begin
                stage_b_sum   <= final_sum;
                stage_b_carry <= final_carry;
            end

            assign stage_b_rows[2*side+0] = stage_b_sum;
            assign stage_b_rows[2*side+1] = stage_b_carry;
        end
    endgenerate

    assign mac_i_sum   = stage_b_rows[0];
    assign mac_i_carry = stage_b_rows[1];
    assign mac_q_sum   = stage_b_rows[2];
    assign mac_q_carry = stage_b_rows[3];

endmodule
