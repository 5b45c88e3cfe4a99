# tests/test_spare_assign.py: the places of layout.v's cells (um x 1000). Written by hand.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64000 40000 ) ;
COMPONENTS 24 ;
    - u_clk/u_gate_core/u_icg ICGx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - gate_en ICGx1_ASAP7_75t_R + PLACED ( 44000 20000 ) N ;
    - _10_ NAND2x1_ASAP7_75t_R + PLACED ( 46000 12000 ) N ;
    - r\[0\]\$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 48000 14000 ) N ;
    - _11_ NOR2x1_ASAP7_75t_R + PLACED ( 14000 12000 ) N ;
    - r\[1\]\$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 16000 ) N ;
    - spare_tielo_i00_0 TIELOx1_ASAP7_75t_R + PLACED ( 8000 8000 ) N ;
    - spare_tielo_i00_1 TIELOx1_ASAP7_75t_R + PLACED ( 14000 9000 ) N ;
    - spare_dffcore_i00_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 8000 ) N ;
    - spare_nor2_i00_0 NOR2x1_ASAP7_75t_R + PLACED ( 9000 9000 ) N ;
    - spare_nor2_i00_1 NOR2x1_ASAP7_75t_R + PLACED ( 11000 9000 ) N ;
    - spare_inv_i00_0 INVx1_ASAP7_75t_R + PLACED ( 12000 8000 ) N ;
    - spare_nand2_i00_0 NAND2x1_ASAP7_75t_R + PLACED ( 13000 8000 ) N ;
    - spare_aoi21_i00_0 AOI21x1_ASAP7_75t_R + PLACED ( 15000 8000 ) N ;
    - spare_xor2_i00_0 XOR2x1_ASAP7_75t_R + PLACED ( 16000 8000 ) N ;
    - spare_tielo_i01_0 TIELOx1_ASAP7_75t_R + PLACED ( 48000 8000 ) N ;
    - spare_tielo_i01_1 TIELOx1_ASAP7_75t_R + PLACED ( 49000 9000 ) N ;
    - spare_dffcore_i01_0 SDFHx1_ASAP7_75t_L + PLACED ( 50000 8000 ) N ;
    - spare_nor2_i01_0 NOR2x1_ASAP7_75t_R + PLACED ( 51000 9000 ) N ;
    - spare_inv_i01_0 INVx1_ASAP7_75t_R + PLACED ( 52000 8000 ) N ;
    - spare_nand2_i01_0 NAND2x1_ASAP7_75t_R + PLACED ( 53000 8000 ) N ;
    - spare_aoi21_i01_0 AOI21x1_ASAP7_75t_R + PLACED ( 54000 8000 ) N ;
    - spare_xor2_i01_0 XOR2x1_ASAP7_75t_R + PLACED ( 55000 8000 ) N ;
    - spare_xor2_i01_1 XOR2x1_ASAP7_75t_R + PLACED ( 47000 12000 ) N ;
END COMPONENTS
END DESIGN
