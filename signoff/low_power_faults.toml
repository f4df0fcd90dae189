# Planted faults of the low-power revision
# The own checks run on the revision's final netlist, DEF and views, and the bench faults on the compact
# derivative's copy of the sources, which the revision shares. The equivalence proof of the hand-off
# netlist is slow, so its fault is kept for the release run.

[[fault]]
name = "low_power_range_count_keeps_terms"
patch = "tests/faults/metal_range_count_keeps_terms.patch"
build = "make compact-source"
fails = "bench"

[[fault]]
name = "low_power_terms_count_dropped"
patch = "tests/faults/metal_terms_count_dropped.patch"
build = "make compact-source"
fails = "bench"

# Reset X check on the derivative's final netlist
[[fault]]
name = "low_power_xprop_netlist_cut_reset"
build = "python3 tests/faults/damage_netlist.py build/low_power/flow/final/pricing_engine.v cut-reset"
command = "make low-power-xprop-netlist"
says = "FAIL: together: req_ready known"
needs = ["build/low_power/flow/final/pricing_engine.v"]

# Scan shift simulation of the derivative's final netlist
[[fault]]
name = "low_power_scan_swapped_links"
build = "python3 tests/faults/damage_netlist.py build/low_power/flow/final/pricing_engine.v swap-links"
command = "make low-power-scan-sim"
says = "FAIL: every flop is on a chain"
needs = ["build/low_power/flow/final/pricing_engine.v"]

[[fault]]
name = "low_power_scan_cut_chain"
build = "python3 tests/faults/damage_netlist.py build/low_power/flow/final/pricing_engine.v cut-chain"
command = "make low-power-scan-sim"
says = "FAIL: chain 5 is broken"
needs = ["build/low_power/flow/final/pricing_engine.v"]

# One of status counter 9's flops taken off its chain, with its neighbours joined
[[fault]]
name = "low_power_scan_unchained_flop"
build = "python3 tests/faults/damage_netlist.py build/low_power/flow/final/pricing_engine.v unchain-flop"
command = "make low-power-scan-sim"
says = "FAIL: every flop is on a chain"
needs = ["build/low_power/flow/final/pricing_engine.v"]

# Layout measurements
# The fault measures the derivative's placed DEF, which has no clock tree and so needs no parasitics. The
# final DEF needs the sign-off's parasitics, which lie in the output folder that a full run empties
# first.
[[fault]]
name = "low_power_measure_all_slvt"
build = "python3 tests/faults/damage_def.py build/low_power/flow/place.def all-slvt"
command = "make low-power-measure CHECK_DEF=build/low_power/flow/place.def"
says = "FAIL: SLVT share at most"
needs = ["build/low_power/flow/place.def"]

# Mean clk latency of the revision against the compact derivative's, with the clock tree's buffers
# moved to SLVT. The views' parasitics serve, since the sign-off's lie in the output folder that a
# full run empties first.
[[fault]]
name = "low_power_measure_fast_clock"
build = "python3 tests/faults/damage_def.py build/low_power/flow/final/pricing_engine.def fast-clock"
command = "make low-power-measure CHECK_DEF=build/low_power/flow/final/pricing_engine.def MEASURE_SPEF_SS=build/low_power/views/pricing_engine.spef MEASURE_SPEF_FF=build/low_power/views/pricing_engine.spef"
says = "FAIL: mean clk latency at SS within 5 ps"
needs = ["build/low_power/flow/final/pricing_engine.def", "build/low_power/views/pricing_engine.spef"]

# Floorplan check of the derivative's plan
[[fault]]
name = "low_power_floorplan_moved_pin"
build = "python3 tests/faults/damage_def.py build/low_power/flow/place.def move-pin"
command = "python3 scripts/check_floorplan.py --floorplan build/low_power/flow/floorplan.def --placed build/low_power/flow/place.def --flow flow --plan compact"
says = "FAIL  pins on their edges and layers"
needs = ["build/low_power/flow/floorplan.def", "build/low_power/flow/place.def"]

# Hand-off views check of the derivative
[[fault]]
name = "low_power_views_moved_pin"
build = "python3 tests/faults/damage_view.py build/low_power/views/pricing_engine.lef move-pin"
command = "make low-power-check-views-lef"
says = "FAIL: lef: quote_valid is at"
needs = ["build/low_power/flow/final/pricing_engine.def", "build/low_power/views/pricing_engine.lef"]

[[fault]]
name = "low_power_views_changed_arc"
build = "python3 tests/faults/damage_view.py build/low_power/views/pricing_engine_ss.lib change-arc"
command = "make low-power-check-views-liberty"
says = "FAIL: liberty ss: req_valid setup_rise against clk"
needs = ["build/low_power/flow/hold_eco.odb", "build/low_power/views/pricing_engine.spef", "build/low_power/views/pricing_engine_ss.lib",
  "build/low_power/views/pricing_engine_ff.lib"]

[[fault]]
name = "low_power_views_swapped_gate"
build = "python3 tests/faults/damage_view.py build/low_power/views/pricing_engine.v swap-gate"
command = "make low-power-check-views-netlist"
says = "FAIL: netlist: the hand-off netlist was not proved equal to the RTL"
# The proof reads the derivative's copy of the RTL and takes its hints from the derivative's synthesis stages.
needs = ["build/low_power/views/pricing_engine.v", "build/compact/design.json", "build/compact/src/rtl/clock_gate.sv",
  "build/compact/src/rtl/synchronizer.sv", "build/compact/src/rtl/reset_synchronizer.sv",
  "build/compact/src/rtl/sram_256x128.sv", "build/compact/src/rtl/sram_256x64.sv", "build/compact/src/rtl/sram_128x64.sv",
  "build/compact/src/rtl/carry_save_tree.sv", "build/compact/src/rtl/data_register.sv",
  "build/compact/src/rtl/solver_multiplier.sv", "build/compact/src/rtl/terms_table.sv",
  "build/compact/src/rtl/benchmark_table.sv", "build/compact/src/rtl/request_store.sv",
  "build/compact/src/rtl/request_intake.sv", "build/compact/src/rtl/dispatcher.sv",
  "build/compact/src/rtl/reciprocal_unit.sv", "build/compact/src/rtl/accrual_unit.sv",
  "build/compact/src/rtl/pricing_lane.sv", "build/compact/src/rtl/tick_solver.sv",
  "build/compact/src/rtl/quote_output.sv", "build/compact/src/rtl/control_registers.sv",
  "build/compact/src/rtl/ring_node.sv", "build/compact/src/rtl/pricing_engine.sv", "build/low_power/flow/synth/stages/adders.v",
  "build/low_power/flow/synth/stages/cells.v", "build/low_power/flow/synth/stages/clean.v", "build/low_power/flow/synth/stages/filled.v",
  "build/low_power/flow/synth/stages/gathered.v", "build/low_power/flow/synth/stages/hints.lec", "build/low_power/flow/synth/stages/joined.v",
  "build/low_power/flow/synth/stages/ladder.txt", "build/low_power/flow/synth/stages/mapped.v", "build/low_power/flow/synth/stages/merged.v",
  "build/low_power/flow/synth/stages/picked.v", "build/low_power/flow/synth/stages/read.v", "build/low_power/flow/synth/stages/scanned.v",
  "build/low_power/flow/synth/stages/sized.v", "build/low_power/flow/synth/stages/sums.v", "build/low_power/flow/synth/stages/swept.v",
  "build/low_power/flow/synth/stages/tidied.v", "build/low_power/flow/synth/stages/w1.v", "build/low_power/flow/synth/stages/w10.v",
  "build/low_power/flow/synth/stages/w11.v", "build/low_power/flow/synth/stages/w3.v", "build/low_power/flow/synth/stages/w4.v",
  "build/low_power/flow/synth/stages/w5.v", "build/low_power/flow/synth/stages/w7.v", "build/low_power/flow/synth/stages/w8.v",
  "build/low_power/flow/synth/stages/w9.v", "build/low_power/flow/synth/stages/words.v"]
release = true

[[fault]]
name = "low_power_views_misnamed_port"
build = "python3 tests/faults/damage_view.py build/low_power/views/func.sdc rename-port"
command = "make low-power-check-views-sdc"
says = "FAIL: sdc: ./func.sdc read in sdc_views_func_ff.log with 1 warnings"
needs = ["build/low_power/flow/hold_eco.odb", "build/low_power/views/pricing_engine.v", "build/low_power/views/pricing_engine.spef",
  "build/low_power/views/func.sdc", "build/low_power/views/shift.sdc"]

# Quote hold check of the testbench on the derivative's copy
[[fault]]
name = "low_power_quote_output_gate_open"
patch = "tests/faults/quote_output_gate_open.patch"
build = "make compact-source"
fails = "bench"
