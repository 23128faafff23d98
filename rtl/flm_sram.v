// ============================================================================
// flm_sram.v
// Lane SRAM wrapper with registered read data
// ============================================================================

module flm_sram (
  input         clk,
  input         csb,
  input         web,
  input  [8:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata
);

  wire [31:0] macro_dout;
  wire [31:0] port1_dout;
  reg  [31:0] read_data;

  // Port 1 is held off; only port 0 is used
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (port1_dout)
  );

  // Read data leaves the macro after the falling edge, so it is taken on
  // the next rising edge by flops placed at the dout0 pins.
  always @(posedge clk) begin
    read_data <= macro_dout;
  end

  assign rdata = read_data;

endmodule
