# Request port (clk, west edge)

set request_inputs [get_ports {req_valid req_data[*]}]
set request_outputs [get_ports req_ready]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $request_inputs
set_load 5 $request_outputs

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $request_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $request_budget $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs
