# Scan ports in the functional mode (clk)

set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_load 5 $scan_outputs

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $other_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $other_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
