VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skua_rs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105000 190000 ) ;
VIAS 1 ;
    - via6_7_544_288_3_2_340_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 308 48  + ENCLOSURE 11 48 86 11  + ROWCOL 3 2  ;
END VIAS
COMPONENTS 4 ;
    - u_bank0 filter_bank + FIXED ( 5000 10000 ) N ;
    - u_bank1 filter_bank + FIXED ( 55000 10000 ) FN ;
    - u_bank2 filter_bank + FIXED ( 5000 94000 ) FS ;
    - u_bank3 filter_bank + FIXED ( 55000 94000 ) S ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 10000 160000 ) ( 40000 160000 )
      NEW M6 0 + SHAPE STRIPE ( 75000 80144 ) via6_7_544_288_3_2_340_80 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 0 + SHAPE STRIPE ( 80000 80144 ) via6_7_544_288_3_2_340_80 ;
END SPECIALNETS
NETS 5 ;
    - strip_ok + USE SIGNAL
      + ROUTED M6 ( 5000 70000 ) ( 45000 * ) ;
    - channel_ok + USE SIGNAL
      + ROUTED M6 ( 5000 92000 ) ( 95000 * ) ;
    - body_cross + USE SIGNAL
      + ROUTED M6 ( 50000 25000 ) ( 100000 * ) ;
    - body_via + USE SIGNAL
      + ROUTED M5 ( 70000 165000 ) VIA56 ;
    - edge_graze + USE SIGNAL
      + ROUTED M6 ( 10000 143990 ) ( 40000 * ) ;
END NETS
END DESIGN
