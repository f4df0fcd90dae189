# Hand-off views

set stage views
set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/leakage.odb
set views $::env(VIEWS_DIR)
set ::clock_tree_built 1

# write the abstract and the netlist
puts "Views: abstract and netlist"
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog -remove_cells $filler_masters $views/$top.v

# extract the parasitics
puts "Views: parasitics"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$top.spef

# write the constraints of each mode as the layout reads them
# The written files carry the port budgets' reference pins, so they need no helper to be read.
foreach {mode sdc} [list func constraints/func.sdc shift constraints/shift.sdc] {
  set_mode $mode
  read_sdc $sdc
  write_sdc $views/$mode.sdc
  puts "Views: $mode constraints in $views/$mode.sdc"
}
