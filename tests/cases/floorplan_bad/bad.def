VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flu_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88344 206280 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1596 BY 1 STEP 54 0 ;
ROW ROW_755 asap7sc7p5t 1080 204930 FS DO 1596 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_reach0.u_mem.u_macro fakeram_256x128 + FIXED ( 1080 120960 ) S ;
    - u_reach1.u_mem.u_macro fakeram_256x128 + FIXED ( 1080 36180 ) N ;
    - u_reach2.u_mem.u_macro fakeram_256x128 + FIXED ( 70524 120960 ) N ;
    - stray BUFx2_ASAP7_75t_L + PLACED ( 69500 130000 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_L + PLACED ( 40000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -100 -100 ) ( 100 100 )
        + FIXED ( 44000 100000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 500 )
        + FIXED ( 44172 206280 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 500 )
        + PLACED ( 30000 206280 ) N ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -24 0 ) ( 24 500 )
        + PLACED ( 30000 206280 ) N ;
END PINS
END DESIGN
