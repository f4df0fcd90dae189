# Every data port in the shift mode

set main_inputs [get_ports {req_valid req_data[*] tick_valid tick_data[*] quote_ready scan_en scan_in[*]}]
set main_outputs [get_ports {req_ready quote_valid quote_data[*] scan_out[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $main_inputs $ring_inputs]
set_load 5 [concat $main_outputs $ring_outputs]
set_load 10 [get_ports {quote_valid quote_data[*]}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports {req_valid req_data[*] tick_valid tick_data[*] quote_ready scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*] tick_valid tick_data[*] quote_ready scan_in[*]}]
set_output_delay {*}$outside -max 4000 $main_outputs
set_output_delay {*}$outside -min 0 $main_outputs

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs
