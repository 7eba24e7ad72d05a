VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skua_rs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105000 190000 ) ;
ROW ROW_0 asap7sc7p5t 5000 2000 N DO 1667 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5000 180000 N DO 1667 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0 filter_bank + FIXED ( 5000 10000 ) N ;
    - u_bank1 filter_bank + FIXED ( 55000 10000 ) FN ;
    - u_bank2 filter_bank + FIXED ( 5000 94000 ) FS ;
    - u_bank3 filter_bank + FIXED ( 55000 94000 ) S ;
    - u_regfile fakeregfile_64x64 + FIXED ( 46540 96000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 1 ;
    - LAYER M5 RECT ( 34800 90200 ) ( 35200 92000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 63000 90300 ) ( 63000 93700 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
