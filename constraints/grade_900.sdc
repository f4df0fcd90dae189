# Main clock and port budgets of the 900 ps grade (ps)
# Each budget on the main clock keeps its share of the period: request 65%, ticks 45.4%, quote ready
# 44.4% in and quote 49.5% out, and the other functional ports half the period. The ring and the
# scan shift are those of the 970 ps grade.

set main_period 900
set request_budget 585
set tick_budget 408.6
set quote_in_budget 399.6
set quote_out_budget 445.5
set other_budget 450

# clock of scan_in[0] in the functional mode, which starts chain 0 on the ring domain's flops
set scan_in0_clock ring_clk
