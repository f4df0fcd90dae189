# Hold ECO on the routed database
# The last stage of a configuration that sets HOLD_ECO, after the leakage recovery. It reads the
# recovered layout, extracts its wires as the leakage recovery does, and times hold at SS, FF and TT
# in both modes. Every endpoint under the ECO margin (HOLD_ECO_MARGIN, ps) gets buffers in front of its
# pin, one at a time, as long as the paths through each new buffer keep the setup floor
# (HOLD_ECO_SETUP_FLOOR, ps). The layout's cells are locked, the new buffers are legalized into the
# sites that the fillers free, and the nets on their pins alone are routed again, as the release 1.1
# ECO routes its nets. Where no endpoint is under the margin, the database is copied unchanged and the
# final DEF and netlist stay as the leakage recovery wrote them.
set stage hold_eco
set corners {ss ff tt}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set margin [setting HOLD_ECO_MARGIN 8.5]
set setup_floor [setting HOLD_ECO_SETUP_FLOOR 5]
set limit [setting HOLD_ECO_LIMIT 400]

read_db $build/leakage.odb
set ::clock_tree_built 1
read_modes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set db [ord::get_db]
report_scenes "Hold ECO: before"

proc hold_ends {margin} {
  find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint
}
set ends [hold_ends $margin]
puts [format "Hold ECO: %d endpoints under the margin of %.1f ps, hold WNS %.1f ps, setup WNS %.1f ps" \
  [llength $ends] $margin [sta::worst_slack -min] [sta::worst_slack -max]]
if {![llength $ends]} {
  puts "Hold ECO: nothing to repair, the layout stays as recovered"
  # The copy keeps the recovered database's time, which make would read as older than the stage's sum.
  file copy -force $build/leakage.odb $build/hold_eco.odb
  file mtime $build/hold_eco.odb [clock seconds]
  exit 0
}
if {[llength $ends] > $limit} {
  error "Hold ECO: [llength $ends] endpoints under the margin, more than the $limit that an ECO should repair"
}
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# take out the fillers, and lock the layout's cells, so that legalization moves the new buffers alone
# The fillers go by name of master, since the decap cells are fillers to the placer and stay.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
puts "Hold ECO: $fillers fillers taken out, [dict size $status] cells locked"

# pad the endpoints
# A buffer goes in front of the endpoint's pin, at the pin's cell, and is taken out again where a
# path through it falls under the setup floor. The layout's cells under dont_touch, the spares, are
# passed by.
set dbu [$block getDbUnitsPerMicron]
set added {}
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach end [hold_ends $margin] {
    set pin [get_property $end endpoint]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold_eco -net_name hold_eco]
    set through [find_timing_paths -path_delay max -through [get_pins -of_objects $buffer -filter "direction == output"] \
      -group_path_count 1]
    if {[llength $through] && [get_property [lindex $through 0] slack] < $setup_floor} {
      remove_buffers $buffer
      continue
    }
    lappend added [sta::sta_to_db_inst $buffer]
    incr changed
  }
  if {!$changed} break
}
set left [hold_ends $margin]
puts [format "Hold ECO: %d buffers added, %d endpoints left under the margin, hold WNS %.1f ps" \
  [llength $added] [llength $left] [sta::worst_slack -min]]
if {![llength $added]} { error "Hold ECO: no buffer could be added without breaking the setup floor" }

# legalize the new buffers
detailed_placement
check_placement -verbose

# route the nets of the new buffers again
# Each net on a pin of a new buffer loses its wires, and the detailed router routes it again from a
# new global route, while every other net keeps its wires.
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
file delete $build/hold_eco_congestion.rpt
global_route -congestion_report_file $build/hold_eco_congestion.rpt
set reroute [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
  }
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Hold ECO: [dict size $reroute] nets to route"
detailed_route -bottom_routing_layer M2 -output_drc $build/hold_eco_drc.rpt -verbose 1
set file [open $build/hold_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations > 0} { error "Hold ECO: $violations violations after the detailed route, see $build/hold_eco_drc.rpt" }

# fill the rows again, give the cells back their status, and check that none of them moved
filler_placement $filler_masters
global_connect
set kept 0
set new 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    lassign [dict get $status $name] placement location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { error "Hold ECO: $name moved" }
    $inst setPlacementStatus $placement
    incr kept
  } elseif {[[$inst getMaster] getName] ni $filler_masters} {
    incr new
  }
}
if {$kept != [dict size $status] || $new != [llength $added]} {
  error "Hold ECO: $kept of [dict size $status] cells kept and $new new cells, against [llength $added] buffers added"
}
puts "Hold ECO: [dict size $status] cells kept in place, $new buffers added, the rows filled again"
check_placement -verbose
source [file join [file dirname [info script]] check_supply.tcl]

# write the layout
write_db $build/hold_eco.odb
write_def $build/final/$top.def
write_verilog -remove_cells $filler_masters $build/final/$top.v

# report on extracted wires and judge
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_scenes "Hold ECO: after"
set hold_end [sta::worst_slack -min]
set setup_end [sta::worst_slack -max]
puts [format "Hold ECO: after: hold WNS %.1f ps, setup WNS %.1f ps" $hold_end $setup_end]
if {$hold_end < 0.0 || $setup_end < 0.0} {
  error [format "Hold ECO: hold %.1f ps or setup %.1f ps is negative after the ECO" $hold_end $setup_end]
}
