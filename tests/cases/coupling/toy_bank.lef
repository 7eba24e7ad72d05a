VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO toy_bank
  CLASS BLOCK ;
  FOREIGN toy_bank 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  OBS
    LAYER M6 ;
      RECT 0 15 20 20 ;
  END
END toy_bank

END LIBRARY
