# Scan ports in the functional mode

set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_load 5 $scan_outputs

# Every scan input counts from the mean arrival of clk, except where the grade names another clock for
# scan_in[0]. That input starts chain 0 on the ring domain's flops, and the 900 ps grade counts it from
# ring_clk: counted from clk, its path to the first ring flop is a crossing bounded to one main period,
# and at 900 ps the budget and the clock's insertion left too little of that period for the hold
# buffers that the shift mode needs on the same path.
if {$scan_in0_clock eq "clk"} {
  set main_scan_inputs [get_ports {scan_in[*]}]
} else {
  set main_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
  set outside [at_mean_arrival $scan_in0_clock]
  set_input_delay {*}$outside -max $other_budget [get_ports {scan_in[0]}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
}

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $other_budget $main_scan_inputs
set_input_delay {*}$outside -min 0 $main_scan_inputs
set_output_delay {*}$outside -max $other_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
