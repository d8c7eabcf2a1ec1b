module sram_256x32 (
  input         clk,
  input         enable,
  input         write,
  input  [7:0] addr,
  input  [31:0] wdata,
  input  [31:0] wmask,
  output [31:0] rdata
);

  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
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
    .A_BIST_ADDR({8{1'b0}}),
    .A_BIST_DIN ({32{1'b0}}),
    .A_BIST_BM  ({32{1'b0}})
  );

endmodule
