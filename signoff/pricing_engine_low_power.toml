# Pricing engine sign-off configuration, release 1.5 low-power revision of the compact derivative
include = ["signoff/pricing_engine_low_power.limits.toml", "signoff/compact_pads.toml", "signoff/low_power_faults.toml"]
name = "pricing_engine_low_power"
design = "build/compact/design.json"

[files]
synth = "build/low_power/flow/synth/pricing_engine.v"
def = "build/low_power/flow/final/pricing_engine.def"
gds = "build/low_power/flow/final/pricing_engine.gds"

# The revision is a drop-in for the compact derivative: its pins, their order and the outline stay,
# and so do the layers above M7, which carry only the grid, because the allowed positions and pad sets
# rest on the phases of the M9 straps.
[frozen]
start = "build/compact/flow/final/pricing_engine.def"
keep = ["pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "low-power revision of the compact derivative, which takes its place on the chip"

# Hand-off views of the low-power revision
[[rebuilt]]
committed = "views/low_power/pricing_engine.lef"
built = "build/low_power/views/pricing_engine.lef"

[[rebuilt]]
committed = "views/low_power/pricing_engine_ss.lib"
built = "build/low_power/views/pricing_engine_ss.lib"

[[rebuilt]]
committed = "views/low_power/pricing_engine_ff.lib"
built = "build/low_power/views/pricing_engine_ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/func_low_power.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Behavioral macro models of the project; the kit ships none for the benchmark macro
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after the floorplan"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch of scan chain 0, where the chain leaves the ring_clk flops for the clk flops; it is transparent while ring_clk is low and is only on the scan path"

[[allow]]
what = "unread_input"
names = [
  "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "req_data[96]",
  "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]",
  "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]",
  "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]",
  "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]",
  "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]",
  "req_data[127]",
  "tick_data[71]", "tick_data[72]", "tick_data[73]", "tick_data[74]", "tick_data[75]", "tick_data[76]",
  "tick_data[77]", "tick_data[78]", "tick_data[79]", "tick_data[80]", "tick_data[81]", "tick_data[82]",
  "tick_data[83]", "tick_data[84]", "tick_data[85]", "tick_data[86]", "tick_data[87]", "tick_data[88]",
  "tick_data[89]", "tick_data[90]", "tick_data[91]", "tick_data[92]", "tick_data[93]", "tick_data[94]",
  "tick_data[95]",
]
reason = "the request record's bits 127 to 91 and the tick record's bits 95 to 71 are ignored, as the Interface chapter's records state"

[[allow]]
what = "constant_output"
names = [
  "quote_data[114]", "quote_data[115]", "quote_data[116]", "quote_data[117]", "quote_data[118]", "quote_data[119]",
  "quote_data[120]", "quote_data[121]", "quote_data[122]", "quote_data[123]", "quote_data[124]", "quote_data[125]",
  "quote_data[126]", "quote_data[127]",
]
reason = "the quote record's bits 127 to 114 are zero, as the Interface chapter's quote record states"

# Crossings and asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_main.stage1"]
modes = ["func"]
reason = "asynchronous main reset pin, taken only by the first stage of its reset_synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.stage1"]
modes = ["func"]
reason = "asynchronous ring reset pin, taken only by the first stage of its reset_synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_toggle", "u_control.acknowledge_toggle"]
reason = "command toggle into clk (u_control.u_command_sync) and acknowledge toggle into ring_clk (u_ring.u_acknowledge_sync), each a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_main.stage2", "u_reset_ring.stage2"]
reason = "reset state of each domain into the other: the main reset into ring_clk (u_ring.u_main_reset_sync) and the ring reset into clk (u_control.u_ring_reset_sync), each a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_code", "u_ring.command_address", "u_ring.command_data"]
reason = "held command words of the ring node, stable while the command toggle is pending; the clk side acts on them only after u_control.u_command_sync has passed the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_data"]
reason = "held response word of the control registers, stable while the acknowledge toggle is pending; the ring side takes it only after u_ring.u_acknowledge_sync has passed the toggle"

# Power and drop
# The engine may sit at any x step of 10.8 um on the chip's pad grid and at any height, so the drop is
# judged at the worst pad set over those positions, 12 pads a rail, in signoff/compact_pads.toml.

[power]
workload = "test=workload,seed=1"
