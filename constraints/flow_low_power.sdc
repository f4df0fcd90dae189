# Layout view of the functional mode of the low-power revision
# The constraints are those of the 970 ps grade, except that scan_in[0] counts from ring_clk, as in
# func_low_power.sdc.

set scan_in0_clock ring_clk
source [file join [file dirname [info script]] flow.sdc]
