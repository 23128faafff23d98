// ============================================================================
// flm_chipmux.v
// Lane control, PN spreader and chip selection
// ============================================================================

module flm_chipmux (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        lt_aligned,
    input  wire [3:0]  lt_slot,
    input  wire [10:0] lt_chip,
    input  wire [6:0]  lt_phase,
    input  wire        enable,
    input  wire [8:0]  pn_offset,
    input  wire [10:0] pilot_level,
    input  wire [11:0] data_i,
    input  wire [11:0] data_q,
    input  wire [16:0] mac_i_sum,
    input  wire [16:0] mac_i_carry,
    input  wire [16:0] mac_q_sum,
    input  wire [16:0] mac_q_carry,
    output reg         locked,
    output wire        lane_go,
    output reg         slot_on,
    output wire [11:0] chip_i,
    output wire [11:0] chip_q
);

    // ------------------------------------------------------------------------
    // PN recursions
    // ------------------------------------------------------------------------

    // Bit k of a state holds the chip k steps back, bit 0 the current one.
    function [14:0] next_i;
        input [14:0] state;
        begin
            next_i = {state[13:0], state[14] ^ state[9] ^ state[7] ^ state[6] ^ state[5] ^ state[1]};
        end
    endfunction

    function [14:0] next_q;
        input [14:0] state;
        begin
            next_q = {state[13:0], state[14] ^ state[11] ^ state[10] ^ state[9] ^ state[8] ^ state[4] ^ state[3] ^ state[2]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Time points
    // ------------------------------------------------------------------------

    wire [9:0] half_chip      = lt_chip[9:0];
    wire       decision_point = lt_aligned && (lt_chip == 11'd2001) && (lt_phase == 7'd0);
    wire       slot_end       = lt_aligned && (lt_chip == 11'd2047) && (lt_phase == 7'd83);
    wire       chip_end       = lt_aligned && (lt_phase == 7'd83);

    // ------------------------------------------------------------------------
    // Chip fields, decoded a cycle ahead
    // ------------------------------------------------------------------------

    // is_mac and is_pilot hold the field of the chip that the lane reads in
    // this cycle, so that no range compare lies ahead of the prepared chips.
    // The chip number steps only at the end of a chip, where each range is
    // compared one chip lower.
    wire mac_now    = ((half_chip >= 10'd400) && (half_chip <= 10'd463)) ||
                      ((half_chip >= 10'd560) && (half_chip <= 10'd623));
    wire pilot_now  = (half_chip >= 10'd464) && (half_chip <= 10'd559);
    wire mac_next   = ((half_chip >= 10'd399) && (half_chip <= 10'd462)) ||
                      ((half_chip >= 10'd559) && (half_chip <= 10'd622));
    wire pilot_next = (half_chip >= 10'd463) && (half_chip <= 10'd558);

    reg is_mac;
    reg is_pilot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            is_mac   <= 1'b0;
            is_pilot <= 1'b0;
        end else begin
            is_mac   <= chip_end ? mac_next : mac_now;
            is_pilot <= chip_end ? pilot_next : pilot_now;
        end
    end

    // ------------------------------------------------------------------------
    // PN generators and offset seek
    // ------------------------------------------------------------------------

    reg        seeking;
    reg [8:0]  offset;
    reg [14:0] pn_index;
    reg [14:0] pn_i_state;
    reg [14:0] pn_q_state;

    // The generators hold the reference chip of the current PN chip from
    // phase 1 on. Reference index 32767 is the inserted zero, so the step
    // into it leaves the state alone.
    wire [14:0] target     = {lt_slot, lt_chip} - {offset, 6'd0};
    wire [14:0] index_one  = pn_index + 15'd1;
    wire [14:0] index_two  = pn_index + 15'd2;
    wire [14:0] i_step_one = (pn_index == 15'h7FFE) ? pn_i_state : next_i(pn_i_state);
    wire [14:0] q_step_one = (pn_index == 15'h7FFE) ? pn_q_state : next_q(pn_q_state);
    wire [14:0] i_step_two = (index_one == 15'h7FFE) ? i_step_one : next_i(i_step_one);
    wire [14:0] q_step_two = (index_one == 15'h7FFE) ? q_step_one : next_q(q_step_one);
    wire        on_target  = (pn_index == target);
    wire        one_short  = (index_one == target);
    wire        unlock     = decision_point && !enable;

    // A lane switched off at a decision point transmits the rest of its slot,
    // so its generators keep stepping to the slot end, and a new lock waits
    // until then.
    reg finishing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            finishing <= 1'b0;
        else if (!lt_aligned || slot_end)
            finishing <= 1'b0;
        else if (locked && unlock)
            finishing <= 1'b1;
    end

    wire start_seek = lt_aligned && enable && !seeking && !locked && !finishing;

    assign lane_go = enable && locked;

    // Seek at two steps a cycle, so a lock takes at most 16,500 cycles.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seeking    <= 1'b0;
            locked     <= 1'b0;
            offset     <= 9'd0;
            pn_index   <= 15'd0;
            pn_i_state <= 15'd1;
            pn_q_state <= 15'd1;
        end else if (!lt_aligned) begin
            seeking    <= 1'b0;
            locked     <= 1'b0;
        end else if (start_seek) begin
            seeking    <= 1'b1;
            offset     <= pn_offset;
            pn_index   <= 15'd0;
            pn_i_state <= 15'd1;
            pn_q_state <= 15'd1;
        end else if (seeking && !enable) begin
            seeking    <= 1'b0;
        end else if (locked && unlock) begin
            locked     <= 1'b0;
        end else if (seeking || locked || finishing) begin
            if (on_target) begin
                seeking    <= 1'b0;
                locked     <= !finishing;
            end else if (one_short) begin
                pn_index   <= index_one;
                pn_i_state <= i_step_one;
                pn_q_state <= q_step_one;
            end else begin
                pn_index   <= index_two;
                pn_i_state <= i_step_two;
                pn_q_state <= q_step_two;
            end
        end
    end

    // PN chips, 1 for -1
    reg pn_i;
    reg pn_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pn_i <= 1'b0;
            pn_q <= 1'b0;
        end else begin
            pn_i <= (pn_index != 15'h7FFF) && pn_i_state[0];
            pn_q <= (pn_index != 15'h7FFF) && pn_q_state[0];
        end
    end

    // ------------------------------------------------------------------------
    // Lane on and off
    // ------------------------------------------------------------------------

    // lane_on changes at the decision point, 47 chips before its slot, and
    // slot_on follows it at the slot boundary.
    reg lane_on;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_on <= 1'b0;
            slot_on <= 1'b0;
        end else if (!lt_aligned) begin
            lane_on <= 1'b0;
            slot_on <= 1'b0;
        end else begin
            if (decision_point)
                lane_on <= lane_go;
            if (slot_end)
                slot_on <= lane_on;
        end
    end

    // ------------------------------------------------------------------------
    // Pilot and data chips, spread ahead of the chip register
    // ------------------------------------------------------------------------

    wire signed [12:0] plain_i   = is_pilot ? {2'b00, pilot_level} : {data_i[11], data_i};
    wire signed [12:0] plain_q   = is_pilot ? 13'sd0 : {data_q[11], data_q};
    wire signed [12:0] i_by_pn_i = pn_i ? -plain_i : plain_i;
    wire signed [12:0] q_by_pn_q = pn_q ? -plain_q : plain_q;
    wire signed [12:0] i_by_pn_q = pn_q ? -plain_i : plain_i;
    wire signed [12:0] q_by_pn_i = pn_i ? -plain_q : plain_q;
    wire signed [12:0] spread_i  = i_by_pn_i - q_by_pn_q;
    wire signed [12:0] spread_q  = i_by_pn_q + q_by_pn_i;

    reg [11:0] prepared_i;
    reg [11:0] prepared_q;
    reg        mac_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prepared_i <= 12'd0;
            prepared_q <= 12'd0;
            mac_select <= 1'b0;
        end else begin
            prepared_i <= slot_on ? saturate_13(spread_i) : 12'd0;
            prepared_q <= slot_on ? saturate_13(spread_q) : 12'd0;
            mac_select <= slot_on && is_mac;
        end
    end

    function [11:0] saturate_13;
        input [12:0] value;
        begin
            if (value[12] == value[11])
                saturate_13 = value[11:0];
            else
                saturate_13 = value[12] ? 12'h800 : 12'h7FF;
        end
    endfunction

    // ------------------------------------------------------------------------
    // MAC fold (stage 4)
    // ------------------------------------------------------------------------

    // Each pair of MAC rows adds up to minus its sum, minus one. Inverting
    // both rows gives the sum minus one, so every pair needs exactly +1
    // whatever the PN chips are. The two free carry bits supply it.
    wire [16:0] i_out_rows [0:3];
    wire [16:0] q_out_rows [0:3];

    assign i_out_rows[0] = mac_i_sum   ^ {17{!pn_i}};
    assign i_out_rows[1] = mac_i_carry ^ {17{!pn_i}};
    assign i_out_rows[2] = mac_q_sum   ^ {17{pn_q}};
    assign i_out_rows[3] = mac_q_carry ^ {17{pn_q}};

    assign q_out_rows[0] = mac_i_sum   ^ {17{!pn_q}};
    assign q_out_rows[1] = mac_i_carry ^ {17{!pn_q}};
    assign q_out_rows[2] = mac_q_sum   ^ {17{!pn_i}};
    assign q_out_rows[3] = mac_q_carry ^ {17{!pn_i}};

    wire [16:0] i_fold_sum;
    wire [16:0] i_fold_carry;
    wire [16:0] i_last_sum;
    wire [16:0] i_last_carry;
    wire [16:0] q_fold_sum;
    wire [16:0] q_fold_carry;
    wire [16:0] q_last_sum;
    wire [16:0] q_last_carry;

    flm_csa_row u_i_fold (
        .a     (i_out_rows[0]),
        .b     (i_out_rows[1]),
        .c     (i_out_rows[2]),
        .fill  (1'b1),
        .sum   (i_fold_sum),
        .carry (i_fold_carry)
    );

    flm_csa_row u_i_last (
        .a     (i_fold_sum),
        .b     (i_fold_carry),
        .c     (i_out_rows[3]),
        .fill  (1'b1),
        .sum   (i_last_sum),
        .carry (i_last_carry)
    );

    flm_csa_row u_q_fold (
        .a     (q_out_rows[0]),
        .b     (q_out_rows[1]),
        .c     (q_out_rows[2]),
        .fill  (1'b1),
        .sum   (q_fold_sum),
        .carry (q_fold_carry)
    );

    flm_csa_row u_q_last (
        .a     (q_fold_sum),
        .b     (q_fold_carry),
        .c     (q_out_rows[3]),
        .fill  (1'b1),
        .sum   (q_last_sum),
        .carry (q_last_carry)
    );

    wire [16:0] mac_out_i = i_last_sum + i_last_carry;
    wire [16:0] mac_out_q = q_last_sum + q_last_carry;

    function [11:0] saturate_17;
        input [16:0] value;
        begin
            if ((value[16:11] == 6'b000000) || (value[16:11] == 6'b111111))
                saturate_17 = value[11:0];
            else
                saturate_17 = value[16] ? 12'h800 : 12'h7FF;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Lane chip register (stage 4)
    // ------------------------------------------------------------------------

    // Four groups of six bits, each on a gate of its own, so that every gate
    // drives its flip-flops without buffers behind it
    wire [11:0] chosen_i  = mac_select ? saturate_17(mac_out_i) : prepared_i;
    wire [11:0] chosen_q  = mac_select ? saturate_17(mac_out_q) : prepared_q;
    wire [23:0] next_chip = {chosen_q, chosen_i};
    wire [23:0] chip_bits;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_chip_group
            wire      chip_clk;
            reg [5:0] bits;

            flm_clkgate u_chip_gate (
                .clk         (clk),
                .enable      (chip_end),
                .test_enable (scan_en),
                .gated_clk   (chip_clk)
            );

            always @(posedge chip_clk or negedge rst_n) begin
                if (!rst_n)
                    bits <= 6'd0;
                else
                    bits <= next_chip[6*group +: 6];
            end

            assign chip_bits[6*group +: 6] = bits;
        end
    endgenerate

    assign chip_i = chip_bits[11:0];
    assign chip_q = chip_bits[23:12];

endmodule
