# Crossings between clk and ring_clk

# Bound the paths from clk into ring_clk to one main period, because ring_clk is asynchronous to clk
# and each such path ends in a synchronizer or in a held response word.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop their hold checks, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound the paths from ring_clk into clk to one main period, because each such path ends in a
# synchronizer or reads a command word that is stable while its toggle is pending.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop their hold checks, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
