// ------------------------------------------------------------------------------
// bad_floorplan.v : netlist beside the floorplan that the check must refuse
// ------------------------------------------------------------------------------
module flm (chip_strobe);
  output chip_strobe;
  sky130_sram_2kbyte_1rw1r_32x512_8 u_lane_0_macro ();
  sky130_sram_2kbyte_1rw1r_32x512_8 u_lane_1_macro ();
  sky130_fd_sc_hd__conb_1 u_tie (.LO(chip_strobe));
endmodule
