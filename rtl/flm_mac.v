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
    output wire         gain_busy,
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

    // Groups of eight bits, each on a gate of its own, so that every gate
    // drives its flip-flops without buffers behind it.
    wire [127:0] rpc_bits;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_rpc_group
            wire      group_clk;
            reg [7:0] bits;

            flm_clkgate u_gate (
                .clk         (clk),
                .enable      (rpc_take),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n)
                    bits <= 8'd0;
                else
                    bits <= rpc_word[8*group +: 8];
            end

            assign rpc_bits[8*group +: 8] = bits;
        end
    endgenerate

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

    // Entries have no reset and no enable multiplexer. Each gain of an entry
    // has its own clock gate, opened only in the commit cycle of a write to it.
    wire [511:0] rpc_gains;
    wire [511:0] drc_gains;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            wire       write_entry = commit && (pending_index == entry);
            wire       rpc_clk;
            wire       drc_clk;
            reg  [7:0] rpc_gain;
            reg  [7:0] drc_gain;

            flm_clkgate u_rpc_gate (
                .clk         (clk),
                .enable      (write_entry),
                .test_enable (scan_en),
                .gated_clk   (rpc_clk)
            );

            flm_clkgate u_drc_gate (
                .clk         (clk),
                .enable      (write_entry),
                .test_enable (scan_en),
                .gated_clk   (drc_clk)
            );

            always @(posedge rpc_clk) begin
                rpc_gain <= pending_gains[7:0];
            end

            always @(posedge drc_clk) begin
                drc_gain <= pending_gains[15:8];
            end

            assign rpc_gains[entry*8 +: 8] = rpc_gain;
            assign drc_gains[entry*8 +: 8] = drc_gain;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Gain totals
    // ------------------------------------------------------------------------

    // The sums need the total of each gain column. After every commit, and
    // after reset, the table is read once through the read-back multiplexer
    // and the totals are replaced at the end. A sweep takes 66 cycles, far
    // less than the shortest gap between a window opening and the next burst.
    // Gain reads wait while it runs.
    reg        sweep_active;
    reg [5:0]  sweep_index;
    reg        sweep_valid;
    reg        sweep_first;
    reg        sweep_final;
    reg [15:0] sweep_gains;
    reg [13:0] sweep_rpc;
    reg [13:0] sweep_drc;
    reg [13:0] total_rpc;
    reg [13:0] total_drc;

    wire [5:0]  read_index  = sweep_active ? sweep_index : gain_index;
    wire [15:0] table_gains = {drc_gains[read_index*8 +: 8], rpc_gains[read_index*8 +: 8]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_index  <= 6'd0;
            sweep_valid  <= 1'b0;
            sweep_first  <= 1'b0;
            sweep_final  <= 1'b0;
        end else if (commit) begin
            sweep_active <= 1'b1;
            sweep_index  <= 6'd0;
            sweep_valid  <= 1'b0;
            sweep_first  <= 1'b0;
            sweep_final  <= 1'b0;
        end else begin
            sweep_valid  <= sweep_active;
            sweep_first  <= sweep_active && (sweep_index == 6'd0);
            sweep_final  <= sweep_active && (sweep_index == 6'd63);
            if (sweep_active) begin
                sweep_index  <= sweep_index + 6'd1;
                sweep_active <= sweep_index != 6'd63;
            end
        end
    end

    wire [13:0] next_rpc = (sweep_first ? 14'd0 : sweep_rpc) + {6'd0, sweep_gains[7:0]};
    wire [13:0] next_drc = (sweep_first ? 14'd0 : sweep_drc) + {6'd0, sweep_gains[15:8]};

    always @(posedge clk) begin
        if (sweep_active)
            sweep_gains <= table_gains;
        if (sweep_valid) begin
            sweep_rpc <= next_rpc;
            sweep_drc <= next_drc;
        end
        if (sweep_valid && sweep_final && !commit) begin
            total_rpc <= next_rpc;
            total_drc <= next_drc;
        end
    end

    assign gain_busy = sweep_active || sweep_valid;

    // Read-back
    wire read_pending = pending_valid && (pending_index == gain_index);

    assign gain_rdata = read_pending ? pending_gains : table_gains;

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

    // With x the sign bit of a term (RPC bit XOR Walsh chip), a chip value is
    // the gain total less twice the sum of the gains with x set. The trees add
    // those gains plus a row H = ~(total >> 1). Doubling the result and
    // putting ~total[0] in the free bit 0 gives two rows that add up to minus
    // the chip value, minus one, which is the form the stage 4 fold expects.
    wire [16:0] stage_b_rows [0:3];

    genvar side;
    genvar row;
    genvar term;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_sum
            wire [511:0] gains = (side == 0) ? rpc_gains : drc_gains;
            wire [13:0]  total = (side == 0) ? total_rpc : total_drc;
            wire [63:0]  signs = rpc_bits[side*64 +: 64] ^ walsh_row;

            // Terms
            wire [65*17-1:0] rows_0;

            for (term = 0; term < 64; term = term + 1) begin : g_term
                assign rows_0[term*17 +: 17] = {9'd0, gains[term*8 +: 8] & {8{signs[term]}}};
            end

            assign rows_0[64*17 +: 17] = {4'b1111, ~total[13:1]};

            // Level 1, 65 to 44 rows
            wire [44*17-1:0] rows_1;

            for (row = 0; row < 21; row = row + 1) begin : g_level_1
                flm_csa_row u_row (
                    .a     (rows_0[(3*row+0)*17 +: 17]),
                    .b     (rows_0[(3*row+1)*17 +: 17]),
                    .c     (rows_0[(3*row+2)*17 +: 17]),
                    .fill  (1'b0),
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
                    .fill  (1'b0),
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
                    .fill  (1'b0),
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
                    .fill  (1'b0),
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
                    .fill  (1'b0),
                    .sum   (rows_5[(2*row+0)*17 +: 17]),
                    .carry (rows_5[(2*row+1)*17 +: 17])
                );
            end

            assign rows_5[8*17 +: 2*17] = rows_4[12*17 +: 2*17];

            // Sum stage A register (stage 2)
            // Bits that are constant by construction are not kept. Row 8
            // holds the four constant ones of row H at its top.
            reg [10:0] stage_a_0;
            reg [9:0]  stage_a_1;
            reg [10:0] stage_a_2;
            reg [9:0]  stage_a_3;
            reg [10:0] stage_a_4;
            reg [9:0]  stage_a_5;
            reg [10:0] stage_a_6;
            reg [9:0]  stage_a_7;
            reg [12:0] stage_a_8;
            reg [9:0]  stage_a_9;

            always @(posedge clk) begin
                stage_a_0 <= rows_5[0*17+0 +: 11];
                stage_a_1 <= rows_5[1*17+1 +: 10];
                stage_a_2 <= rows_5[2*17+0 +: 11];
                stage_a_3 <= rows_5[3*17+2 +: 10];
                stage_a_4 <= rows_5[4*17+0 +: 11];
                stage_a_5 <= rows_5[5*17+1 +: 10];
                stage_a_6 <= rows_5[6*17+0 +: 11];
                stage_a_7 <= rows_5[7*17+2 +: 10];
                stage_a_8 <= rows_5[8*17+0 +: 13];
                stage_a_9 <= rows_5[9*17+1 +: 10];
            end

            wire [10*17-1:0] stage_a_rows = {
                {6'd0, stage_a_9, 1'b0},
                {4'b1111, stage_a_8},
                {5'd0, stage_a_7, 2'b00},
                {6'd0, stage_a_6},
                {6'd0, stage_a_5, 1'b0},
                {6'd0, stage_a_4},
                {5'd0, stage_a_3, 2'b00},
                {6'd0, stage_a_2},
                {6'd0, stage_a_1, 1'b0},
                {6'd0, stage_a_0}
            };

            // Level 6, 10 to 7 rows
            wire [7*17-1:0] rows_6;

            for (row = 0; row < 3; row = row + 1) begin : g_level_6
                flm_csa_row u_row (
                    .a     (stage_a_rows[(3*row+0)*17 +: 17]),
                    .b     (stage_a_rows[(3*row+1)*17 +: 17]),
                    .c     (stage_a_rows[(3*row+2)*17 +: 17]),
                    .fill  (1'b0),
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
                    .fill  (1'b0),
                    .sum   (rows_7[(2*row+0)*17 +: 17]),
                    .carry (rows_7[(2*row+1)*17 +: 17])
                );
            end

            assign rows_7[4*17 +: 17] = rows_6[6*17 +: 17];

            // Level 8, 5 to 4 rows
            wire [4*17-1:0] rows_8;

            for (row = 0; row < 1; row = row + 1) begin : g_level_8
                flm_csa_row u_row (
                    .a     (rows_7[(3*row+0)*17 +: 17]),
                    .b     (rows_7[(3*row+1)*17 +: 17]),
                    .c     (rows_7[(3*row+2)*17 +: 17]),
                    .fill  (1'b0),
                    .sum   (rows_8[(2*row+0)*17 +: 17]),
                    .carry (rows_8[(2*row+1)*17 +: 17])
                );
            end

            assign rows_8[2*17 +: 2*17] = rows_7[3*17 +: 2*17];

            // Level 9, 4 to 3 rows
            wire [3*17-1:0] rows_9;

            for (row = 0; row < 1; row = row + 1) begin : g_level_9
                flm_csa_row u_row (
                    .a     (rows_8[(3*row+0)*17 +: 17]),
                    .b     (rows_8[(3*row+1)*17 +: 17]),
                    .c     (rows_8[(3*row+2)*17 +: 17]),
                    .fill  (1'b0),
                    .sum   (rows_9[(2*row+0)*17 +: 17]),
                    .carry (rows_9[(2*row+1)*17 +: 17])
                );
            end

            assign rows_9[2*17 +: 17] = rows_8[3*17 +: 17];

            // Level 10, 3 to 2 rows
            wire [2*17-1:0] rows_10;

            for (row = 0; row < 1; row = row + 1) begin : g_level_10
                flm_csa_row u_row (
                    .a     (rows_9[(3*row+0)*17 +: 17]),
                    .b     (rows_9[(3*row+1)*17 +: 17]),
                    .c     (rows_9[(3*row+2)*17 +: 17]),
                    .fill  (1'b0),
                    .sum   (rows_10[(2*row+0)*17 +: 17]),
                    .carry (rows_10[(2*row+1)*17 +: 17])
                );
            end

            // Sum stage B register (stage 3)
            // Bit 15 of the sum row is always one and the low two bits of the
            // carry row are zeros, so they are not kept. Bit 16 of both rows
            // is lost in the doubling.
            reg [14:0] stage_b_sum;
            reg [13:0] stage_b_carry;

            always @(posedge clk) begin
                stage_b_sum   <= rows_10[0*17+0 +: 15];
                stage_b_carry <= rows_10[1*17+2 +: 14];
            end

            assign stage_b_rows[2*side+0] = {1'b1, stage_b_sum, ~total[0]};
            assign stage_b_rows[2*side+1] = {stage_b_carry, 3'b000};
        end
    endgenerate

    assign mac_i_sum   = stage_b_rows[0];
    assign mac_i_carry = stage_b_rows[1];
    assign mac_q_sum   = stage_b_rows[2];
    assign mac_q_carry = stage_b_rows[3];

endmodule
