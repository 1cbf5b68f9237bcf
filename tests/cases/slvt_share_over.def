VERSION 5.8 ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_tile0 fernie_tile + FIXED ( 0 0 ) N ;
    - fast0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - fast1 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - slow0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - slow1 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
