VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toy_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1000 17000 ) ( 19000 17000 ) ;
    - VSS + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1000 19000 ) ( 19000 19000 ) ;
END SPECIALNETS
NETS 2 ;
    - port_a + USE SIGNAL
      + ROUTED M5 ( 4012 12000 ) ( * 19900 ) ;
    - port_b + USE SIGNAL
      + ROUTED M4 ( 2000 16032 ) ( 18000 * )
      NEW M4 ( 18000 16032 ) VIA45
      NEW M5 ( 18000 16032 ) ( * 19900 ) ;
END NETS
END DESIGN
