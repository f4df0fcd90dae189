# Functional mode of the low-power revision
# The constraints are those of the 970 ps grade, except that scan_in[0] counts from ring_clk, as in the
# 900 ps grade. Counted from clk, its path into the first ring flop is a crossing bounded to one main
# period after the clock's insertion, which leaves it about 25 ps of setup at SS, less than one hold
# buffer, while the shift mode needs several at FF.

set scan_in0_clock ring_clk
source [file join [file dirname [info script]] func.sdc]
