module sram_512x16 (
  input         clk,
  input         enable,
  input         write,
  input  [8:0] addr,
  input  [15:0] wdata,
  input  [15:0] wmask,
  output [15:0] rdata
);

  RM_IHPSG13_1P_512x16_c2_bm_bist u_ram (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata),
    .A_BM       (wmask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR({9{1'b0}}),
    .A_BIST_DIN ({16{1'b0}}),
    .A_BIST_BM  ({16{1'b0}})
  );

endmodule
