# Release 1.1 ECO: status counter 9

set stage eco
set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set release $::env(ECO_RELEASE)
set out $::env(ECO_BUILD)
read_db $release/leakage.odb
set ::clock_tree_built 1
read_modes
set db [ord::get_db]
set block [ord::get_db_block]

# find objects by their netlist names
# The database keeps the brackets of escaped names escaped, and those of bus bits plain.
proc eco_find {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  error "ECO: no $kind named $name"
}

# count the overflowing gcell edges
# The router writes its congestion report only where edges overflow, so a missing report counts none.
proc overflow {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# routing layers, as the routing stage sets them
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

# record the release cells and their placement status
set release_status [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} continue
  dict set release_status [$inst getName] [$inst getPlacementStatus]
}
puts "ECO: release database with [dict size $release_status] cells besides fillers"

# lock the release cells
# They stay locked until the layout is written, because the repair legalizes its buffers as it goes
# and moved a release buffer by one site while only the placer ran locked.
proc lock_release_cells {lock} {
  global block release_status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_status $name]} continue
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : [dict get $release_status $name]}]
  }
}
lock_release_cells 1

# take out the fillers, which the new cells need the room of
remove_fillers

# apply the edits
# The edits name every new cell, net and connection, and every existing pin that moves to a new net.
set new_cells {}
set touched_nets [dict create]
proc eco_net {name} {
  global block
  set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} $name]]
  $net setSigType SIGNAL
}
proc eco_cell {name master x y} {
  global block db new_cells
  set cell [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
}
proc eco_connect {name pin net_name} {
  global touched_nets
  set net [eco_find Net $net_name]
  [[eco_find Inst $name] findITerm $pin] connect $net
  dict set touched_nets [$net getName] 1
}
proc eco_rewire {name pin old new} {
  global touched_nets
  set iterm [[eco_find Inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {[$net getName] ne [[eco_find Net $old] getName]} {
    error "ECO: $name/$pin is on [$net getName], not on $old"
  }
  $iterm disconnect
  $iterm connect [eco_find Net $new]
  dict set touched_nets [$net getName] 1
}
source $out/edits.tcl
global_connect
puts "ECO: [llength $new_cells] new cells, [dict size $touched_nets] nets touched"

# legalize the new cells alone
set estimated [dict create]
foreach cell $new_cells { dict set estimated [$cell getName] [$cell getLocation] }
detailed_placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set largest 0.0
set total 0.0
foreach cell $new_cells {
  lassign [dict get $estimated [$cell getName]] x y
  lassign [$cell getLocation] new_x new_y
  set moved [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]
  set total [expr {$total + $moved}]
  if {$moved > $largest} { set largest $moved; set farthest [$cell getName] }
}
puts [format "ECO: legalized %d new cells, mean move %.1f um, largest %.1f um (%s)" \
  [llength $new_cells] [expr {$total / [llength $new_cells]}] $largest $farthest]

# time the new logic on global routes
puts "ECO: global route"
file delete $out/eco_congestion.rpt $out/eco_congestion_repaired.rpt
global_route -congestion_report_file $out/eco_congestion.rpt
estimate_parasitics -global_routing
puts "ECO: global route: [overflow $out/eco_congestion.rpt] gcell edges overflow"
proc pins_of {cells} {
  get_pins -of_objects [lmap cell $cells { sta::db_inst_to_sta $cell }]
}
set new_pins [pins_of $new_cells]
proc report_new_paths {label} {
  global new_pins
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    foreach delay {max min} {
      set paths [find_timing_paths -through $new_pins -path_delay $delay -scenes $scene -group_path_count 1 \
        -sort_by_slack]
      set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
      puts [format "ECO: %s: %s %s slack through the new cells %.1f ps" $label [string toupper $scene] \
        [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  report_checks -through $new_pins -path_delay max -group_path_count 3 -digits 1
  report_checks -through $new_pins -path_delay min -group_path_count 3 -digits 1
}
report_new_paths "before repair"
report_scenes "ECO: before repair"

# repair the new and rewired nets alone
# Every release cell and every untouched net is kept from the repair, so that buffers and sizes can
# change only on the nets that the edits made or moved.
puts "ECO: repair of the new and rewired nets"
global_route -start_incremental
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $release_status [$inst getName]] && ![$inst isDoNotTouch]} { lappend kept $inst }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    lappend kept $net
  }
}
foreach object $kept { $object setDoNotTouch 1 }
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
foreach object $kept { $object setDoNotTouch 0 }
detailed_placement
global_route -end_incremental -congestion_report_file $out/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
# The new cells fill the free sites between the status counters and the response word, where a few
# gcell edges overflow by a track. The detailed router is started all the same, and the routing check
# of the sign-off judges the result.
set edges [overflow $out/eco_congestion_repaired.rpt]
puts "ECO: repaired: $edges gcell edges overflow"

# list what the repair added
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $release_status [$inst getName]]} { lappend added $inst }
}
puts "ECO: [llength $added] cells added in all, [expr {[llength $added] - [llength $new_cells]}] of them by the repair"
set new_pins [pins_of $added]
report_new_paths "after repair"
report_scenes "ECO: after repair"

# reroute the touched nets
# Each net on a pin of an added cell, or on a rewired pin, loses its wires, and the detailed router
# routes it again from the incremental global route.
set reroute [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set reroute $name $net }
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $reroute] nets to route"

set antennas [check_antennas]
if {$antennas > 0} { error "ECO: $antennas antenna violations, and the kit has no diode to repair them" }
puts "ECO: detailed route"
detailed_route -bottom_routing_layer M2 -output_drc $out/eco_drc.rpt -verbose 1

# fill the rows again
filler_placement $filler_masters
global_connect
check_placement -verbose
source [file join [file dirname [info script]] check_supply.tcl]

# write the ECO layout
lock_release_cells 0
file mkdir $out/final
write_db $out/eco.odb
write_def $out/final/$top.def
write_verilog -remove_cells $filler_masters $out/final/$top.v

# report on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_new_paths "extracted"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scenes "ECO: extracted"
check_port_registers "ECO" 30
