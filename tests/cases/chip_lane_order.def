VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 900000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 3466 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 884320 FS DO 3466 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - u_lane_0_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10000 300000 ) MX ;
    - u_lane_1_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 700000 300000 ) N ;
    - u_tie sky130_fd_sc_hd__conb_1 + PLACED ( 800000 100000 ) N ;
END COMPONENTS
PINS 5 ;
    - chip_strobe + NET chip_strobe + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 800000 900000 ) N ;
    - chip_data[0] + NET chip_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 400000 0 ) N ;
    - chip_data[23] + NET chip_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 470000 0 ) N ;
    - chip_data[24] + NET chip_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 200000 0 ) N ;
    - chip_data[47] + NET chip_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 270000 0 ) N ;
END PINS
NETS 1 ;
    - chip_strobe ( PIN chip_strobe ) ( u_tie LO ) + USE SIGNAL ;
END NETS
END DESIGN
