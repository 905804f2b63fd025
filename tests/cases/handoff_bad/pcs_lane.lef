# Partition abstract with a short outline, a turned pin and two pins left out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pcs_lane
  FOREIGN pcs_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 1417.92 BY 700.00 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1417.2 339.68 1417.92 339.88 ;
    END
  END core_clk
  PIN csr_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1417.2 341.36 1417.92 341.56 ;
    END
  END csr_ack
  PIN rx_word[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 300.2 0.72 300.4 ;
    END
  END rx_word[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  705.74 562.59 707.94 707.49 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1417.92 700.00 ;
  END
END pcs_lane

END LIBRARY
