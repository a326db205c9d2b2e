// Eight short chains with planted faults: chain 2 cut after its first flop, chain 5 two flops longer than
// the rest, chain 6 inverted between its first two flops
module fde (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire high;
 wire low;
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));

 wire chain0_q0;
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_q0), .CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en));
 wire chain0_q1;
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_q1), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain0_q0), .SCE(scan_en));
 wire chain0_q2;
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_q2), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain0_q1), .SCE(scan_en));
 assign scan_out[0] = chain0_q2;

 wire chain1_q0;
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_q0), .CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en));
 wire chain1_q1;
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_q1), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain1_q0), .SCE(scan_en));
 wire chain1_q2;
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_q2), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain1_q1), .SCE(scan_en));
 assign scan_out[1] = chain1_q2;

 wire chain2_q0;
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_q0), .CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[2]), .SCE(scan_en));
 wire chain2_q1;
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_q1), .CLK(clk), .D(low), .RESET_B(high), .SCD(low), .SCE(scan_en));
 wire chain2_q2;
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_q2), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain2_q1), .SCE(scan_en));
 assign scan_out[2] = chain2_q2;

 wire chain3_q0;
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_q0), .CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en));
 wire chain3_q1;
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_q1), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain3_q0), .SCE(scan_en));
 wire chain3_q2;
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_q2), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain3_q1), .SCE(scan_en));
 assign scan_out[3] = chain3_q2;

 wire chain4_q0;
 sg13g2_sdfrbpq_1 chain4_flop0 (.Q(chain4_q0), .CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[4]), .SCE(scan_en));
 wire chain4_q1;
 sg13g2_sdfrbpq_1 chain4_flop1 (.Q(chain4_q1), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain4_q0), .SCE(scan_en));
 wire chain4_q2;
 sg13g2_sdfrbpq_1 chain4_flop2 (.Q(chain4_q2), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain4_q1), .SCE(scan_en));
 assign scan_out[4] = chain4_q2;

 wire chain5_q0;
 sg13g2_sdfrbpq_1 chain5_flop0 (.Q(chain5_q0), .CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[5]), .SCE(scan_en));
 wire chain5_q1;
 sg13g2_sdfrbpq_1 chain5_flop1 (.Q(chain5_q1), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain5_q0), .SCE(scan_en));
 wire chain5_q2;
 sg13g2_sdfrbpq_1 chain5_flop2 (.Q(chain5_q2), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain5_q1), .SCE(scan_en));
 wire chain5_q3;
 sg13g2_sdfrbpq_1 chain5_flop3 (.Q(chain5_q3), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain5_q2), .SCE(scan_en));
 wire chain5_q4;
 sg13g2_sdfrbpq_1 chain5_flop4 (.Q(chain5_q4), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain5_q3), .SCE(scan_en));
 assign scan_out[5] = chain5_q4;

 wire chain6_q0;
 sg13g2_sdfrbpq_1 chain6_flop0 (.Q(chain6_q0), .CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[6]), .SCE(scan_en));
 wire chain6_q1;
 wire chain6_flipped;
 sg13g2_inv_1 chain6_flip (.Y(chain6_flipped), .A(chain6_q0));
 sg13g2_sdfrbpq_1 chain6_flop1 (.Q(chain6_q1), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain6_flipped), .SCE(scan_en));
 wire chain6_q2;
 sg13g2_sdfrbpq_1 chain6_flop2 (.Q(chain6_q2), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain6_q1), .SCE(scan_en));
 assign scan_out[6] = chain6_q2;

 wire chain7_q0;
 sg13g2_sdfrbpq_1 chain7_flop0 (.Q(chain7_q0), .CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[7]), .SCE(scan_en));
 wire chain7_q1;
 sg13g2_sdfrbpq_1 chain7_flop1 (.Q(chain7_q1), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain7_q0), .SCE(scan_en));
 wire chain7_q2;
 sg13g2_sdfrbpq_1 chain7_flop2 (.Q(chain7_q2), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain7_q1), .SCE(scan_en));
 assign scan_out[7] = chain7_q2;

endmodule
