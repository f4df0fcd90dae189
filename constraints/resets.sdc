# Asynchronous resets

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n}]

# Bound rst_n and ring_rst_n to one main period, because each pin is asynchronous and enters only the
# first stage of its own reset_synchronizer.
set_max_delay $main_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Drop their hold checks, because the pins change at any time.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
