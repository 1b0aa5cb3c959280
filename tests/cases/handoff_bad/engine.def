VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flu_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90072 206820 ) ;
COMPONENTS 4 ;
    - u_master0.u_mem.u_macro fakeram_256x128 + FIXED ( 1080 86400 ) FN ;
    - u_master1.u_mem.u_macro fakeram_256x128 + FIXED ( 1080 2160 ) FN ;
    - u_master2.u_mem.u_macro fakeram_256x128 + FIXED ( 72272 86400 ) N ;
    - u_master3.u_mem.u_macro fakeram_256x128 + FIXED ( 72272 2160 ) N ;
END COMPONENTS
END DESIGN
