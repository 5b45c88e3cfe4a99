// small.v with a procedure in u_ffe, which no mapped netlist holds
module anthem_mlse(clk, d, q);
  input clk;
  wire clk;
  input d;
  wire d;
  output q;
  wire q;
  wire tie;
  TIELOx1_ASAP7_75t_L _1_ (
    .L(tie)
  );
  \anthem_ffe$anthem_mlse.u_ffe  u_ffe (
    .clk(clk),
    .d(d),
    .q(q)
  );
  \anthem_sram$anthem_mlse.u_surv_a0  u_surv_a0 (
    .clk(clk),
    .d(tie)
  );
endmodule

(* keep_hierarchy =  1  *)
module \anthem_ffe$anthem_mlse.u_ffe (clk, d, q);
  input clk;
  wire clk;
  input d;
  wire d;
  output q;
  wire q;
  wire _0_;
  (* src = "rtl/anthem_ffe.sv:1.1" *)
  DFFHQNx1_ASAP7_75t_L \acc[0]$_DFF_P_  (
    .CLK(clk),
    .D(_0_),
    .QN(q)
  );
  always @(posedge clk) q <= d;
  XOR2x2_ASAP7_75t_L _1_ (
    .A(d),
    .B(q),
    .Y(_0_)
  );
  \anthem_ffe_stage$anthem_mlse.u_ffe.u_stage  u_stage (
    .a(d)
  );
endmodule

module \anthem_ffe_stage$anthem_mlse.u_ffe.u_stage (a);
  input a;
  wire a;
  wire [1:0] sum;
  FAx1_ASAP7_75t_R _1_ (
    .A(a),
    .B(a),
    .CI(a),
    .CON(sum[0]),
    .SN(sum[1])
  );
  BUFx2_ASAP7_75t_R _2_ (
    .A(sum[0]),
    .Y(sum[1])
  );
endmodule

module \anthem_sram$anthem_mlse.u_surv_a0 (clk, d);
  input clk;
  wire clk;
  input d;
  wire d;
  sram_small u_macro (
    .CLK(clk),
    .D(d)
  );
endmodule
