module block (clk,
    q,
    d);
 input clk;
 output q;
 input [1:0] d;

 BUFx2_ASAP7_75t_R u_buf (.A(clk), .Y(q));
endmodule
