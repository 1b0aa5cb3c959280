VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flu_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 103464 206820 ) ;
COMPONENTS 9 ;
    - u_reach0.u_mem.u_macro fakeram_256x128 + FIXED ( 1080 120960 ) FN ;
    - u_reach1.u_mem.u_macro fakeram_256x128 + FIXED ( 1080 36720 ) FN ;
    - u_reach2.u_mem.u_macro fakeram_256x128 + FIXED ( 85664 120960 ) N ;
    - u_reach3.u_mem.u_macro fakeram_256x128 + FIXED ( 85664 36720 ) N ;
    - u_weight0.u_mem.u_macro fakeram_256x128 + FIXED ( 43362 120960 ) N ;
    - g_weight1.u_weight1.u_mem.u_macro fakeram_256x128 + FIXED ( 43362 36720 ) FN ;
    - u_reach2.u_mem.u_macro fakeram_256x128 + FIXED ( 85664 120960 ) N ;
    - u_pointer.u_mem.u_macro fakeregfile_128x64 + FIXED ( 64152 36720 ) N ;
    - valid_1$_DFF_P_ SDFHx4_ASAP7_75t_L + PLACED ( 31590 147420 ) N ;
END COMPONENTS
END DESIGN
