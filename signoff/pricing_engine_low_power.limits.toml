# Pricing engine, low-power revision of the compact derivative: limits from the specification
# Every limit of the compact derivative holds. The standard cells draw at most 85% of the compact
# derivative's at the workload.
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
max_delay_ns = 0.97

# Main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.97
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

# Request port, west edge
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.63]
output_ns = [0.0, 0.63]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Benchmark ticks, west edge
[[timing.port]]
name = "tick_*"
modes = ["func"]
input_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Quote port, east edge, across a channel to the encoder
[[timing.port]]
name = "quote_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.48]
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
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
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

# Macro power for static IR analysis
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# Sustained quote throughput with two lanes, 20-coupon requests, no tick in progress
[[goal]]
figure = "bench_cycles_per_quote"
max = 12.0

# Compact outline: 70% starting utilization of the patched copy's first synthesis, fixed after it
[[goal]]
figure = "die_area_um2"
max = 26300.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41

# Power at the workload: 34.8 mW of macros and at most 85% of the compact derivative's 11.0 mW of cells
[[goal]]
figure = "power_mw"
max = 44.2
