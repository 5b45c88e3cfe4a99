VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1620 ) ;
COMPONENTS 1 ;
    - u_unit/buffer_a BUFx2_ASAP7_75t_L + PLACED ( 1296 540 ) N ;
END COMPONENTS
END DESIGN
