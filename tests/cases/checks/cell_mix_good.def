# Cell-mix self-test: one SLVT cell in five and no hold buffer, which passes
VERSION 5.8 ;
DESIGN attn_tile ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 7 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_fast BUFx2_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
