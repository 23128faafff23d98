// ============================================================================
// flm_mapper_tb.sv
// Mapper data and preamble chips against the formulas
// ============================================================================

`timescale 1ns / 1ps

module flm_mapper_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         aligned = 1'b0;
    reg  [10:0] chip = 11'd0;
    reg  [6:0]  phase = 7'd0;
    reg  [1:0]  per_kind = 2'd0;
    reg  [1:0]  per_mod = 2'd0;
    reg  [63:0] per_bits = 64'd0;
    reg  [5:0]  per_mac_index = 6'd0;
    reg  [1:0]  per_quarter = 2'd0;
    wire        per_take;
    wire [11:0] data_i;
    wire [11:0] data_q;

    always #5 clk = ~clk;

    flm_mapper u_mapper (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .lt_aligned (aligned), .lt_chip (chip), .lt_phase (phase),
        .per_take (per_take), .per_kind (per_kind), .per_mod (per_mod), .per_bits (per_bits),
        .per_mac_index (per_mac_index), .per_quarter (per_quarter),
        .data_i (data_i), .data_q (data_q)
    );

    always @(posedge clk) begin
        if (aligned) begin
            phase <= (phase == 7'd83) ? 7'd0 : phase + 7'd1;
            if (phase == 7'd83)
                chip <= chip + 11'd1;
        end
    end

    // A new descriptor every cycle, so only the take cycle's one is right
    always @(posedge clk) begin
        #1;
        per_kind      = $urandom % 3;
        per_mod       = $urandom % 3;
        per_bits      = {$urandom, $urandom};
        per_mac_index = $urandom;
        per_quarter   = $urandom;
    end

    // ------------------------------------------------------------------------
    // Descriptors taken, by period
    // ------------------------------------------------------------------------

    reg [1:0]  taken_kind [0:127];
    reg [1:0]  taken_mod [0:127];
    reg [63:0] taken_bits [0:127];
    reg [5:0]  taken_mac [0:127];
    reg [1:0]  taken_quarter [0:127];
    reg        taken [0:127];
    integer    takes = 0;
    integer    period;

    initial
        for (period = 0; period < 128; period = period + 1)
            taken[period] = 1'b0;

    always @(posedge clk) begin
        if (per_take) begin
            if (phase != 7'd0)
                fail("take off phase 0");
            period = ((chip + 16) % 2048) / 16;
            taken_kind[period]    = per_kind;
            taken_mod[period]     = per_mod;
            taken_bits[period]    = per_bits;
            taken_mac[period]     = per_mac_index;
            taken_quarter[period] = per_quarter;
            taken[period]         = 1'b1;
            takes = takes + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------

    integer failures = 0;
    integer checks = 0;

    task automatic fail(input [8*40-1:0] text);
        begin
            failures = failures + 1;
            if (failures < 20)
                $display("FAIL at chip %0d phase %0d: %0s", chip, phase, text);
        end
    endtask

    task automatic map_symbol(input [1:0] mod, input [3:0] b, output integer level_i, output integer level_q);
        begin
            if (mod == 0) begin
                level_i = 3 - 6 * b[0];
                level_q = 3 - 6 * b[1];
            end else if (mod == 2) begin
                level_i = (b[0] ? -1 : 1) * (b[1] ? 1 : 3);
                level_q = (b[2] ? -1 : 1) * (b[3] ? 1 : 3);
            end else begin
                case (b[2:0])
                    3'd0: begin level_i =  4; level_q =  0; end
                    3'd1: begin level_i =  3; level_q =  3; end
                    3'd3: begin level_i =  0; level_q =  4; end
                    3'd2: begin level_i = -3; level_q =  3; end
                    3'd6: begin level_i = -4; level_q =  0; end
                    3'd7: begin level_i = -3; level_q = -3; end
                    3'd5: begin level_i =  0; level_q = -4; end
                    default: begin level_i = 3; level_q = -3; end
                endcase
            end
        end
    endtask

    task automatic expected_chip(input integer at_chip, output integer out_i, output integer out_q);
        integer slot_period;
        integer column;
        integer w;
        integer bits_per_symbol;
        integer level_i;
        integer level_q;
        integer walsh;
        integer j;
        reg [3:0] b;
        reg [5:0] u;
        begin
            slot_period = at_chip / 16;
            column = at_chip % 16;
            out_i = 0;
            out_q = 0;
            if (taken_kind[slot_period] == 1) begin
                bits_per_symbol = taken_mod[slot_period] + 2;
                for (w = 0; w < 16; w = w + 1) begin
                    b = (taken_bits[slot_period] >> (bits_per_symbol * w)) & ((1 << bits_per_symbol) - 1);
                    map_symbol(taken_mod[slot_period], b, level_i, level_q);
                    walsh = (^(w[3:0] & column[3:0])) ? -1 : 1;
                    out_i = out_i + 16 * walsh * level_i;
                    out_q = out_q + 16 * walsh * level_q;
                end
            end else if (taken_kind[slot_period] == 2) begin
                u = taken_mac[slot_period];
                j = 16 * taken_quarter[slot_period] + column;
                out_i = (u[0] ^ (^(u[5:1] & j[5:0]))) ? -768 : 768;
            end
        end
    endtask

    // Each data chip is held in its own chip period.
    integer expect_i;
    integer expect_q;
    integer half;

    always @(posedge clk) begin
        if (aligned && phase == 7'd40) begin
            half = chip % 1024;
            if ((half < 400 || half >= 624) && taken[chip / 16]) begin
                expected_chip(chip, expect_i, expect_q);
                checks = checks + 1;
                if ($signed(data_i) != expect_i || $signed(data_q) != expect_q) begin
                    fail("data chip");
                    $display("    got (%0d, %0d) expected (%0d, %0d)", $signed(data_i), $signed(data_q), expect_i, expect_q);
                end
            end
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        aligned = 1'b1;
        repeat (2 * 2048 * 84) @(posedge clk);
        $display("%0d takes, %0d chip checks", takes, checks);
        if (takes != 200)
            fail("take count");
        if (failures == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
