VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dundalk_kpr
  FOREIGN dundalk_kpr 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2 1 4 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  8 1 10 19 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2 1 2.2 ;
    END
  END clk
  PIN kp_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20 9 20.2 10 ;
    END
  END kp_ready
  PIN kp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  21 9 21.2 10 ;
    END
  END kp_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 3 1 3.2 ;
    END
  END rst_n
  PIN kp_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  14 12 15 12.2 ;
    END
  END kp_data[0]
  PIN kp_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  14 13 15 13.2 ;
    END
  END kp_data[1]
  OBS
    LAYER OVERLAP ;
     RECT  0 0 30 10 ;
     RECT  0 10 15 20 ;
    LAYER Metal1 ;
     RECT  1 1 29 9 ;
     RECT  1 10 14 19 ;
  END
END dundalk_kpr
END LIBRARY
