# Scan shift mode, with the scan enable free

# shift clock on the core clock pin
create_clock -name clk -period 40.0 [get_ports clk]

source constraints/fde_common.sdc

# every pin
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min -0.1 [all_outputs]
