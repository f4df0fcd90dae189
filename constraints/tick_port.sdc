# Benchmark ticks (clk, west edge)

set tick_inputs [get_ports {tick_valid tick_data[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $tick_inputs

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $tick_budget $tick_inputs
set_input_delay {*}$outside -min 0 $tick_inputs
