# Clock and ports of the small block
create_clock -name clk -period 8.70 [get_ports clk]
set_input_delay -clock clk -max 3.5 [get_ports dl_in_valid]
set_input_delay -clock clk -min 0.0 [get_ports dl_in_valid]
set_output_delay -clock clk -max 3.5 [get_ports dl_out_valid]
set_output_delay -clock clk -min -0.1 [get_ports dl_out_valid]
