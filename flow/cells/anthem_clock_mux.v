// Clock source select, ASAP7 cells

module anthem_clock_mux (
  input  clk_functional,
  input  clk_test,
  input  select_test,
  output clk_out
);

  wire select_functional;

  // Select with an AND-OR gate
  // ASAP7 has no 2:1 multiplexer cell. AO22 gives clk_functional & !select_test | clk_test & select_test.
  INVx2_ASAP7_75t_R u_select_invert (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1(clk_functional),
    .A2(select_functional),
    .B1(clk_test),
    .B2(select_test),
    .Y(clk_out)
  );

endmodule
