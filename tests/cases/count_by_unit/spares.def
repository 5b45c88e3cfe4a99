# small.def with two spare cells (flow/spares.tcl names), for tests/test_count_by_unit.py
# Final design in the form OpenROAD writes, for tests/test_count_by_unit.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1620 ) ;
ROW ROW_0 coresite 1080 540 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1134 540 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 1188 540 ) N ;
    - u_ffe/_1_ FAx1_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - u_ffe/_2_ XOR2x2_ASAP7_75t_L + PLACED ( 1350 540 ) N ;
    - u_ffe/acc\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 1404 540 ) N ;
    - u_ffe/_3_ NAND2x1_ASAP7_75t_L + PLACED ( 1458 540 ) N ;
    - u_ffe/_4_ INVx1_ASAP7_75t_SL + PLACED ( 1512 540 ) N ;
    - u_lms/_1_ SDFHx1_ASAP7_75t_R + PLACED ( 1566 540 ) N ;
    - u_lms/_2_ ICGx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - u_lms/place7 BUFx2_ASAP7_75t_L + PLACED ( 1674 540 ) N ;
    - u_vit_a/_1_ SDFHx1_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
    - u_vit_a/_2_ SDFHx1_ASAP7_75t_R + PLACED ( 1782 540 ) N ;
    - u_surv_a0/u_macro sram_small + FIXED ( 4320 540 ) N ;
    - u_surv_a0/place9 BUFx2_ASAP7_75t_L + PLACED ( 1836 540 ) N ;
    - place1 BUFx2_ASAP7_75t_L + PLACED ( 1890 540 ) N ;
    - eco_hold_FF_1 BUFx2_ASAP7_75t_L + PLACED ( 1944 540 ) N ;
    - eco_hold_FF_2 BUFx2_ASAP7_75t_L + PLACED ( 1998 540 ) N ;
    - eco_route_hold_r1_0 BUFx2_ASAP7_75t_L + PLACED ( 2052 540 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + PLACED ( 2106 540 ) N ;
    - clkbuf_leaf_0_clk BUFx12_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - clkbuf_leaf_1_u_lms\/_7_ BUFx12_ASAP7_75t_L + PLACED ( 2214 540 ) N ;
    - clkbuf_leaf_2_clk BUFx12_ASAP7_75t_L + PLACED ( 2268 540 ) N ;
    - clkload0 INVx1_ASAP7_75t_SL + PLACED ( 2322 540 ) N ;
    - output0 BUFx2_ASAP7_75t_L + PLACED ( 2376 540 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 2430 540 ) N ;
    - u_ffe/_5_ NAND2x1_ASAP7_75t_L + PLACED ( 2484 540 ) N ;
    - u_vit_a/_3_ XOR2x2_ASAP7_75t_L + PLACED ( 2538 540 ) N ;
    - u_lms/_3_ NAND2x1_ASAP7_75t_L + PLACED ( 2592 540 ) N ;
    - u_lms/_4_ NAND2x1_ASAP7_75t_L + PLACED ( 2646 540 ) N ;
    - spare_nand2_i00_0 NAND2x1_ASAP7_75t_L + PLACED ( 2484 540 ) N ;
    - spare_inv_i00_0 INVx1_ASAP7_75t_SL + PLACED ( 2538 540 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - e_dec + NET e_dec + DIRECTION OUTPUT + USE SIGNAL ;
    - w_data + NET w_data + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M2 ( 2106 540 ) ( 2160 * )
      NEW M3 ( 2160 540 ) ( * 810 ) ;
    - clk_root ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( clkbuf_leaf_1_u_lms\/_7_ A )
      ( clkbuf_leaf_2_clk A ) ( u_vit_a/_2_ CLK ) + USE CLOCK
      + ROUTED M2 ( 2106 540 ) ( 2160 * )
      NEW M2 ( 2160 540 ) ( 2268 * )
      NEW M1 ( 2268 540 ) VIA12 ;
    - clk_leaf_0 ( clkbuf_leaf_0_clk Y ) ( u_vit_a/_1_ CLK ) ( clkload0 A ) + USE CLOCK ;
    - clk_leaf_1 ( clkbuf_leaf_1_u_lms\/_7_ Y ) ( u_lms/_2_ CLK ) + USE CLOCK ;
    - clk_leaf_2 ( clkbuf_leaf_2_clk Y ) ( u_ffe/acc\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - u_lms/gated ( u_lms/_2_ GCLK ) ( u_lms/_1_ CLK ) + USE CLOCK ;
    - w_data ( PIN w_data ) ( input1 A ) + USE SIGNAL ;
    - scan_out ( input1 Y ) ( PIN scan_out ) + USE SIGNAL ;
    - net1 ( u_vit_a/_2_ QN ) ( output0 A ) + USE SIGNAL ;
    - e_dec ( output0 Y ) ( PIN e_dec ) + USE SIGNAL ;
    - net2 ( place1 Y ) ( u_ffe/_1_ A ) + USE SIGNAL ;
    - net3 ( u_lms/_3_ Y ) ( eco_hold_FF_1 A ) + USE SIGNAL ;
    - net4 ( eco_hold_FF_1 Y ) ( eco_hold_FF_2 A ) + USE SIGNAL ;
    - net5 ( eco_hold_FF_2 Y ) ( u_lms/_1_ D ) + USE SIGNAL ;
    - net6 ( eco_route_hold_r1_0 Y ) ( u_surv_a0/u_macro D ) ( u_surv_a0/place9 A ) + USE SIGNAL ;
    - net7 ( u_surv_a0/place9 Y ) ( u_surv_a0/u_macro CLK ) + USE SIGNAL ;
END NETS
END DESIGN
