module maladeta (clk, rst_n, load, d, q);
 input clk;
 input rst_n;
 input load;
 input [3:0] d;
 output [3:0] q;

 wire core_clk;
 wire leaf_clk;
 wire gated_clk;
 wire reset;
 wire enable;
 wire tie;
 wire [3:0] held;

 sg13g2_IOPadIn \u_pad_clk.u_pad  (.p2c(core_clk),
    .pad(clk));
 sg13g2_buf_8 clkbuf_0_core_clk (.A(core_clk),
    .X(leaf_clk));
 sg13g2_tielo tie_0 (.L_LO(tie));
 sg13g2_slgcp_1 \u_core/u_hold/u_gate.u_icg  (.GATE(enable),
    .SCE(tie),
    .CLK(leaf_clk),
    .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \u_core/u_hold/value[0]$_DFF_PN0_  (.Q(held[0]),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(tie),
    .D(d[0]),
    .SCE(tie));
 sg13g2_sdfrbpq_1 \u_core/u_hold/value[1]$_DFF_PN0_  (.Q(held[1]),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(tie),
    .D(d[1]),
    .SCE(tie));
 sg13g2_sdfrbpq_1 \u_core/u_hold/value[2]$_DFF_PN0_  (.Q(held[2]),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(tie),
    .D(d[2]),
    .SCE(tie));
 sg13g2_sdfrbpq_1 \u_core/u_hold/value[3]$_DFF_PN0_  (.Q(held[3]),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(tie),
    .D(d[3]),
    .SCE(tie));
 sg13g2_sdfrbpq_1 \u_core/u_copy/value[0]$_DFF_PN0_  (.Q(q[0]),
    .CLK(leaf_clk),
    .RESET_B(rst_n),
    .SCD(tie),
    .D(held[0]),
    .SCE(tie));
 sg13g2_sdfrbpq_1 \u_core/u_copy/value[1]$_DFF_PN0_  (.Q(q[1]),
    .CLK(leaf_clk),
    .RESET_B(rst_n),
    .SCD(tie),
    .D(held[1]),
    .SCE(tie));
 sg13g2_sdfrbpq_1 \u_core/u_copy/value[2]$_DFF_PN0_  (.Q(q[2]),
    .CLK(leaf_clk),
    .RESET_B(rst_n),
    .SCD(tie),
    .D(held[2]),
    .SCE(tie));
 sg13g2_sdfrbpq_1 \u_core/u_copy/value[3]$_DFF_PN0_  (.Q(q[3]),
    .CLK(leaf_clk),
    .RESET_B(rst_n),
    .SCD(tie),
    .D(held[3]),
    .SCE(tie));
endmodule
