# Planted faults of the compact derivative
# The own checks run on the derivative's final netlist, DEF and views, and the bench faults on its copy
# of the sources, which carries release 1.3's counter 2. The equivalence proof of the hand-off netlist
# is slow, so its fault is kept for the release run.

[[fault]]
name = "compact_range_count_keeps_terms"
patch = "tests/faults/metal_range_count_keeps_terms.patch"
build = "make compact-source"
fails = "bench"

[[fault]]
name = "compact_terms_count_dropped"
patch = "tests/faults/metal_terms_count_dropped.patch"
build = "make compact-source"
fails = "bench"

# Reset X check on the derivative's final netlist
[[fault]]
name = "compact_xprop_netlist_cut_reset"
build = "python3 tests/faults/damage_netlist.py build/compact/flow/final/pricing_engine.v cut-reset"
command = "make compact-xprop-netlist"
says = "FAIL: together: req_ready known"
needs = ["build/compact/flow/final/pricing_engine.v"]

# Scan shift simulation of the derivative's final netlist
[[fault]]
name = "compact_scan_swapped_links"
build = "python3 tests/faults/damage_netlist.py build/compact/flow/final/pricing_engine.v swap-links"
command = "make compact-scan-sim"
says = "FAIL: every flop is on a chain"
needs = ["build/compact/flow/final/pricing_engine.v"]

[[fault]]
name = "compact_scan_cut_chain"
build = "python3 tests/faults/damage_netlist.py build/compact/flow/final/pricing_engine.v cut-chain"
command = "make compact-scan-sim"
says = "FAIL: chain 5 is broken"
needs = ["build/compact/flow/final/pricing_engine.v"]

# One of status counter 9's flops taken off its chain, with its neighbours joined
[[fault]]
name = "compact_scan_unchained_flop"
build = "python3 tests/faults/damage_netlist.py build/compact/flow/final/pricing_engine.v unchain-flop"
command = "make compact-scan-sim"
says = "FAIL: every flop is on a chain"
needs = ["build/compact/flow/final/pricing_engine.v"]

# Layout measurements
# The fault measures the derivative's placed DEF, which has no clock tree and so needs no parasitics. The
# final DEF needs the sign-off's parasitics, which lie in the output folder that a full run empties
# first.
[[fault]]
name = "compact_measure_all_slvt"
build = "python3 tests/faults/damage_def.py build/compact/flow/place.def all-slvt"
command = "make compact-measure CHECK_DEF=build/compact/flow/place.def"
says = "FAIL: SLVT share at most"
needs = ["build/compact/flow/place.def"]

# Floorplan check of the derivative's plan
[[fault]]
name = "compact_floorplan_moved_pin"
build = "python3 tests/faults/damage_def.py build/compact/flow/place.def move-pin"
command = "python3 scripts/check_floorplan.py --floorplan build/compact/flow/floorplan.def --placed build/compact/flow/place.def --flow flow --plan compact"
says = "FAIL  pins on their edges and layers"
needs = ["build/compact/flow/floorplan.def", "build/compact/flow/place.def"]

# Hand-off views check of the derivative
[[fault]]
name = "compact_views_moved_pin"
build = "python3 tests/faults/damage_view.py build/compact/views/pricing_engine.lef move-pin"
command = "make compact-check-views-lef"
says = "FAIL: lef: quote_valid is at"
needs = ["build/compact/flow/final/pricing_engine.def", "build/compact/views/pricing_engine.lef"]

[[fault]]
name = "compact_views_changed_arc"
build = "python3 tests/faults/damage_view.py build/compact/views/pricing_engine_ss.lib change-arc"
command = "make compact-check-views-liberty"
says = "FAIL: liberty ss: req_valid setup_rise against clk"
needs = ["build/compact/flow/leakage.odb", "build/compact/views/pricing_engine.spef", "build/compact/views/pricing_engine_ss.lib",
  "build/compact/views/pricing_engine_ff.lib"]

[[fault]]
name = "compact_views_swapped_gate"
build = "python3 tests/faults/damage_view.py build/compact/views/pricing_engine.v swap-gate"
command = "make compact-check-views-netlist"
says = "FAIL: netlist: the hand-off netlist was not proved equal to the RTL"
# The proof reads the derivative's copy of the RTL and takes its hints from the derivative's synthesis stages.
needs = ["build/compact/views/pricing_engine.v", "build/compact/design.json", "build/compact/src/rtl/clock_gate.sv",
  "build/compact/src/rtl/synchronizer.sv", "build/compact/src/rtl/reset_synchronizer.sv",
  "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/sram_128x64.sv",
  "build/compact/src/rtl/carry_save_tree.sv", "build/compact/src/rtl/data_register.sv",
  "build/compact/src/rtl/solver_multiplier.sv", "build/compact/src/rtl/terms_table.sv",
  "build/compact/src/rtl/benchmark_table.sv", "build/compact/src/rtl/request_store.sv",
  "build/compact/src/rtl/request_intake.sv", "build/compact/src/rtl/dispatcher.sv",
  "build/compact/src/rtl/reciprocal_unit.sv", "build/compact/src/rtl/accrual_unit.sv",
  "build/compact/src/rtl/pricing_lane.sv", "build/compact/src/rtl/tick_solver.sv",
  "build/compact/src/rtl/quote_output.sv", "build/compact/src/rtl/control_registers.sv",
  "build/compact/src/rtl/ring_node.sv", "build/compact/src/rtl/pricing_engine.sv", "build/compact/flow/synth/stages/adders.v",
  "build/compact/flow/synth/stages/cells.v", "build/compact/flow/synth/stages/clean.v", "build/compact/flow/synth/stages/filled.v",
  "build/compact/flow/synth/stages/gathered.v", "build/compact/flow/synth/stages/hints.lec", "build/compact/flow/synth/stages/joined.v",
  "build/compact/flow/synth/stages/ladder.txt", "build/compact/flow/synth/stages/mapped.v", "build/compact/flow/synth/stages/merged.v",
  "build/compact/flow/synth/stages/picked.v", "build/compact/flow/synth/stages/read.v", "build/compact/flow/synth/stages/scanned.v",
  "build/compact/flow/synth/stages/sized.v", "build/compact/flow/synth/stages/sums.v", "build/compact/flow/synth/stages/swept.v",
  "build/compact/flow/synth/stages/tidied.v", "build/compact/flow/synth/stages/w1.v", "build/compact/flow/synth/stages/w10.v",
  "build/compact/flow/synth/stages/w11.v", "build/compact/flow/synth/stages/w3.v", "build/compact/flow/synth/stages/w4.v",
  "build/compact/flow/synth/stages/w5.v", "build/compact/flow/synth/stages/w7.v", "build/compact/flow/synth/stages/w8.v",
  "build/compact/flow/synth/stages/w9.v", "build/compact/flow/synth/stages/words.v"]
release = true

[[fault]]
name = "compact_views_misnamed_port"
build = "python3 tests/faults/damage_view.py build/compact/views/func.sdc rename-port"
command = "make compact-check-views-sdc"
says = "FAIL: sdc: ./func.sdc read in sdc_views_func_ff.log with 1 warnings"
needs = ["build/compact/flow/leakage.odb", "build/compact/views/pricing_engine.v", "build/compact/views/pricing_engine.spef",
  "build/compact/views/func.sdc", "build/compact/views/shift.sdc"]

# Quote hold check of the testbench on the derivative's copy
[[fault]]
name = "compact_quote_output_gate_open"
patch = "tests/faults/quote_output_gate_open.patch"
build = "make compact-source"
fails = "bench"
