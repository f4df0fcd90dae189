# Pricing engine sign-off configuration
include = "signoff/pricing_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pricing_engine.v"
def = "build/flow/final/pricing_engine.def"
gds = "build/flow/final/pricing_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
