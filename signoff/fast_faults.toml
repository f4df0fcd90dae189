# Planted faults of the 900 ps grade
# The own checks run on the grade's final netlist, DEF and views, and the bench faults on its copy of
# the sources. The equivalence proof of the hand-off netlist is slow, so its fault is kept for the
# release run.

[[fault]]
name = "fast_terms_count_without_ready"
patch = "tests/faults/eco_terms_count_without_ready.patch"
build = "make fast-source"
fails = "bench"

# Reset X check on the grade's final netlist
[[fault]]
name = "fast_xprop_netlist_cut_reset"
build = "python3 tests/faults/damage_netlist.py build/fast/flow/final/pricing_engine.v cut-reset"
command = "make fast-xprop-netlist"
says = "FAIL: together: req_ready known"
needs = ["build/fast/flow/final/pricing_engine.v"]

# Scan shift simulation of the grade's final netlist
[[fault]]
name = "fast_scan_swapped_links"
build = "python3 tests/faults/damage_netlist.py build/fast/flow/final/pricing_engine.v swap-links"
command = "make fast-scan-sim"
says = "FAIL: every flop is on a chain"
needs = ["build/fast/flow/final/pricing_engine.v"]

[[fault]]
name = "fast_scan_cut_chain"
build = "python3 tests/faults/damage_netlist.py build/fast/flow/final/pricing_engine.v cut-chain"
command = "make fast-scan-sim"
says = "FAIL: chain 5 is broken"
needs = ["build/fast/flow/final/pricing_engine.v"]

# One of status counter 9's flops taken off its chain, with its neighbours joined
[[fault]]
name = "fast_scan_unchained_flop"
build = "python3 tests/faults/damage_netlist.py build/fast/flow/final/pricing_engine.v unchain-flop"
command = "make fast-scan-sim"
says = "FAIL: every flop is on a chain"
needs = ["build/fast/flow/final/pricing_engine.v"]

# Layout measurements
# The fault measures the grade's placed DEF, which has no clock tree and so needs no parasitics. The
# final DEF needs the sign-off's parasitics, which lie in the output folder that a full run empties
# first.
[[fault]]
name = "fast_measure_all_slvt"
build = "python3 tests/faults/damage_def.py build/fast/flow/place.def all-slvt"
command = "make fast-measure CHECK_DEF=build/fast/flow/place.def"
says = "FAIL: SLVT share at most"
needs = ["build/fast/flow/place.def"]

# Floorplan check of the grade, whose floorplan is release 1.0's plan
[[fault]]
name = "fast_floorplan_moved_pin"
build = "python3 tests/faults/damage_def.py build/fast/flow/place.def move-pin"
command = "python3 scripts/check_floorplan.py --floorplan build/fast/flow/floorplan.def --placed build/fast/flow/place.def --flow flow"
says = "FAIL  pins on their edges and layers"
needs = ["build/fast/flow/floorplan.def", "build/fast/flow/place.def"]

# Hand-off views check of the grade
[[fault]]
name = "fast_views_moved_pin"
build = "python3 tests/faults/damage_view.py build/fast/views/pricing_engine.lef move-pin"
command = "make fast-check-views-lef"
says = "FAIL: lef: quote_valid is at"
needs = ["build/fast/flow/final/pricing_engine.def", "build/fast/views/pricing_engine.lef"]

[[fault]]
name = "fast_views_changed_arc"
build = "python3 tests/faults/damage_view.py build/fast/views/pricing_engine_ss.lib change-arc"
command = "make fast-check-views-liberty"
says = "FAIL: liberty ss: req_valid setup_rise against clk"
needs = ["build/fast/flow/leakage.odb", "build/fast/views/pricing_engine.spef", "build/fast/views/pricing_engine_ss.lib",
  "build/fast/views/pricing_engine_ff.lib"]

[[fault]]
name = "fast_views_swapped_gate"
build = "python3 tests/faults/damage_view.py build/fast/views/pricing_engine.v swap-gate"
command = "make fast-check-views-netlist"
says = "FAIL: netlist: the hand-off netlist was not proved equal to the RTL"
# The proof reads the grade's copy of the RTL and takes its hints from the grade's synthesis stages.
needs = ["build/fast/views/pricing_engine.v", "build/fast/design.json", "build/fast/src/rtl/clock_gate.sv",
  "build/fast/src/rtl/synchronizer.sv", "build/fast/src/rtl/reset_synchronizer.sv",
  "build/fast/src/rtl/sram_256x128.sv", "build/fast/src/rtl/sram_256x64.sv", "build/fast/src/rtl/sram_128x64.sv",
  "build/fast/src/rtl/carry_save_tree.sv", "build/fast/src/rtl/data_register.sv",
  "build/fast/src/rtl/solver_multiplier.sv", "build/fast/src/rtl/terms_table.sv",
  "build/fast/src/rtl/benchmark_table.sv", "build/fast/src/rtl/request_store.sv",
  "build/fast/src/rtl/request_intake.sv", "build/fast/src/rtl/dispatcher.sv",
  "build/fast/src/rtl/reciprocal_unit.sv", "build/fast/src/rtl/accrual_unit.sv",
  "build/fast/src/rtl/pricing_lane.sv", "build/fast/src/rtl/tick_solver.sv",
  "build/fast/src/rtl/quote_output.sv", "build/fast/src/rtl/control_registers.sv",
  "build/fast/src/rtl/ring_node.sv", "build/fast/src/rtl/pricing_engine.sv", "build/fast/flow/synth/stages/adders.v",
  "build/fast/flow/synth/stages/cells.v", "build/fast/flow/synth/stages/clean.v", "build/fast/flow/synth/stages/filled.v",
  "build/fast/flow/synth/stages/gathered.v", "build/fast/flow/synth/stages/hints.lec", "build/fast/flow/synth/stages/joined.v",
  "build/fast/flow/synth/stages/ladder.txt", "build/fast/flow/synth/stages/mapped.v", "build/fast/flow/synth/stages/merged.v",
  "build/fast/flow/synth/stages/picked.v", "build/fast/flow/synth/stages/read.v", "build/fast/flow/synth/stages/scanned.v",
  "build/fast/flow/synth/stages/sized.v", "build/fast/flow/synth/stages/sums.v", "build/fast/flow/synth/stages/swept.v",
  "build/fast/flow/synth/stages/tidied.v", "build/fast/flow/synth/stages/w1.v", "build/fast/flow/synth/stages/w10.v",
  "build/fast/flow/synth/stages/w11.v", "build/fast/flow/synth/stages/w3.v", "build/fast/flow/synth/stages/w4.v",
  "build/fast/flow/synth/stages/w5.v", "build/fast/flow/synth/stages/w7.v", "build/fast/flow/synth/stages/w8.v",
  "build/fast/flow/synth/stages/w9.v", "build/fast/flow/synth/stages/words.v"]
release = true

[[fault]]
name = "fast_views_misnamed_port"
build = "python3 tests/faults/damage_view.py build/fast/views/func.sdc rename-port"
command = "make fast-check-views-sdc"
says = "FAIL: sdc: ./func.sdc read in sdc_views_func_ff.log with 1 warnings"
needs = ["build/fast/flow/leakage.odb", "build/fast/views/pricing_engine.v", "build/fast/views/pricing_engine.spef",
  "build/fast/views/func.sdc", "build/fast/views/shift.sdc"]

# Quote hold check of the testbench on the grade's copy
[[fault]]
name = "fast_quote_output_gate_open"
patch = "tests/faults/quote_output_gate_open.patch"
build = "make fast-source"
fails = "bench"
