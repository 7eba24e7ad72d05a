VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO filter_bank
  CLASS BLOCK ;
  SIZE 40 BY 80 ;
  PIN result_cw_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.988 79.916 30.012 80 ;
    END
  END result_cw_valid
  PIN result_ccw_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.988 79.916 32.012 80 ;
    END
  END result_ccw_valid
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.988 79.916 36.012 80 ;
    END
  END clk_ring
  PIN lookup_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 74.988 40 75.012 ;
    END
  END lookup_valid[0]
  PIN lookup_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 72.988 40 73.012 ;
    END
  END lookup_valid[1]
  PIN csr_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 69.988 40 70.012 ;
    END
  END csr_ack
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2 70 38 70.288 ;
        RECT  2 20 38 20.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  2 65 38 65.288 ;
        RECT  2 15 38 15.288 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 80 ;
    LAYER M2 ;
     RECT  0 0 40 80 ;
    LAYER M3 ;
     RECT  0 0 40 80 ;
    LAYER M4 ;
     RECT  0 0 40 80 ;
    LAYER M5 ;
     RECT  0 0 40 80 ;
    LAYER M6 ;
     RECT  0 0 40 30 ;
  END
END filter_bank

END LIBRARY
