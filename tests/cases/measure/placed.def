VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1620 ) ;
ROW ROW_0 coresite 1080 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 1080 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1188 540 ) N ;
    - u_unit/buffer_a BUFx2_ASAP7_75t_L + PLACED ( 1296 540 ) N ;
    - u_unit/buffer_b BUFx2_ASAP7_75t_L + PLACED ( 1566 540 ) N ;
    - u_unit/inverter INVx1_ASAP7_75t_SL + PLACED ( 1836 540 ) N ;
    - u_unit/state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 1296 810 ) FS ;
    - u_ram/u_macro sram_small + FIXED ( 4320 540 ) N ;
END COMPONENTS
END DESIGN
