# Global placement

source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M1-M7 -clock M4-M7

puts "Placement: global placement, timing-driven"
global_placement -timing_driven -density 0.60

write_db $build/global.odb
