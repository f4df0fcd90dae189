# Hand-off views

# The grade's constraints of each mode: FUNC_SDC and SHIFT_SDC name them, and those of the 970 ps
# grade serve by default.
proc mode_sdc {mode} {
  set variable [string toupper $mode]_SDC
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
  return constraints/$mode.sdc
}

set stage views
set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]

set database $build/leakage.odb
if {[info exists ::env(VIEWS_DB)]} { set database $::env(VIEWS_DB) }
read_db $database
set views $::env(VIEWS_DIR)
set ::clock_tree_built 1

# write the abstract and the netlist
puts "Views: abstract and netlist"
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog -remove_cells $filler_masters $views/$top.v

# extract the parasitics and time with them
# The port budgets take their reference pins from the clock arrivals, so the layout must be timed
# with its parasitics before the constraints are read.
puts "Views: parasitics"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$top.spef
read_spef $views/$top.spef

# write the constraints of each mode as the layout reads them
# The written files carry the port budgets' reference pins, so they need no helper to be read.
foreach {mode sdc} [list func [mode_sdc func] shift [mode_sdc shift]] {
  set_mode $mode
  read_sdc $sdc
  write_sdc $views/$mode.sdc
  puts "Views: $mode constraints in $views/$mode.sdc"
}

# drop the library names from the drivers
# The writer names the slow library in every set_driving_cell, which a session of the fast corner
# alone cannot read. The cell names are the same in both corners.
foreach mode {func shift} {
  set file [open $views/$mode.sdc]
  set text [read $file]
  close $file
  regsub -all -- {-library \S+ -lib_cell} $text {-lib_cell} text
  set file [open $views/$mode.sdc w]
  puts -nonewline $file $text
  close $file
}

# label the abstract as this project's
set file [open $views/$top.lef]
set text [read $file]
close $file
regsub {^# generated-by:[^\n]*} $text "# Abstract of $top, written by make views (flow/views.tcl) from the final layout. Do not edit." text
set file [open $views/$top.lef w]
puts -nonewline $file $text
close $file
