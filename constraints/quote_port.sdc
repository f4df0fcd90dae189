# Quote port (clk, east edge)

set quote_inputs [get_ports quote_ready]
set quote_outputs [get_ports {quote_valid quote_data[*]}]

# The quote port crosses a channel to the encoder, so its outputs carry twice the usual load.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $quote_inputs
set_load 10 $quote_outputs

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $quote_in_budget $quote_inputs
set_input_delay {*}$outside -min 0 $quote_inputs
set_output_delay {*}$outside -max $quote_out_budget $quote_outputs
set_output_delay {*}$outside -min 0 $quote_outputs
