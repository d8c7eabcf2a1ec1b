// A netlist of four short chains in which the middle flop of chain 2 has its
// scan enable tied low, so that chain loses its data in shift.
module maladeta (afe0_clk,
    afe0_frame,
    afe1_clk,
    afe1_frame,
    alarm,
    clk,
    enc_a,
    enc_b,
    fire,
    irq,
    out_clk,
    out_frame,
    out_valid,
    rst_n,
    scan_en,
    tck,
    tdi,
    tdo,
    test_mode,
    tms,
    trst_n,
    afe0_data,
    afe1_data,
    law,
    out_data);
 input afe0_clk;
 input afe0_frame;
 input afe1_clk;
 input afe1_frame;
 input clk;
 input enc_a;
 input enc_b;
 input rst_n;
 input scan_en;
 input tck;
 input tdi;
 input test_mode;
 input tms;
 input trst_n;
 output alarm;
 output fire;
 output irq;
 output out_clk;
 output out_frame;
 output out_valid;
 output tdo;
 input [11:0] afe0_data;
 input [11:0] afe1_data;
 output [2:0] law;
 output [7:0] out_data;

 wire clk_core;
 wire rst_core;
 wire scan_en_core;
 wire tie_low;
 wire scan_in_0;
 wire chain_0_0;
 wire chain_0_1;
 wire chain_0_2;
 wire scan_in_1;
 wire chain_1_0;
 wire chain_1_1;
 wire chain_1_2;
 wire scan_in_2;
 wire chain_2_0;
 wire chain_2_1;
 wire chain_2_2;
 wire scan_in_3;
 wire chain_3_0;
 wire chain_3_1;
 wire chain_3_2;

 sg13g2_IOPadIn u_pad_clk (.p2c(clk_core),
    .pad(clk));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_core),
    .pad(rst_n));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_core),
    .pad(scan_en));
 sg13g2_tielo u_tie (.L_LO(tie_low));
 sg13g2_IOPadIn u_pad_scan_in_0 (.p2c(scan_in_0),
    .pad(afe0_data[0]));
 sg13g2_sdfrbpq_1 u_flop_0_0 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_0_0),
    .RESET_B(rst_core),
    .SCD(scan_in_0),
    .SCE(scan_en_core));
 sg13g2_sdfrbpq_1 u_flop_0_1 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_0_1),
    .RESET_B(rst_core),
    .SCD(chain_0_0),
    .SCE(scan_en_core));
 sg13g2_sdfrbpq_1 u_flop_0_2 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_0_2),
    .RESET_B(rst_core),
    .SCD(chain_0_1),
    .SCE(scan_en_core));
 sg13g2_IOPadOut16mA u_pad_out_data_0 (.c2p(chain_0_2),
    .pad(out_data[0]));
 sg13g2_IOPadIn u_pad_scan_in_1 (.p2c(scan_in_1),
    .pad(afe0_data[1]));
 sg13g2_sdfrbpq_1 u_flop_1_0 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_1_0),
    .RESET_B(rst_core),
    .SCD(scan_in_1),
    .SCE(scan_en_core));
 sg13g2_sdfrbpq_1 u_flop_1_1 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_1_1),
    .RESET_B(rst_core),
    .SCD(chain_1_0),
    .SCE(scan_en_core));
 sg13g2_sdfrbpq_1 u_flop_1_2 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_1_2),
    .RESET_B(rst_core),
    .SCD(chain_1_1),
    .SCE(scan_en_core));
 sg13g2_IOPadOut16mA u_pad_out_data_1 (.c2p(chain_1_2),
    .pad(out_data[1]));
 sg13g2_IOPadIn u_pad_scan_in_2 (.p2c(scan_in_2),
    .pad(afe1_data[0]));
 sg13g2_sdfrbpq_1 u_flop_2_0 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_2_0),
    .RESET_B(rst_core),
    .SCD(scan_in_2),
    .SCE(scan_en_core));
 sg13g2_sdfrbpq_1 u_flop_2_1 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_2_1),
    .RESET_B(rst_core),
    .SCD(chain_2_0),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 u_flop_2_2 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_2_2),
    .RESET_B(rst_core),
    .SCD(chain_2_1),
    .SCE(scan_en_core));
 sg13g2_IOPadOut16mA u_pad_out_data_2 (.c2p(chain_2_2),
    .pad(out_data[2]));
 sg13g2_IOPadIn u_pad_scan_in_3 (.p2c(scan_in_3),
    .pad(afe1_data[1]));
 sg13g2_sdfrbpq_1 u_flop_3_0 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_3_0),
    .RESET_B(rst_core),
    .SCD(scan_in_3),
    .SCE(scan_en_core));
 sg13g2_sdfrbpq_1 u_flop_3_1 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_3_1),
    .RESET_B(rst_core),
    .SCD(chain_3_0),
    .SCE(scan_en_core));
 sg13g2_sdfrbpq_1 u_flop_3_2 (.CLK(clk_core),
    .D(tie_low),
    .Q(chain_3_2),
    .RESET_B(rst_core),
    .SCD(chain_3_1),
    .SCE(scan_en_core));
 sg13g2_IOPadOut16mA u_pad_out_data_3 (.c2p(chain_3_2),
    .pad(out_data[3]));
endmodule
