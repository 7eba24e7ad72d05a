VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN filter_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 121500 170100 ) ;
ROW ROW_0 asap7sc7p5t 2160 90160 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 90430 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 90700 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 90970 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 91240 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 91510 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 91780 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 92050 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 92320 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 92590 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_LAST asap7sc7p5t 2160 167670 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_FIRST asap7sc7p5t 2160 2160 N DO 2170 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - u_sram0 fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_sram1 fakeram_256x128 + FIXED ( 46160 2160 ) N ;
    - u_sram2 fakeram_256x128 + FIXED ( 62880 2160 ) N ;
    - u_sram3 fakeram_256x128 + FIXED ( 102780 2160 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 100000 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 12000 100540 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 14000 101080 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 35000 100000 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 37000 100540 ) N ;
    - chain1_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 39000 101080 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 100000 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 62000 100540 ) N ;
    - chain2_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 64000 101080 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 85000 100000 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 87000 100540 ) N ;
    - chain3_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 89000 101080 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 14000 101000 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 39000 101000 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 64000 101000 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 89000 101000 ) N ;
    - stray_inverter INVx1_ASAP7_75t_L + PLACED ( 19500 40000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 90160 ) N ;
END COMPONENTS
PINS 13 ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115000 170058 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 170058 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 170058 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 170058 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35000 170058 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37000 170058 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 170058 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 170058 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85000 170058 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87000 170058 ) N ;
    - lookup_valid[0] + NET lookup_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -50000 -144 ) ( 50000 144 )
        + FIXED ( 60000 160000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -50000 -144 ) ( 50000 144 )
        + FIXED ( 60000 154600 ) N ;
END PINS
NETS 23 ;
    - clk_ring ( PIN clk_ring ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain1_flop2 CLK ) ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain2_flop2 CLK ) ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( chain3_flop2 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain1_flop2 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain2_flop2 SE ) ( chain3_flop0 SE ) ( chain3_flop1 SE ) ( chain3_flop2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - q_0_0 ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - q_0_1 ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - q_0_2 ( chain0_flop2 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - q_1_0 ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - q_1_1 ( chain1_flop1 QN ) ( chain1_flop2 SI ) + USE SIGNAL ;
    - q_1_2 ( chain1_flop2 QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - q_2_0 ( chain2_flop0 QN ) + USE SIGNAL ;
    - q_2_1 ( chain2_flop1 QN ) ( chain2_flop2 SI ) + USE SIGNAL ;
    - q_2_2 ( chain2_flop2 QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_buffer_2 Y ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - q_3_0 ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - q_3_1 ( chain3_flop1 QN ) ( chain3_flop2 SI ) + USE SIGNAL ;
    - q_3_2 ( chain3_flop2 QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_buffer_3 Y ) + USE SIGNAL ;
    - lookup_valid[0] ( PIN lookup_valid[0] ) ( stray_inverter A ) + USE SIGNAL ;
END NETS
END DESIGN
