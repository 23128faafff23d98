VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 45 ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_16 + SOURCE TIMING + PLACED ( 100000 48960 ) N ;
    - clkbuf_1_0_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 50000 48960 ) N ;
    - clkbuf_1_1_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 152760 48960 ) N ;
    - u_gate.u_cell sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 40000 51680 ) FS ;
    - clkbuf_0_gated_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 40000 54400 ) N ;
    - r0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20000 10880 ) N ;
    - r1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 30000 10880 ) N ;
    - r2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 40000 10880 ) N ;
    - r3 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 50000 10880 ) N ;
    - r4 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 60000 10880 ) N ;
    - r5 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 70000 10880 ) N ;
    - r6 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 140000 10880 ) N ;
    - r7 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 150000 10880 ) N ;
    - r8 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20000 81600 ) FS ;
    - r9 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 30000 81600 ) FS ;
    - r10 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 40000 81600 ) FS ;
    - r11 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 50000 81600 ) FS ;
    - g0 sky130_fd_sc_hd__nand2_1 + PLACED ( 20000 21760 ) N ;
    - g1 sky130_fd_sc_hd__nand2_1 + PLACED ( 25000 21760 ) N ;
    - g2 sky130_fd_sc_hd__nand2_1 + PLACED ( 30000 21760 ) N ;
    - g3 sky130_fd_sc_hd__nand2_1 + PLACED ( 35000 21760 ) N ;
    - g4 sky130_fd_sc_hd__nand2_1 + PLACED ( 40000 21760 ) N ;
    - g5 sky130_fd_sc_hd__nor2_1 + PLACED ( 45000 21760 ) N ;
    - g6 sky130_fd_sc_hd__nor2_1 + PLACED ( 50000 21760 ) N ;
    - g7 sky130_fd_sc_hd__nor2_1 + PLACED ( 55000 21760 ) N ;
    - g8 sky130_fd_sc_hd__nor2_1 + PLACED ( 60000 21760 ) N ;
    - g9 sky130_fd_sc_hd__nor2_1 + PLACED ( 65000 21760 ) N ;
    - g10 sky130_fd_sc_hd__inv_1 + PLACED ( 70000 21760 ) N ;
    - g11 sky130_fd_sc_hd__inv_1 + PLACED ( 75000 21760 ) N ;
    - g12 sky130_fd_sc_hd__inv_1 + PLACED ( 80000 21760 ) N ;
    - g13 sky130_fd_sc_hd__inv_1 + PLACED ( 85000 21760 ) N ;
    - g14 sky130_fd_sc_hd__inv_1 + PLACED ( 90000 21760 ) N ;
    - g15 sky130_fd_sc_hd__xor2_1 + PLACED ( 20000 32640 ) N ;
    - g16 sky130_fd_sc_hd__xor2_1 + PLACED ( 30000 32640 ) N ;
    - g17 sky130_fd_sc_hd__xor2_1 + PLACED ( 40000 32640 ) N ;
    - g18 sky130_fd_sc_hd__xor2_1 + PLACED ( 50000 32640 ) N ;
    - g19 sky130_fd_sc_hd__a21oi_1 + PLACED ( 60000 32640 ) N ;
    - g20 sky130_fd_sc_hd__a21oi_1 + PLACED ( 70000 32640 ) N ;
    - g21 sky130_fd_sc_hd__a21oi_1 + PLACED ( 80000 32640 ) N ;
    - rebuffer1 sky130_fd_sc_hd__buf_2 + PLACED ( 90000 32640 ) N ;
    - output1 sky130_fd_sc_hd__buf_2 + PLACED ( 190000 5440 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 10000 5440 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 10000 8160 ) FS ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 12000 5440 ) N ;
    - FILLER_1 sky130_fd_sc_hd__decap_12 + SOURCE DIST + PLACED ( 13000 5440 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 100050 99757 ) N ;
    - samp_out[0] + NET samp_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 199600 5440 ) W ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED met2 ( 100050 99757 ) ( * 50000 ) ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_0_clk A ) ( clkbuf_1_1_clk A ) + USE CLOCK
      + ROUTED met3 ( 50000 49300 ) ( 150000 * )
      NEW met2 ( 100300 49300 ) ( * 50100 ) ;
    - clknet_1_0_clk ( clkbuf_1_0_clk X ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) ( r4 CLK ) ( r5 CLK )
      ( u_gate.u_cell CLK ) + USE CLOCK
      + ROUTED met3 ( 20000 11220 ) ( 70000 * )
      NEW met4 ( 50000 11220 ) ( * 49300 ) ;
    - clknet_1_1_clk ( clkbuf_1_1_clk X ) ( r6 CLK ) ( r7 CLK ) + USE CLOCK
      + ROUTED met3 ( 140000 11220 ) ( 150000 * ) ;
    - gated_clk ( u_gate.u_cell GCLK ) ( clkbuf_0_gated_clk A ) + USE CLOCK ;
    - clknet_0_gated_clk ( clkbuf_0_gated_clk X ) ( r8 CLK ) ( r9 CLK ) ( r10 CLK ) ( r11 CLK ) + USE CLOCK ;
    - n0 ( r0 Q ) ( g0 A ) ( g15 B ) + USE SIGNAL
      + ROUTED met1 ( 20500 11220 ) ( 20500 22100 )
      NEW met2 ( 20500 22100 ) ( 30500 * ) ;
    - n1 ( g21 Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - samp_out[0] ( PIN samp_out[0] ) ( output1 X ) + USE SIGNAL ;
END NETS
END DESIGN
