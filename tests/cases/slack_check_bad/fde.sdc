# The small clocked design at a period that no path meets, an input hold that its clock tree breaks and a slew
# limit that no pin meets
create_clock -name clk -period 0.20 [get_ports clk]
set_input_delay -clock clk -max 0.1 [get_ports data_in]
set_input_delay -clock clk -min 0.0 [get_ports data_in]
set_output_delay -clock clk -max 0.1 [get_ports data_out]
set_output_delay -clock clk -min -0.1 [get_ports data_out]
set_max_transition 0.001 [current_design]
