// A small clocked design whose input register hangs behind five delay cells of the clock
module fde (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire high;
 wire clk_root;
 wire clk_late1;
 wire clk_late2;
 wire clk_late3;
 wire clk_late4;
 wire clk_late5;
 wire captured;
 wire stage1;
 wire stage2;
 wire stage3;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_buf_4 clock_root (.X(clk_root), .A(clk));
 sg13g2_dlygate4sd3_1 clock_late1 (.X(clk_late1), .A(clk_root));
 sg13g2_dlygate4sd3_1 clock_late2 (.X(clk_late2), .A(clk_late1));
 sg13g2_dlygate4sd3_1 clock_late3 (.X(clk_late3), .A(clk_late2));
 sg13g2_dlygate4sd3_1 clock_late4 (.X(clk_late4), .A(clk_late3));
 sg13g2_dlygate4sd3_1 clock_late5 (.X(clk_late5), .A(clk_late4));

 sg13g2_dfrbpq_1 capture (.Q(captured), .CLK(clk_late5), .D(data_in), .RESET_B(high));
 sg13g2_dfrbpq_1 pipe1 (.Q(stage1), .CLK(clk_root), .D(captured), .RESET_B(high));
 sg13g2_dfrbpq_1 pipe2 (.Q(stage2), .CLK(clk_root), .D(stage1), .RESET_B(high));
 sg13g2_dfrbpq_1 pipe3 (.Q(stage3), .CLK(clk_root), .D(stage2), .RESET_B(high));
 sg13g2_dfrbpq_1 launch (.Q(data_out), .CLK(clk_root), .D(stage3), .RESET_B(high));
endmodule
