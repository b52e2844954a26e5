# Cell-mix self-test: a repair buffer and a delay cell take more than 8% of the cell area
VERSION 5.8 ;
DESIGN attn_cluster ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - u_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10000 0 ) N ;
    - u_delay HB1xp67_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
END COMPONENTS
END DESIGN
