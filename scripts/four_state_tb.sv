// ============================================================================
// four_state_tb.sv
// Unknown control outputs after reset, in four states
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

    localparam int    LANES      = 8;
    localparam real   CORE_HALF  = 4.844;
    localparam real   APB_HALF   = 10.0;
    localparam int    RESET_NS   = 200;

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------
    logic clk  = 1'b0;
    logic pclk = 1'b0;

    always #(CORE_HALF) clk  = ~clk;
    always #(APB_HALF)  pclk = ~pclk;

    logic                 rst_n   = 1'b1;
    logic                 presetn = 1'b1;
    logic                 psel    = 1'b0;
    logic                 penable = 1'b0;
    logic                 pwrite  = 1'b0;
    logic [15:0]          paddr   = '0;
    logic [31:0]          pwdata  = '0;

    wire                  cb_tready;
    wire                  cb_credit_valid;
    wire  [3:0]           cb_credit_lane;
    wire  [5:0]           cb_credit_pages;
    wire  [31:0]          prdata;
    wire                  pready;
    wire                  pslverr;
    wire  [24*LANES-1:0]  chip_data;
    wire                  chip_strobe;
    wire  [159:0]         samp_out;
    wire  [7:0]           scan_out;

    flm #(.LANES(LANES)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .cb_tvalid       (1'b0),
        .cb_tready       (cb_tready),
        .cb_tdata        (64'd0),
        .cb_tlast        (1'b0),
        .cb_tdest        (4'd0),
        .cb_tid          (2'd0),
        .cb_tuser        (2'd0),
        .cb_credit_valid (cb_credit_valid),
        .cb_credit_lane  (cb_credit_lane),
        .cb_credit_pages (cb_credit_pages),
        .cb_sync         (1'b0),
        .rpc_valid       (1'b0),
        .rpc_lane        (4'd0),
        .rpc_data        (128'd0),
        .pclk            (pclk),
        .presetn         (presetn),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .chip_data       (chip_data),
        .chip_strobe     (chip_strobe),
        .samp_in         (160'd0),
        .samp_out        (samp_out),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Output monitors
    // ------------------------------------------------------------------------
    // Data outputs are judged only while their qualifier is high: credit
    // lane and pages with cb_credit_valid, prdata with pready on a read,
    // chip_data with chip_strobe. samp_out passes through registers without
    // reset and is never judged.
    bit checking = 1'b0;
    int unknowns = 0;
    int samples  = 0;

    task automatic flag(string name, string value);
        unknowns++;
        if (unknowns <= 20) begin
            $display("FAIL %t  %s is %s", $time, name, value);
        end
    endtask

    always @(posedge clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(cb_tready))       flag("cb_tready", $sformatf("%0h", cb_tready));
            if ($isunknown(cb_credit_valid)) flag("cb_credit_valid", $sformatf("%0h", cb_credit_valid));
            if ($isunknown(chip_strobe))     flag("chip_strobe", $sformatf("%0h", chip_strobe));
            if ($isunknown(scan_out))        flag("scan_out", $sformatf("%0h", scan_out));
            if (cb_credit_valid === 1'b1 && $isunknown({cb_credit_lane, cb_credit_pages}))
                flag("cb_credit_lane/pages", $sformatf("%0h", {cb_credit_lane, cb_credit_pages}));
            if (chip_strobe === 1'b1 && $isunknown(chip_data))
                flag("chip_data", $sformatf("%0h", chip_data));
        end
    end

    always @(posedge pclk) begin
        if (checking) begin
            samples++;
            if ($isunknown(pready))  flag("pready", $sformatf("%0h", pready));
            if ($isunknown(pslverr)) flag("pslverr", $sformatf("%0h", pslverr));
            if (pready === 1'b1 && !pwrite && $isunknown(prdata))
                flag("prdata", $sformatf("%0h", prdata));
        end
    end

    // ------------------------------------------------------------------------
    // APB accesses
    // ------------------------------------------------------------------------
    task automatic apb(input bit write, input [15:0] address, input [31:0] data);
        @(posedge pclk);
        psel   <= 1'b1;
        pwrite <= write;
        paddr  <= address;
        pwdata <= data;
        @(posedge pclk);
        penable <= 1'b1;
        do @(posedge pclk); while (pready !== 1'b1);
        $display("%t  apb %s %04h  prdata %08h  pslverr %b",
                 $time, write ? "write" : "read ", address, prdata, pslverr);
        psel    <= 1'b0;
        penable <= 1'b0;
    endtask

    task automatic accesses();
        apb(1'b0, 16'h0000, 32'd0);
        apb(1'b1, 16'h0014, 32'd300);
        apb(1'b0, 16'h0014, 32'd0);
        apb(1'b0, 16'h0004, 32'd0);
        apb(1'b0, 16'h0100, 32'd0);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Both resets together from power-up, then each alone at its least
    // length, with accesses after each.
    initial begin
        $timeformat(-9, 0, " ns", 0);
        #1;
        rst_n   = 1'b0;
        presetn = 1'b0;
        #(RESET_NS);
        rst_n   = 1'b1;
        presetn = 1'b1;
        checking = 1'b1;
        $display("%t  both resets released, checking starts", $time);

        repeat (40) @(posedge pclk);
        accesses();

        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        $display("%t  rst_n alone released", $time);
        repeat (40) @(posedge pclk);
        accesses();

        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
        $display("%t  presetn alone released", $time);
        repeat (40) @(posedge pclk);
        accesses();

        repeat (200) @(posedge clk);

        if (unknowns != 0) begin
            $error("FOUR-STATE FAIL  %0d unknown outputs in %0d samples", unknowns, samples);
        end else begin
            $display("FOUR-STATE PASS  %0d samples, no unknown control output", samples);
        end
        $finish;
    end

    initial begin
        #200000;
        $error("FOUR-STATE FAIL  time-out");
        $finish;
    end

endmodule
