VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 584064 244080 ) ;
COMPONENTS 6 ;
    - u_pipe0 flu_pipe + FIXED ( 29808 12150 ) N ;
    - u_pipe1 flu_pipe + FIXED ( 142992 12150 ) N ;
    - u_engine flu_engine + FIXED ( 256176 12150 ) N ;
    - u_pipe2 flu_pipe + FIXED ( 355968 12150 ) N ;
    - u_pipe3 flu_pipe + FIXED ( 469152 12150 ) N ;
    - u_hdr_station0.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 80352 10260 ) N ;
END COMPONENTS
END DESIGN
