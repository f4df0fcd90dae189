# Planted faults of the release 1.1 ECO

[[fault]]
name = "eco_terms_count_without_ready"
patch = "tests/faults/eco_terms_count_without_ready.patch"
build = "make eco-source"
fails = "bench"

# Reset X check on the ECO's final netlist
[[fault]]
name = "eco_xprop_netlist_cut_reset"
build = "python3 tests/faults/damage_netlist.py build/eco/flow/final/pricing_engine.v cut-reset"
command = "make eco-xprop-netlist"
says = "FAIL: together: req_ready known"
needs = ["build/eco/flow/final/pricing_engine.v"]

# Scan shift simulation of the ECO's final netlist
[[fault]]
name = "eco_scan_swapped_links"
build = "python3 tests/faults/damage_netlist.py build/eco/flow/final/pricing_engine.v swap-links"
command = "make eco-scan-sim"
says = "FAIL: every flop is on a chain"
needs = ["build/eco/flow/final/pricing_engine.v"]

[[fault]]
name = "eco_scan_cut_chain"
build = "python3 tests/faults/damage_netlist.py build/eco/flow/final/pricing_engine.v cut-chain"
command = "make eco-scan-sim"
says = "FAIL: chain 5 is broken"
needs = ["build/eco/flow/final/pricing_engine.v"]

# One of the ECO's new flops taken off its chain, with its neighbours joined
[[fault]]
name = "eco_scan_unchained_flop"
build = "python3 tests/faults/damage_netlist.py build/eco/flow/final/pricing_engine.v unchain-flop"
command = "make eco-scan-sim"
says = "FAIL: every flop is on a chain"
needs = ["build/eco/flow/final/pricing_engine.v"]

# Layout measurements
# The ECO has no placed DEF, and its final DEF has a clock tree, so measuring it needs the parasitics
# of the ECO's sign-off, which lie in the output folder that a full run empties first. The fault
# therefore measures the release's placed DEF through the ECO's target.
[[fault]]
name = "eco_measure_all_slvt"
build = "python3 tests/faults/damage_def.py build/flow/place.def all-slvt"
command = "make eco-measure ECO_CHECK_DEF=build/flow/place.def"
says = "FAIL: SLVT share at most"
needs = ["build/flow/place.def"]

# Hand-off views check of the ECO
[[fault]]
name = "eco_views_moved_pin"
build = "python3 tests/faults/damage_view.py build/eco/views/pricing_engine.lef move-pin"
command = "make eco-check-views-lef"
says = "FAIL: lef: quote_valid is at"
needs = ["build/eco/flow/final/pricing_engine.def", "build/eco/views/pricing_engine.lef"]

[[fault]]
name = "eco_views_changed_arc"
build = "python3 tests/faults/damage_view.py build/eco/views/pricing_engine_ss.lib change-arc"
command = "make eco-check-views-liberty"
says = "FAIL: liberty ss: req_valid setup_rise against clk"
needs = ["build/eco/flow/eco.odb", "build/eco/views/pricing_engine.spef", "build/eco/views/pricing_engine_ss.lib",
  "build/eco/views/pricing_engine_ff.lib"]

[[fault]]
name = "eco_views_swapped_gate"
build = "python3 tests/faults/damage_view.py build/eco/views/pricing_engine.v swap-gate"
command = "make eco-check-views-netlist"
says = "FAIL: netlist: the hand-off netlist was not proved equal to the RTL"
# The proof reads the patched copy of the RTL and takes its hints from the ECO's synthesis stages.
needs = ["build/eco/views/pricing_engine.v", "build/eco/design.json", "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/synchronizer.sv", "build/eco/src/rtl/reset_synchronizer.sv",
  "build/eco/src/rtl/sram_256x128.sv", "build/eco/src/rtl/sram_256x64.sv", "build/eco/src/rtl/sram_128x64.sv",
  "build/eco/src/rtl/carry_save_tree.sv", "build/eco/src/rtl/data_register.sv",
  "build/eco/src/rtl/solver_multiplier.sv", "build/eco/src/rtl/terms_table.sv",
  "build/eco/src/rtl/benchmark_table.sv", "build/eco/src/rtl/request_store.sv",
  "build/eco/src/rtl/request_intake.sv", "build/eco/src/rtl/dispatcher.sv",
  "build/eco/src/rtl/reciprocal_unit.sv", "build/eco/src/rtl/accrual_unit.sv",
  "build/eco/src/rtl/pricing_lane.sv", "build/eco/src/rtl/tick_solver.sv",
  "build/eco/src/rtl/quote_output.sv", "build/eco/src/rtl/control_registers.sv",
  "build/eco/src/rtl/ring_node.sv", "build/eco/src/rtl/pricing_engine.sv", "build/eco/synth/stages/adders.v",
  "build/eco/synth/stages/cells.v", "build/eco/synth/stages/clean.v", "build/eco/synth/stages/filled.v",
  "build/eco/synth/stages/gathered.v", "build/eco/synth/stages/hints.lec", "build/eco/synth/stages/joined.v",
  "build/eco/synth/stages/ladder.txt", "build/eco/synth/stages/mapped.v", "build/eco/synth/stages/merged.v",
  "build/eco/synth/stages/picked.v", "build/eco/synth/stages/read.v", "build/eco/synth/stages/scanned.v",
  "build/eco/synth/stages/sized.v", "build/eco/synth/stages/sums.v", "build/eco/synth/stages/swept.v",
  "build/eco/synth/stages/tidied.v", "build/eco/synth/stages/w1.v", "build/eco/synth/stages/w10.v",
  "build/eco/synth/stages/w11.v", "build/eco/synth/stages/w3.v", "build/eco/synth/stages/w4.v",
  "build/eco/synth/stages/w5.v", "build/eco/synth/stages/w7.v", "build/eco/synth/stages/w8.v",
  "build/eco/synth/stages/w9.v", "build/eco/synth/stages/words.v"]
release = true

[[fault]]
name = "eco_views_misnamed_port"
build = "python3 tests/faults/damage_view.py build/eco/views/func.sdc rename-port"
command = "make eco-check-views-sdc"
says = "FAIL: sdc: ./func.sdc read in sdc_views_func_ff.log with 1 warnings"
needs = ["build/eco/flow/eco.odb", "build/eco/views/pricing_engine.v", "build/eco/views/pricing_engine.spef",
  "build/eco/views/func.sdc", "build/eco/views/shift.sdc"]

# Quote hold check of the testbench on the patched copy
[[fault]]
name = "eco_quote_output_gate_open"
patch = "tests/faults/quote_output_gate_open.patch"
build = "make eco-source"
fails = "bench"
