// A small netlist whose fill cell is tied to a net and whose filler is of a size that the kit lacks
module fde (data_in, data_out);
 input data_in;
 output data_out;

 wire high;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_buf_1 drive (.X(data_out), .A(data_in));
 sg13g2_antennanp diode (.A(data_in));
 sg13g2_decap_4 decap ();
 sg13g2_fill_1 filler ();
 sg13g2_fill_2 filler_tied (.VDD(high));
 sg13g2_fill_16 filler_wide ();
endmodule
