module anthem_mlse (clk_core,
    tck,
    test_mode,
    scan_en,
    din,
    dout,
    scan_out);
 input clk_core;
 input tck;
 input test_mode;
 input scan_en;
 input din;
 output dout;
 output [0:0] scan_out;

 wire din_b;
 wire net1;
 wire \u_clk/clk_source ;
 wire clock_trunk_0_net;
 wire \hist_rd[0] ;
 wire \hist_rd[1] ;

 BUFx2_ASAP7_75t_L \u_clk/u_mux/port_buffer_clk_core_1  (.A(clk_core),
    .Y(\u_clk/u_mux/clk_core_buffered ));
 BUFx2_ASAP7_75t_L input1 (.A(tck),
    .Y(net1));
 BUFx2_ASAP7_75t_L \u_clk/u_mux/port_buffer_test_mode_2  (.A(test_mode),
    .Y(\u_clk/u_mux/test_mode_buffered ));
 INVx2_ASAP7_75t_R \u_clk/u_mux/u_select_invert  (.A(\u_clk/u_mux/test_mode_buffered ),
    .Y(\u_clk/u_mux/select_functional ));
 AO22x2_ASAP7_75t_SL \u_clk/u_mux/u_select  (.A1(\u_clk/u_mux/clk_core_buffered ),
    .A2(\u_clk/u_mux/select_functional ),
    .B1(net1),
    .B2(\u_clk/u_mux/test_mode_buffered ),
    .Y(\u_clk/clk_source ));
 BUFx24_ASAP7_75t_SL clock_trunk_0 (.A(\u_clk/clk_source ),
    .Y(clock_trunk_0_net));
 TIEHIx1_ASAP7_75t_L \u_clk/core_enable$_DFF_P__9  (.H(\u_clk/core_enable ));
 ICGx4_ASAP7_75t_SL \u_clk/u_gate_core/u_icg  (.ENA(\u_clk/core_enable ),
    .GCLK(clk_core_g),
    .SE(scan_en),
    .CLK(clock_trunk_0_net));
 ICGx4_ASAP7_75t_SL \u_clk/u_gate_div2/u_icg  (.ENA(\u_clk/phase ),
    .GCLK(clk_div2_g),
    .SE(scan_en),
    .CLK(clock_trunk_0_net));
 SDFHx1_ASAP7_75t_L \u_clk/phase$_DFF_P_  (.CLK(clock_trunk_0_net),
    .QN(\u_clk/phase ),
    .D(\u_clk/phase_n ),
    .SE(scan_en),
    .SI(din_b));
 INVx1_ASAP7_75t_R \u_clk/_1_  (.A(\u_clk/phase ),
    .Y(\u_clk/phase_n ));
 BUFx12_ASAP7_75t_SL clock_clk_core_leaf_0 (.A(clk_core_g),
    .Y(clock_clk_core_leaf_0_net));
 BUFx12_ASAP7_75t_SL clock_clk_div2_leaf_0 (.A(clk_div2_g),
    .Y(clock_clk_div2_leaf_0_net));
 ICGx4_ASAP7_75t_SL \u_ffe/_10_  (.ENA(\hist_rd[0] ),
    .GCLK(\u_ffe/gclk ),
    .SE(scan_en),
    .CLK(clock_clk_core_leaf_0_net));
 BUFx12_ASAP7_75t_SL clock_clk_core_gate0_leaf_0 (.A(\u_ffe/gclk ),
    .Y(clock_clk_core_gate0_leaf_0_net));
 BUFx2_ASAP7_75t_L input2 (.A(din),
    .Y(din_b));
 XOR2x1_ASAP7_75t_R \u_ffe/_20_  (.A(din_b),
    .B(\u_ffe/acc_n[0] ),
    .Y(\u_ffe/d0 ));
 BUFx2_ASAP7_75t_L place5 (.A(\u_ffe/d0 ),
    .Y(net5));
 BUFx2_ASAP7_75t_L eco_hold_SS_0 (.A(net5),
    .Y(eco_hold_SS_net_0));
 SDFHx1_ASAP7_75t_L \u_ffe/acc[0]$_DFF_P_  (.CLK(clock_clk_core_gate0_leaf_0_net),
    .QN(\u_ffe/acc_n[0] ),
    .D(eco_hold_SS_net_0),
    .SE(scan_en),
    .SI(\u_clk/phase ));
 BUFx4f_ASAP7_75t_L \u_ffe/wire7  (.A(\u_ffe/acc_n[0] ),
    .Y(\u_ffe/net7 ));
 BUFx2_ASAP7_75t_L eco_route_hold_r1_0 (.A(\u_ffe/net7 ),
    .Y(eco_route_hold_r1_net_0));
 SDFHx1_ASAP7_75t_L \u_ffe/acc[1]$_DFF_P_  (.CLK(clock_clk_core_gate0_leaf_0_net),
    .QN(\u_ffe/acc_n[1] ),
    .D(eco_route_hold_r1_net_0),
    .SE(scan_en),
    .SI(\u_ffe/acc_n[0] ));
 NAND2x1_ASAP7_75t_SL \u_vit_a/_30_  (.A(\u_ffe/acc_n[1] ),
    .B(din_b),
    .Y(\u_vit_a/d ));
 SDFHx1_ASAP7_75t_L \u_vit_a/q$_DFF_P_  (.CLK(clock_clk_div2_leaf_0_net),
    .QN(\u_vit_a/q_n ),
    .D(\u_vit_a/d ),
    .SE(scan_en),
    .SI(\u_ffe/acc_n[1] ));
 BUFx2_ASAP7_75t_L output3 (.A(\u_vit_a/q_n ),
    .Y(dout));
 AND2x2_ASAP7_75t_L scan_chain0_out_gate (.A(scan_chain0_link2),
    .B(scan_en),
    .Y(\scan_out[0] ));
 fakeram7_256x32 \u_hist/u_macro  (.we_in(\u_ffe/d0 ),
    .ce_in(din_b),
    .clk(clock_clk_core_leaf_0_net),
    .addr_in({din_b,
    \u_ffe/d0 }),
    .rd_out({\hist_rd[1] ,
    \hist_rd[0] }));
 TIELOx1_ASAP7_75t_L spare_tielo_i00_0 (.L(spare_tie_i00_0));
 SDFHx1_ASAP7_75t_L spare_dffcore_i00_0 (.CLK(clock_clk_core_leaf_0_net),
    .QN(scan_chain0_link1),
    .D(spare_tie_i00_0),
    .SE(scan_en),
    .SI(\u_vit_a/q_n ));
 SDFHx1_ASAP7_75t_L spare_dffdiv2_i00_0 (.CLK(clock_clk_div2_leaf_0_net),
    .QN(scan_chain0_link2),
    .D(spare_tie_i00_0),
    .SE(scan_en),
    .SI(scan_chain0_link1));
 INVx1_ASAP7_75t_R spare_inv_i00_0 (.A(spare_tie_i00_0),
    .Y());
 BUFx2_ASAP7_75t_L clock_clk_core_leaf_9 (.A(din_b),
    .Y(stray_net));
endmodule
