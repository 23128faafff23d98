// ============================================================================
// flm_lane_tb.sv
// Lane chips, RPC deadline and PN sequences against a model
// ============================================================================

`timescale 1ns / 1ps

module flm_lane_tb;

    localparam PILOT  = 11'd700;
    localparam OFFSET = 9'd421;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         aligned = 1'b0;
    reg  [3:0]  slot = 4'd0;
    reg  [10:0] chip = 11'd0;
    reg  [6:0]  phase = 7'd0;
    reg         rpc_valid = 1'b0;
    reg  [3:0]  rpc_lane = 4'd0;
    reg  [127:0] rpc_data = 128'd0;
    reg         cfg_valid = 1'b0;
    reg         cfg_write = 1'b0;
    reg  [15:0] cfg_addr = 16'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire        cfg_ack;
    wire        cfg_err;
    wire [31:0] cfg_rdata;
    wire [11:0] chip_i;
    wire [11:0] chip_q;
    wire        wr_ready;
    wire        credit_valid;
    wire [6:0]  credit_pages;

    always #5 clk = ~clk;

    flm_lane #(.LANE_INDEX(0), .LANES(12)) u_lane (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .lt_aligned (aligned), .lt_slot (slot), .lt_chip (chip), .lt_phase (phase), .lt_epoch (1'b0),
        .beat_valid (1'b0), .beat_lane (4'd0), .beat_interlace (2'd0), .beat_kind (2'd0),
        .beat_last (1'b0), .beat_data (64'd0), .beat_epoch (1'b0),
        .wr_ready (wr_ready), .credit_valid (credit_valid), .credit_pages (credit_pages),
        .rpc_q_valid (rpc_valid), .rpc_q_lane (rpc_lane), .rpc_q_data (rpc_data),
        .cfg_valid (cfg_valid), .cfg_write (cfg_write), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
        .cfg_ack (cfg_ack), .cfg_err (cfg_err), .cfg_rdata (cfg_rdata),
        .pilot_level (PILOT), .chip_i (chip_i), .chip_q (chip_q)
    );

    // ------------------------------------------------------------------------
    // Time base of lane 0
    // ------------------------------------------------------------------------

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

    // ------------------------------------------------------------------------
    // Reference PN sequences
    // ------------------------------------------------------------------------

    reg ref_i [0:32767];
    reg ref_q [0:32767];
    integer failures = 0;
    integer checks = 0;

    task automatic build_reference;
        reg [14:0] state_i;
        reg [14:0] state_q;
        reg seq_i [0:32766];
        reg seq_q [0:32766];
        integer n;
        integer run;
        integer start_i;
        integer start_q;
        begin
            // Run each recursion from an arbitrary seed and find its run of 14 zeros.
            state_i = 15'h1234;
            state_q = 15'h0F0F;
            for (n = 0; n < 32767; n = n + 1) begin
                seq_i[n] = state_i[0];
                seq_q[n] = state_q[0];
                state_i = {state_i[13:0], state_i[14] ^ state_i[9] ^ state_i[7] ^ state_i[6] ^ state_i[5] ^ state_i[1]};
                state_q = {state_q[13:0], state_q[14] ^ state_q[11] ^ state_q[10] ^ state_q[9] ^ state_q[8] ^ state_q[4] ^ state_q[3] ^ state_q[2]};
            end
            start_i = -1;
            start_q = -1;
            run = 0;
            for (n = 0; n < 2 * 32767; n = n + 1) begin
                run = seq_i[n % 32767] ? 0 : run + 1;
                if (run == 14 && start_i < 0)
                    start_i = (n + 1) % 32767;
            end
            run = 0;
            for (n = 0; n < 2 * 32767; n = n + 1) begin
                run = seq_q[n % 32767] ? 0 : run + 1;
                if (run == 14 && start_q < 0)
                    start_q = (n + 1) % 32767;
            end
            // Index 0 follows the run, index 32767 is the inserted zero.
            for (n = 0; n < 32767; n = n + 1) begin
                ref_i[n] = seq_i[(start_i + n) % 32767];
                ref_q[n] = seq_q[(start_q + n) % 32767];
            end
            ref_i[32767] = 1'b0;
            ref_q[32767] = 1'b0;
            if (ref_i[0] !== 1'b1 || ref_q[0] !== 1'b1)
                fail("reference index 0 is not a one");
            for (n = 32753; n < 32768; n = n + 1)
                if (ref_i[n] !== 1'b0 || ref_q[n] !== 1'b0)
                    fail("reference run of 15 zeros broken");
        end
    endtask

    task automatic fail(input [8*64-1:0] text);
        begin
            failures = failures + 1;
            if (failures < 20)
                $display("FAIL at slot %0d chip %0d phase %0d: %0s", slot, chip, phase, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Configuration bus
    // ------------------------------------------------------------------------

    task automatic cfg_access(input write, input [15:0] addr, input [31:0] data, output [31:0] rdata, output err);
        integer acks;
        begin
            @(posedge clk);
            cfg_valid <= 1'b1;
            cfg_write <= write;
            cfg_addr  <= addr;
            cfg_wdata <= data;
            @(posedge clk);
            while (!cfg_ack)
                @(posedge clk);
            rdata = cfg_rdata;
            err   = cfg_err;
            @(posedge clk);
            cfg_valid <= 1'b0;
            acks = 0;
            repeat (4) begin
                @(posedge clk);
                if (cfg_ack)
                    acks = acks + 1;
            end
            if (acks != 0)
                fail("second acknowledge");
        end
    endtask

    reg [31:0] read_data;
    reg        read_err;

    // ------------------------------------------------------------------------
    // Model of a MAC chip
    // ------------------------------------------------------------------------

    reg [7:0] gain_rpc [0:63];
    reg [7:0] gain_drc [0:63];

    function automatic integer saturate(input integer value);
        begin
            saturate = value > 2047 ? 2047 : (value < -2048 ? -2048 : value);
        end
    endfunction

    function automatic integer sign_of(input bit_value);
        begin
            sign_of = bit_value ? -1 : 1;
        end
    endfunction

    task automatic mac_chip(input [127:0] word, input integer cover_index, output integer out_i, output integer out_q, input integer pn_index);
        integer index;
        integer sum_i;
        integer sum_q;
        integer walsh;
        integer p_i;
        integer p_q;
        begin
            sum_i = 0;
            sum_q = 0;
            for (index = 0; index < 64; index = index + 1) begin
                walsh = sign_of(^(index[5:0] & cover_index[5:0]));
                sum_i = sum_i + sign_of(word[index]) * gain_rpc[index] * walsh;
                sum_q = sum_q + sign_of(word[64 + index]) * gain_drc[index] * walsh;
            end
            p_i = sign_of(ref_i[pn_index]);
            p_q = sign_of(ref_q[pn_index]);
            out_i = saturate(sum_i * p_i - sum_q * p_q);
            out_q = saturate(sum_i * p_q + sum_q * p_i);
        end
    endtask

    // ------------------------------------------------------------------------
    // Chip checker
    // ------------------------------------------------------------------------

    reg [127:0] burst_word;
    reg [127:0] next_word;
    integer     burst_start;
    integer     expect_i;
    integer     expect_q;
    integer     half;
    integer     pn_at;
    reg         checking = 1'b0;

    // The chip register holds chip m from the end of (m, 83); look at it in
    // (m + 1, 0), the cycle in which the output register takes it.
    always @(posedge clk) begin
        if (checking && phase == 7'd0) begin
            half  = (chip - 1) % 1024;
            pn_at = (slot * 2048 + chip - 1 - 64 * OFFSET + 65536) % 32768;
            if (half >= 400 && half < 464 || half >= 560 && half < 624) begin
                burst_start = half < 464 ? 400 : 560;
                mac_chip(burst_word, half - burst_start, expect_i, expect_q, pn_at);
            end else if (half >= 464 && half < 560) begin
                expect_i = PILOT * sign_of(ref_i[pn_at]);
                expect_q = PILOT * sign_of(ref_q[pn_at]);
            end else begin
                expect_i = 0;
                expect_q = 0;
            end
            checks = checks + 1;
            if ($signed(chip_i) != expect_i || $signed(chip_q) != expect_q) begin
                fail("chip value");
                $display("    got (%0d, %0d) expected (%0d, %0d)", $signed(chip_i), $signed(chip_q), expect_i, expect_q);
            end
        end
    end

    // PN chips inside the lane against the reference, every chip
    integer pn_checks = 0;

    always @(posedge clk) begin
        if (u_lane.u_chipmux.locked && phase == 7'd40) begin
            pn_at = (slot * 2048 + chip - 64 * OFFSET + 32768) % 32768;
            pn_checks = pn_checks + 1;
            if (u_lane.u_chipmux.pn_i !== ref_i[pn_at] || u_lane.u_chipmux.pn_q !== ref_q[pn_at])
                fail("PN chip");
        end
    end

    // ------------------------------------------------------------------------
    // RPC words
    // ------------------------------------------------------------------------

    task automatic wait_for(input integer at_chip, input integer at_phase);
        begin
            while (!(chip == at_chip && phase == at_phase)) begin
                @(posedge clk);
                #1;
            end
        end
    endtask

    // Drive a word on the port register in lane cycle (at_chip, at_phase).
    // Inputs change 1 ns after the edge, because the simulator may otherwise
    // show the new value to a flip-flop on a gated clock.
    task automatic send_word(input integer at_chip, input integer at_phase, input [127:0] word);
        begin
            wait_for(at_chip, at_phase);
            rpc_valid = 1'b1;
            rpc_lane  = 4'd0;
            rpc_data  = word;
            @(posedge clk);
            #1;
            rpc_valid = 1'b0;
            rpc_data  = {$urandom, $urandom, $urandom, $urandom};
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer entry;
    integer lock_start;
    integer cycles;
    integer round;

    always @(posedge clk)
        cycles <= (rst_n && aligned) ? cycles + 1 : 0;

    initial begin
        build_reference();
        repeat (5) @(posedge clk);
        rst_n = 1'b1;

        // Gains, written while unaligned so that each commits at once
        for (entry = 0; entry < 64; entry = entry + 1) begin
            gain_rpc[entry] = $urandom;
            gain_drc[entry] = $urandom;
            cfg_access(1'b1, 16'h1100 + 4 * entry, {16'd0, gain_drc[entry], gain_rpc[entry]}, read_data, read_err);
        end
        for (entry = 0; entry < 64; entry = entry + 1) begin
            cfg_access(1'b0, 16'h1100 + 4 * entry, 32'd0, read_data, read_err);
            if (read_data !== {16'd0, gain_drc[entry], gain_rpc[entry]})
                fail("gain read-back");
        end
        cfg_access(1'b0, 16'h1020, 32'd0, read_data, read_err);
        if (!read_err)
            fail("unmapped offset without error");

        // Align, enable, lock
        @(posedge clk);
        aligned <= 1'b1;
        cfg_access(1'b1, 16'h1000, {7'd0, OFFSET, 16'h0001}, read_data, read_err);
        lock_start = cycles;
        while (!u_lane.u_chipmux.locked)
            @(posedge clk);
        $display("locked after %0d cycles", cycles - lock_start);
        if (cycles - lock_start > 33000)
            fail("lock too slow");

        // Slot 1 begins with the lane on. Word at the deadline.
        wait_for(2047, 83);
        wait_for(0, 1);
        if (!u_lane.slot_on)
            fail("lane not on in slot 1");
        burst_word = {$urandom, $urandom, $urandom, $urandom};
        checking = 1'b1;
        send_word(400, 80, burst_word);

        // A gain write during a window is held until the window of 560 opens.
        wait_for(420, 0);
        cfg_access(1'b1, 16'h1100 + 4 * 5, 32'h0000_80FF, read_data, read_err);
        cfg_access(1'b0, 16'h1100 + 4 * 5, 32'd0, read_data, read_err);
        if (read_data !== 32'h0000_80FF)
            fail("pending gain not read back");
        wait_for(464, 1);
        gain_rpc[5] = 8'hFF;
        gain_drc[5] = 8'h80;

        // Two words, the second one cycle past the deadline: the first is used.
        next_word = {$urandom, $urandom, $urandom, $urandom};
        send_word(560, 80, next_word);
        send_word(560, 81, ~next_word);
        burst_word = next_word;

        // No word at all for 1424: the last word repeats and counts a miss.
        wait_for(1424, 0);

        // One cycle before the deadline and at it: the later one is used.
        send_word(1584, 79, 128'd0);
        next_word = {$urandom, $urandom, $urandom, $urandom};
        send_word(1584, 80, next_word);
        burst_word = next_word;
        wait_for(1700, 0);

        cfg_access(1'b0, 16'h100C, 32'd0, read_data, read_err);
        if (read_data !== 32'd1)
            fail("RPC_LATE count");
        cfg_access(1'b0, 16'h1010, 32'd0, read_data, read_err);
        if (read_data !== 32'd1)
            fail("RPC_MISS count");
        cfg_access(1'b1, 16'h1010, 32'd0, read_data, read_err);
        cfg_access(1'b0, 16'h1010, 32'd0, read_data, read_err);
        if (read_data !== 32'd0)
            fail("RPC_MISS clear");
        cfg_access(1'b0, 16'h1004, 32'd0, read_data, read_err);
        if (read_data[1:0] !== 2'b11)
            fail("LANE_STATUS");

        // Further slots with fresh words, and the rest of the PN period
        for (round = 0; round < 16; round = round + 1) begin
            wait_for(300, 0);
            next_word = {$urandom, $urandom, $urandom, $urandom};
            send_word(400, 80, next_word);
            burst_word = next_word;
            wait_for(500, 0);
            next_word = {$urandom, $urandom, $urandom, $urandom};
            send_word(560, 80, next_word);
            burst_word = next_word;
            wait_for(2047, 0);
        end

        $display("%0d chip checks, %0d PN checks", checks, pn_checks);
        if (pn_checks < 32768)
            fail("PN period not covered");
        if (failures == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
