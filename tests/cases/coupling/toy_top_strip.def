VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toy_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 1 ;
    - u_bank0 toy_bank + FIXED ( 5000 5000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 2000 1000 ) ( 2000 29000 ) ;
    - VSS + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 28000 1000 ) ( 28000 29000 ) ;
END SPECIALNETS
NETS 1 ;
    - over_bank + USE SIGNAL
      + ROUTED M6 ( 1000 21032 ) ( 29000 * ) ;
END NETS
END DESIGN
