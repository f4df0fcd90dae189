# Routing

set stage route
set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(ROUTE_START)
set ::clock_tree_built 1
read_modes

# routing layers
# Signals may use M1 to M7, and M8 and M9 carry the supply mesh alone. The global router gets no M1
# and the detailed router starts at M2, because router wires over the cells' M1 pins broke the deck's
# V0.M1.AUX.3, a rule that the technology LEF does not state. M2 and M3 keep 40% of their tracks for
# pin access. The macros block M1 to M4, so M6 is the only horizontal layer across the macro row, and
# with 25% kept on M4 to M7 up to four gcell edges overflowed at the pin edge of terms bank 2. M4 and
# M6 keep 5% and M5 and M7 15%, which leaves the layers above M3 a quarter used.
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

# count the overflowing gcell edges
# The router writes its congestion report only where edges overflow, so a missing report counts none.
proc overflow {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# global route
puts "Routing: global route"
file delete $build/route_congestion.rpt $build/route_congestion_repaired.rpt
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Routing: global route: [overflow $build/route_congestion.rpt] gcell edges overflow"
report_scenes "Routing: global route"

# repair on the global routes
# The hold margin is 15 ps, because sign-off's extraction read about 6 ps less hold at FF than this
# stage reads after detailed routing. A configuration can give the paths between registers a smaller
# margin and keep the larger one on the port paths and the lockup crossing.
puts "Routing: design and timing repair on the global routes"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5

set hold_margin [setting HOLD_MARGIN 15]
set port_margin [setting HOLD_PORT_MARGIN $hold_margin]
proc repair_hold {hold_margin port_margin} {
  if {$port_margin > $hold_margin} {
    puts "Routing: hold margin $hold_margin ps between registers and $port_margin ps on port paths and the lockup crossing"
    tighten_port_hold [expr {$port_margin - $hold_margin}]
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[setting HOLD_MEND 0]} { mend_hold $hold_margin 5 }
  if {$port_margin > $hold_margin} { loosen_port_hold }
}

# The setup repair is taken back where it costs hold that is already short, so hold is repaired
# first where setup stays missed, and setup again after it.
if {[setting HOLD_MEND 0] && [sta::worst_slack -max] < 0} {
  puts [format "Routing: setup WNS %.1f ps after its repair, so hold is repaired first" [sta::worst_slack -max]]
  repair_hold $hold_margin $port_margin
  repair_timing -setup -setup_margin 5
}

# recover power off the critical paths
# Cells with slack beyond the margin are sized down for switching power, ahead of the hold repair,
# which then pads what the smaller cells leave. Threshold voltages are left to the leakage recovery.
if {[setting POWER_RECOVERY 0]} {
  puts "Routing: power recovery on the global routes"
  source [file join [file dirname [info script]] downsize.tcl]
  repair_design
  report_scenes "Routing: power recovered"
}

repair_hold $hold_margin $port_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes "Routing: repaired"

# judge the global route
# Detailed routing starts only with no overflow and timing nearly met: 10 ps of setup and 2 ps of
# hold at most missing in any scene.
set edges [overflow $build/route_congestion_repaired.rpt]
puts "Routing: repaired: $edges gcell edges overflow"
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
if {$edges > 0 || $worst_setup < -10 || $worst_hold < -2} {
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  error [format "Routing: %d gcell edges overflow, setup %.1f ps and hold %.1f ps at global route, so detailed routing is not started" \
    $edges $worst_setup $worst_hold]
}

# check antennas
# The kit's technology LEF gives no antenna rules and its libraries hold no diode, so the check must
# find nothing, and there is nothing to repair with.
set antennas [check_antennas]
if {$antennas > 0} { error "Routing: $antennas antenna violations, and the kit has no diode to repair them" }

# detailed route
puts "Routing: detailed route"
detailed_route -bottom_routing_layer M2 -output_drc $build/route_drc.rpt -verbose 1

# fill the rows
# Plain fillers only, in each flavor, because decap cells added after routing can break spacing to
# the wires.
filler_placement $filler_masters
global_connect
check_placement -verbose
source [file join [file dirname [info script]] check_supply.tcl]

# Write the database before extraction, which drops the router's patches. The final DEF and netlist
# come from the leakage recovery.
write_db $build/route.odb
write_def $build/route.def

# report on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_scenes "Routing: extracted"
check_port_registers "Routing" 30
