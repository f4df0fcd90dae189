# Global and detailed placement

source [file join [file dirname [info script]] setup.tcl]

# global placement
# Where the flow inserts spare cells, global placement is a stage of its own ahead of them.
if {$::env(PLACE_SPARES)} {
  read_db $build/spares.odb
  read_sdc $::env(FLOW_SDC)
  set_routing_layers -signal M1-M7 -clock M4-M7
} else {
  read_db $build/floorplan.odb
  read_sdc $::env(FLOW_SDC)
  set_routing_layers -signal M1-M7 -clock M4-M7
  puts "Placement: global placement, timing-driven"
  global_placement -timing_driven -density 0.60
}

# stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# buffer the ports and repair slew, capacitance and fanout
puts "Placement: port buffers and design repair"
buffer_ports
estimate_parasitics -placement
repair_design

# detailed placement
puts "Placement: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# join the new buffers to the supplies
global_connect
source [file join [file dirname [info script]] check_supply.tcl]

# report at SS with the derates of the constraints
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# count the cells
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set taps 0
set flops 0
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match SDFH* [$master getName]]} { incr flops }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Placement: %d cells (%d scan flops) of %.1f um2, and %d tap and end cells" $cells $flops $cell_area $taps]

# report the port paths by interface
foreach {interface inputs outputs} {
  request {req_valid req_data[*]} {req_ready}
  tick {tick_valid tick_data[*]} {}
  quote {quote_ready} {quote_valid quote_data[*]}
  ring {ring_in_valid ring_in_data[*]} {ring_out_valid ring_out_data[*]}
} {
  foreach {direction ports} [list in $inputs out $outputs] {
    if {$ports eq ""} continue
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set setup [lindex [find_timing_paths $side [get_ports $ports] -path_delay max] 0]
    set hold [lindex [find_timing_paths $side [get_ports $ports] -path_delay min] 0]
    puts [format "Placement: %-7s %-3s setup slack %7.1f ps, hold slack %7.1f ps" $interface $direction \
      [get_property $setup slack] [get_property $hold slack]]
  }
}
puts "Placement: [format {setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps} [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]"

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
