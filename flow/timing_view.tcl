# Timing view of one corner

set stage views
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

read_db $build/leakage.odb
set views $::env(VIEWS_DIR)
set corner [lindex $corners 0]
set ::clock_tree_built 1

# read the functional constraints without drivers
# The view would count the clock port's driving cell into every arc, so set_driving_cell is made to
# do nothing while the constraints are read. The top's own drivers stand in its place there.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# time the extracted layout and write the model
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay min_max -digits 1
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "Views: $corner timing model in $views/${top}_$corner.lib"
