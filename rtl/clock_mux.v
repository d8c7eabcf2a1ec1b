module clock_mux (
  input  clk_func,
  input  clk_test,
  input  select,
  output clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
