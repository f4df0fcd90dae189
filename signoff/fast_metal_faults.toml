# Planted faults of the release 1.3 metal ECO of the 900 ps grade
# The bench faults run on the ECO's copy of the sources, and the own checks on its final netlist. The
# ECO's layout has no placed DEF, and its final DEF needs the parasitics of its sign-off, so the
# measurement fault damages the placed DEF of the grade, which is the ECO's base.

[[fault]]
name = "metal_range_count_keeps_terms"
patch = "tests/faults/metal_range_count_keeps_terms.patch"
build = "make metal-source"
fails = "bench"

[[fault]]
name = "metal_terms_count_dropped"
patch = "tests/faults/metal_terms_count_dropped.patch"
build = "make metal-source"
fails = "bench"

# Quote hold check of the testbench on the ECO's copy
[[fault]]
name = "metal_quote_output_gate_open"
patch = "tests/faults/quote_output_gate_open.patch"
build = "make metal-source"
fails = "bench"

# Reset X check on the ECO's final netlist
[[fault]]
name = "metal_xprop_netlist_cut_reset"
build = "python3 tests/faults/damage_netlist.py build/fast_metal/flow/final/pricing_engine.v cut-reset"
command = "make metal-xprop-netlist"
says = "FAIL: together: req_ready known"
needs = ["build/fast_metal/flow/final/pricing_engine.v"]

# Scan shift simulation of the ECO's final netlist
[[fault]]
name = "metal_scan_swapped_links"
build = "python3 tests/faults/damage_netlist.py build/fast_metal/flow/final/pricing_engine.v swap-links"
command = "make metal-scan-sim"
says = "FAIL: every flop is on a chain"
needs = ["build/fast_metal/flow/final/pricing_engine.v"]

[[fault]]
name = "metal_scan_cut_chain"
build = "python3 tests/faults/damage_netlist.py build/fast_metal/flow/final/pricing_engine.v cut-chain"
command = "make metal-scan-sim"
says = "FAIL: chain 5 is broken"
needs = ["build/fast_metal/flow/final/pricing_engine.v"]

# Status counter 2's count flop, whose input the ECO rewires, taken off its chain
[[fault]]
name = "metal_scan_unchained_flop"
build = "python3 tests/faults/damage_netlist.py build/fast_metal/flow/final/pricing_engine.v unchain-flop --flop 'u_quote.count_quote_error$_SDFF_PP0_'"
command = "make metal-scan-sim"
says = "FAIL: every flop is on a chain"
needs = ["build/fast_metal/flow/final/pricing_engine.v"]

# Layout measurements
[[fault]]
name = "metal_measure_all_slvt"
build = "python3 tests/faults/damage_def.py build/fast/flow/place.def all-slvt"
command = "make metal-measure METAL_CHECK_DEF=build/fast/flow/place.def"
says = "FAIL: SLVT share at most"
needs = ["build/fast/flow/place.def"]
