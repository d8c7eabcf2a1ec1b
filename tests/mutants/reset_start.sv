module reset_start (
  input clk,
  input rst_n
);

  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @*
    if (first)
      assume (!rst_n);

endmodule
