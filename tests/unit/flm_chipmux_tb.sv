// ============================================================================
// flm_chipmux_tb.sv
// Spreading and saturation of data chips
// ============================================================================

`timescale 1ns / 1ps

module flm_chipmux_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         aligned = 1'b0;
    reg  [3:0]  slot = 4'd0;
    reg  [10:0] chip = 11'd0;
    reg  [6:0]  phase = 7'd0;
    reg  [11:0] data_i = 12'd0;
    reg  [11:0] data_q = 12'd0;
    wire        locked;
    wire        lane_go;
    wire        slot_on;
    wire [11:0] chip_i;
    wire [11:0] chip_q;

    always #5 clk = ~clk;

    flm_chipmux u_chipmux (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .lt_aligned (aligned), .lt_slot (slot), .lt_chip (chip), .lt_phase (phase),
        .enable (1'b1), .pn_offset (9'd77), .pilot_level (11'd2047),
        .data_i (data_i), .data_q (data_q),
        .mac_i_sum (17'd0), .mac_i_carry (17'd0), .mac_q_sum (17'd0), .mac_q_carry (17'd0),
        .locked (locked), .lane_go (lane_go), .slot_on (slot_on),
        .chip_i (chip_i), .chip_q (chip_q)
    );

    always @(posedge clk) begin
        if (aligned) begin
            if (phase == 7'd83) begin
                phase <= 7'd0;
                if (chip == 11'd2047)
                    slot <= slot + 4'd1;
                chip <= chip + 11'd1;
            end else begin
                phase <= phase + 7'd1;
            end
        end
    end

    // A new unspread value for every chip, large enough to saturate often
    always @(posedge clk) begin
        if (phase == 7'd83) begin
            #1;
            data_i = $urandom;
            data_q = $urandom;
        end
    end

    // ------------------------------------------------------------------------
    // Check each data chip in the cycle after the chip register takes it
    // ------------------------------------------------------------------------

    integer failures = 0;
    integer checks = 0;
    integer saturated = 0;
    integer value_i;
    integer value_q;
    integer sign_i;
    integer sign_q;
    integer expect_i;
    integer expect_q;
    integer half;

    function automatic integer saturate(input integer value);
        begin
            saturate = value > 2047 ? 2047 : (value < -2048 ? -2048 : value);
        end
    endfunction

    always @(posedge clk) begin
        if (slot_on && phase == 7'd82) begin
            value_i = $signed(data_i);
            value_q = $signed(data_q);
            sign_i  = u_chipmux.pn_i ? -1 : 1;
            sign_q  = u_chipmux.pn_q ? -1 : 1;
        end
        if (slot_on && phase == 7'd0) begin
            half = (chip - 1) % 1024;
            if (half < 400 || half >= 624) begin
                expect_i = saturate(value_i * sign_i - value_q * sign_q);
                expect_q = saturate(value_i * sign_q + value_q * sign_i);
                if (expect_i != value_i * sign_i - value_q * sign_q)
                    saturated = saturated + 1;
                checks = checks + 1;
                if ($signed(chip_i) != expect_i || $signed(chip_q) != expect_q) begin
                    failures = failures + 1;
                    if (failures < 10)
                        $display("FAIL chip %0d: got (%0d, %0d) expected (%0d, %0d)", chip - 1, $signed(chip_i), $signed(chip_q), expect_i, expect_q);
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
        // The lane goes on at the decision point of slot 1.
        repeat (2 * 2048 * 84 + 600 * 84) @(posedge clk);
        $display("%0d data chips checked, %0d of them saturated", checks, saturated);
        if (failures == 0 && checks > 1000)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
