# Cell-mix self-test: a master that no LEF defines
VERSION 5.8 ;
DESIGN attn_tile ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_mystery AND2x2_ASAP7_75t_XL + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
