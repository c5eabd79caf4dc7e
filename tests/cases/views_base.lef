VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fillet_cta
  FOREIGN fillet_cta 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 6 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.976 0.24 3 ;
    END
  END clk
  PIN fb_rd_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.996 0 10.02 0.24 ;
    END
  END fb_rd_req_valid
  PIN l2_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.004 5.76 5.028 6 ;
    END
  END l2_req_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0.5 3.6 5.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 0.5 7.6 5.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 6 ;
    LAYER M2 ;
     RECT  0 0 20 6 ;
    LAYER M9 ;
     RECT  0 0 20 6 ;
  END
END fillet_cta
END LIBRARY
