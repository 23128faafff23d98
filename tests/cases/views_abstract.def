VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3492780 1751680 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1746390 1751435 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1161780 ) N ;
    - chip_strobe + NET chip_strobe + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 2900010 245 ) N ;
    - vccd1 + NET vccd1 + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -1740870 -800 ) ( 1740870 800 )
        + FIXED ( 1746390 10440 ) N ;
END PINS
SPECIALNETS 1 ;
    - vccd1 ( PIN vccd1 ) ( * VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 15520 5440 ) ( * 1746240 )
      NEW met5 1600 + SHAPE STRIPE ( 5520 10440 ) ( 3487260 * ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_clk_root A ) + USE SIGNAL
      + ROUTED met2 ( 1746390 1751435 ) ( * 1700000 ) M2M3_PR
      NEW met3 ( 1746390 1700000 ) ( 1500000 * ) M3M4_PR
      NEW met4 ( 1500000 1700000 ) ( * 900000 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan_head SCD ) + USE SIGNAL
      + ROUTED met3 ( 400 1161780 ) ( 60000 * ) M2M3_PR
      NEW met2 ( 60000 1161780 ) ( * 1150000 ) M1M2_PR
      NEW met1 ( 60000 1150000 ) RECT ( -200 -70 200 70 ) ;
END NETS
END DESIGN
