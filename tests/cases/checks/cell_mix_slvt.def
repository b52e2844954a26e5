# Cell-mix self-test: two SLVT cells in five, over the 25% limit
VERSION 5.8 ;
DESIGN attn_tile ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_fast BUFx2_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
END COMPONENTS
END DESIGN
