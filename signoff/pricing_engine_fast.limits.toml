# Pricing engine, 900 ps grade: limits from the specification
# The outline, pins, modes, ring clock and scan shift are those of the 970 ps grade. The main clock
# is 900 ps, and every budget of a port on the main clock keeps its share of the period.
kind = "block"
kit = "asap7"

# Ceiling on the planned size of about 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.9

# Main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.030]

# Ring clock, asynchronous to the main clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Request port, west edge: 630 ps of 970
[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Benchmark ticks, west edge: 440 ps of 970
[[timing.port]]
name = "tick_*"
modes = ["func"]
input_pct = [0.0, 45.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Quote port, east edge, across a channel to the encoder: 430 and 480 ps of 970
[[timing.port]]
name = "quote_*"
modes = ["func"]
input_pct = [0.0, 44.4]
output_pct = [0.0, 49.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register ring, south edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Other ports in functional mode: half the main period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Macro power for static IR analysis: the full-access figures at 970 ps, scaled to 900 ps
[power]
macro_mw.fakeram_256x128 = 2.7
macro_mw.fakeram_256x64 = 1.62
macro_mw.fakeram7_128x64 = 1.62

# Sustained quote throughput with two lanes, 20-coupon requests, no tick in progress
[[goal]]
figure = "bench_cycles_per_quote"
max = 12.0

[[goal]]
figure = "quote_interval_ns"
value = "bench_cycles_per_quote * period_ns"
max = 10.8

# Outline of the 970 ps grade, so that either grade fits the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 33510.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41
