# Functional mode of the 125 MHz grade: constraints/fde_func.sdc with the core clock at 8.00 ns

# core clock, 125 MHz grade
create_clock -name clk -period 8.00 [get_ports clk]

# Scan shift is timed in its own mode, so the functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/fde_common.sdc

# down-link
set dl_inputs [get_ports {dl_in_data[*] dl_in_type[*] dl_in_valid dl_out_credit}]
set dl_outputs [get_ports {dl_out_data[*] dl_out_type[*] dl_out_valid dl_in_credit}]
set_input_delay {*}$outside -max 3.5 $dl_inputs
set_input_delay {*}$outside -min 0.0 $dl_inputs
set_output_delay {*}$outside -max 3.5 $dl_outputs
set_output_delay {*}$outside -min -0.1 $dl_outputs

# up-link
set ul_inputs [get_ports {ul_in_data[*] ul_in_valid ul_out_credit}]
set ul_outputs [get_ports {ul_out_data[*] ul_out_valid ul_in_credit}]
set_input_delay {*}$outside -max 3.1 $ul_inputs
set_input_delay {*}$outside -min 0.0 $ul_inputs
set_output_delay {*}$outside -max 3.1 $ul_outputs
set_output_delay {*}$outside -min -0.1 $ul_outputs

# reset and tie pins
set_input_delay {*}$outside -max 3.5 [get_ports {rst_n copy_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n copy_id[*]}]
set_output_delay {*}$outside -max 3.5 [get_ports rst_n_out]
set_output_delay {*}$outside -min -0.1 [get_ports rst_n_out]

# scan and BIST pins
set test_inputs [get_ports {scan_in[*] scan_en bist_en}]
set test_outputs [get_ports {scan_out[*] bist_done bist_fail[*]}]
set_input_delay {*}$outside -max 3.5 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.5 $test_outputs
set_output_delay {*}$outside -min -0.1 $test_outputs
