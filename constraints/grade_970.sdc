# Main clock and port budgets of the 970 ps grade (ps)
# Budgets on the main clock are the outside delays that the specification's port table gives.

set main_period 970
set request_budget 630
set tick_budget 440
set quote_in_budget 430
set quote_out_budget 480
set other_budget 485

# clock of scan_in[0] in the functional mode, which starts chain 0 on the ring domain's flops
# The low-power revision counts it from ring_clk, as the 900 ps grade does.
if {![info exists scan_in0_clock]} { set scan_in0_clock clk }
