VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_regs.rdata_q_0_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_regs.rdata_q_1_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 3500 1080 ) N ;
    - u_regs.U12 NAND2xp5_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - u_regs.U13 INVx1_ASAP7_75t_SL + PLACED ( 5500 1080 ) N ;
    - u_regs.U14 AO21x1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_regs.U15 BUFx2_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - u_regs.U16 XOR2xp5_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - u_regs.U17 NOR2x1_ASAP7_75t_XL + PLACED ( 9000 1080 ) N ;
    - tie_low TIELOx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 11000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 11054 1080 ) N ;
    - DECAP_0 DECAPx4_ASAP7_75t_SL
      + PLACED ( 12000 1080 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
END COMPONENTS
END DESIGN
