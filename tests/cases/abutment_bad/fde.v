// A small block whose down-link input register hangs behind five delay cells of the clock, while its output
// register launches early
module fde (clk, dl_in_valid, dl_out_valid);
 input clk;
 input dl_in_valid;
 output dl_out_valid;

 wire high;
 wire clk_root;
 wire clk_late1;
 wire clk_late2;
 wire clk_late3;
 wire clk_late4;
 wire clk_late5;
 wire captured;
 wire stage;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_buf_4 clock_root (.X(clk_root), .A(clk));
 sg13g2_dlygate4sd3_1 clock_late1 (.X(clk_late1), .A(clk_root));
 sg13g2_dlygate4sd3_1 clock_late2 (.X(clk_late2), .A(clk_late1));
 sg13g2_dlygate4sd3_1 clock_late3 (.X(clk_late3), .A(clk_late2));
 sg13g2_dlygate4sd3_1 clock_late4 (.X(clk_late4), .A(clk_late3));
 sg13g2_dlygate4sd3_1 clock_late5 (.X(clk_late5), .A(clk_late4));

 sg13g2_dfrbpq_1 capture (.Q(captured), .CLK(clk_late5), .D(dl_in_valid), .RESET_B(high));
 sg13g2_dfrbpq_1 pipe (.Q(stage), .CLK(clk_root), .D(captured), .RESET_B(high));
 sg13g2_dfrbpq_1 launch (.Q(dl_out_valid), .CLK(clk_root), .D(stage), .RESET_B(high));
endmodule
