// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    // The flush must be longer than the longest chain, so that every flip-flop
    // holds a known zero before the pattern enters.
    int flush  = 4000;
    int seed   = 1;
    int cycles;

    bit   pattern  [CHAINS][];
    logic response [CHAINS][];

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------
    logic clk  = 1'b0;
    logic pclk = 1'b0;

    always #20 clk  = ~clk;
    always #20 pclk = ~pclk;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    flm dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .cb_tvalid       (1'b0),
        .cb_tready       (),
        .cb_tdata        (64'd0),
        .cb_tlast        (1'b0),
        .cb_tdest        (4'd0),
        .cb_tid          (2'd0),
        .cb_tuser        (2'd0),
        .cb_credit_valid (),
        .cb_credit_lane  (),
        .cb_credit_pages (),
        .cb_sync         (1'b0),
        .rpc_valid       (1'b0),
        .rpc_lane        (4'd0),
        .rpc_data        (128'd0),
        .pclk            (pclk),
        .presetn         (1'b1),
        .psel            (1'b0),
        .penable         (1'b0),
        .pwrite          (1'b0),
        .paddr           (16'd0),
        .pwdata          (32'd0),
        .prdata          (),
        .pready          (),
        .pslverr         (),
        .chip_data       (),
        .chip_strobe     (),
        .samp_in         (160'd0),
        .samp_out        (),
        .scan_en         (1'b1),
        .scan_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Zeros first, then a one that marks the start of a random pattern. Data
    // changes on the falling edge and scan_out is sampled there too.
    initial begin
        void'($value$plusargs("flush=%d", flush));
        void'($value$plusargs("seed=%d", seed));
        cycles = 2 * flush;
        void'($urandom(seed));

        for (int c = 0; c < CHAINS; c++) begin
            pattern[c]  = new[cycles];
            response[c] = new[cycles];
            for (int k = 0; k < cycles; k++) begin
                pattern[c][k] = (k < flush) ? 1'b0 : (k == flush) ? 1'b1 : 1'($urandom);
            end
        end

        for (int k = 0; k < cycles; k++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                response[c][k] = scan_out[c];
                scan_in[c]     = pattern[c][k];
            end
        end

        judge();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Chain lengths and comparison
    // ------------------------------------------------------------------------
    task automatic judge();
        int failed = 0;

        for (int c = 0; c < CHAINS; c++) begin
            int length     = -1;
            int mismatches = 0;
            int first_bad  = -1;

            if (response[c][flush] !== 1'b0) begin
                $display("chain %0d  scan_out is %b after %0d zeros", c, response[c][flush], flush);
            end

            for (int k = flush; k < cycles; k++) begin
                if (response[c][k] === 1'b1) begin
                    length = k - flush;
                    break;
                end
            end

            if (length < 1) begin
                $display("FAIL chain %0d  the marker never reached scan_out[%0d]", c, c);
                failed++;
                continue;
            end

            for (int k = flush; k < cycles; k++) begin
                if (response[c][k] !== pattern[c][k - length]) begin
                    if (first_bad < 0) first_bad = k - flush;
                    mismatches++;
                end
            end

            if (mismatches != 0) begin
                $display("FAIL chain %0d  length %0d  %0d of %0d bits differ, first at shift %0d",
                         c, length, mismatches, cycles - flush, first_bad);
                failed++;
            end else begin
                $display("chain %0d  length %5d  %0d bits compared", c, length, cycles - flush);
            end
        end

        if (failed != 0) begin
            $error("SCAN FAIL  %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN PASS  %0d chains", CHAINS);
        end
    endtask

endmodule
