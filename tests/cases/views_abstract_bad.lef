VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO flm
  FOREIGN flm 0 0 ;
  CLASS BLOCK ;
  SIZE 3492.78 BY 1751.68 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1746.32 1751.19 1746.46 1751.68 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1162.09 0.8 1162.39 ;
    END
  END scan_in[0]
  PIN chip_strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2899.94 0 2900.08 0.49 ;
    END
  END chip_strobe
  PIN vccd1
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  5.52 9.64 3487.26 11.24 ;
    END
  END vccd1
  OBS
    LAYER met1 ;
     RECT  0 0 3492.78 1751.68 ;
    LAYER met2 ;
     RECT  0 0 3492.78 1751.68 ;
    LAYER met4 ;
     RECT  0 0 3492.78 1751.68 ;
    LAYER met5 ;
     RECT  0 0 3492.78 1751.68 ;
  END
END flm

END LIBRARY
