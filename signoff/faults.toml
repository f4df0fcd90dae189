# Planted faults of the own checks
# The equivalence proof of the hand-off netlist is slow, so its fault is kept for the release run.

# Reset X check on the RTL
[[fault]]
name = "xprop_quote_valid_reset"
patch = "tests/faults/quote_valid_reset.patch"
command = "make xprop"
says = "FAIL: together: quote_valid known"

# Reset X check on the final netlist
[[fault]]
name = "xprop_netlist_cut_reset"
build = "python3 tests/faults/damage_netlist.py build/flow/final/pricing_engine.v cut-reset"
command = "make xprop-netlist CHECK_NETLIST=build/flow/final/pricing_engine.v"
says = "FAIL: together: req_ready known"
needs = ["build/flow/final/pricing_engine.v"]

# Scan shift simulation of the final netlist
[[fault]]
name = "scan_swapped_links"
build = "python3 tests/faults/damage_netlist.py build/flow/final/pricing_engine.v swap-links"
command = "make scan-sim CHECK_NETLIST=build/flow/final/pricing_engine.v"
says = "FAIL: every flop is on a chain"
needs = ["build/flow/final/pricing_engine.v"]

[[fault]]
name = "scan_cut_chain"
build = "python3 tests/faults/damage_netlist.py build/flow/final/pricing_engine.v cut-chain"
command = "make scan-sim CHECK_NETLIST=build/flow/final/pricing_engine.v"
says = "FAIL: chain 5 is broken"
needs = ["build/flow/final/pricing_engine.v"]

# Layout measurements
# The fault measures the placed DEF, which has no clock tree and so needs no parasitics. The final
# DEF needs the sign-off's parasitics, which lie in the output folder that a full run empties first.
[[fault]]
name = "measure_all_slvt"
build = "python3 tests/faults/damage_def.py build/flow/place.def all-slvt"
command = "make measure CHECK_DEF=build/flow/place.def"
says = "FAIL: SLVT share at most"
needs = ["build/flow/place.def"]

# Floorplan check
[[fault]]
name = "floorplan_moved_pin"
build = "python3 tests/faults/damage_def.py build/flow/place.def move-pin"
command = "python3 scripts/check_floorplan.py --floorplan build/flow/floorplan.def --placed build/flow/place.def --flow flow"
says = "FAIL  pins on their edges and layers"
needs = ["build/flow/floorplan.def", "build/flow/place.def"]

# Hand-off views check
[[fault]]
name = "views_moved_pin"
build = "python3 tests/faults/damage_view.py build/views/pricing_engine.lef move-pin"
command = "make check-views-lef"
says = "FAIL: lef: quote_valid is at"
needs = ["build/flow/final/pricing_engine.def", "build/views/pricing_engine.lef"]

[[fault]]
name = "views_changed_arc"
build = "python3 tests/faults/damage_view.py build/views/pricing_engine_ss.lib change-arc"
command = "make check-views-liberty"
says = "FAIL: liberty ss: req_valid setup_rise against clk"
needs = ["build/flow/leakage.odb", "build/views/pricing_engine.spef", "build/views/pricing_engine_ss.lib",
  "build/views/pricing_engine_ff.lib"]

[[fault]]
name = "views_swapped_gate"
build = "python3 tests/faults/damage_view.py build/views/pricing_engine.v swap-gate"
command = "make check-views-netlist"
says = "FAIL: netlist: the hand-off netlist was not proved equal to the RTL"
# The proof takes its hints from the synthesis stages, so they are copied too.
needs = ["build/views/pricing_engine.v", "build/flow/synth/stages/adders.v",
 "build/flow/synth/stages/cells.v", "build/flow/synth/stages/clean.v", "build/flow/synth/stages/filled.v",
 "build/flow/synth/stages/gathered.v", "build/flow/synth/stages/joined.v",
 "build/flow/synth/stages/ladder.txt", "build/flow/synth/stages/mapped.v", "build/flow/synth/stages/merged.v",
 "build/flow/synth/stages/picked.v", "build/flow/synth/stages/scanned.v", "build/flow/synth/stages/sized.v",
 "build/flow/synth/stages/sums.v", "build/flow/synth/stages/swept.v", "build/flow/synth/stages/tidied.v",
 "build/flow/synth/stages/words.v"]
release = true

[[fault]]
name = "views_misnamed_port"
build = "python3 tests/faults/damage_view.py build/views/func.sdc rename-port"
command = "make check-views-sdc"
says = "FAIL: sdc: ./func.sdc read in sdc_views_func_ff.log with 1 warnings"
needs = ["build/flow/leakage.odb", "build/views/pricing_engine.v", "build/views/pricing_engine.spef",
  "build/views/func.sdc", "build/views/shift.sdc"]

# Quote hold check of the testbench
[[fault]]
name = "quote_output_gate_open"
patch = "tests/faults/quote_output_gate_open.patch"
fails = "bench"
