module block (clk,
    q,
    VDD,
    VSS,
    d);
 input clk;
 output q;
 inout VDD;
 inout VSS;
 input [1:0] d;

 BUFx2_ASAP7_75t_R u_buf (.VDD(VDD), .VSS(VSS), .A(clk), .Y(q));
endmodule
