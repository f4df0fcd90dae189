# Power of a stage's database by class

# A stage is judged before detailed routing by its power at TT on the workload's activity. The
# activity is that of a sign-off run of an earlier layout, annotated by pin name, so the pins of cells
# that the earlier layout lacks take the timer's propagated activity. The figure serves to compare
# stages and attempts with one another, and the sign-off's power stays the measure.
set stage power
set corners {tt}
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(POWER_ROUTED)] && $::env(POWER_ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# annotate the workload's activity
# Only pins of cells that synthesis named are annotated, because the flow's steps number their own
# cells afresh in each run, so that a name of the earlier layout can stand for another cell here. The
# timer propagates the activity through the rest of the logic. Each clock net takes the activity of
# the port or clock gate that it comes from.
puts "Stage power: reading the activity in $::env(POWER_ACTIVITY)"
set flow_names {^(remap|rebuffer|hold|clkbuf|clkload|split|sram_clock|clock_root|ring_clock|load_slew|wire|max_cap|max_length|spare_|input|output|scan_out_buffer)}
namespace eval ::so {}
set annotated 0
proc ::sta::set_power_pin_activity {pin density duty} {
  global flow_names annotated
  if {[regexp $flow_names [get_full_name [$pin instance]]]} return
  set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
  incr annotated
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
}
source $::env(POWER_ACTIVITY)
puts "Stage power: $annotated pins annotated"

# follow each clock net from its source through buffers and inverters
set block [ord::get_db_block]
proc follow_clock {net density duty} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set_power_activity -pins $pin -density $density -duty $duty
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { follow_clock [$output getNet] $density $duty }
  }
}
set sources 0
foreach {name activity} [array get ::so::activity] {
  if {![regexp {^(clk|ring_clk)$|\.GCLK$} $name]} continue
  lassign $activity density duty
  if {[regexp {\.GCLK$} $name]} {
    set inst [$block findInst [string range $name 0 end-5]]
    if {$inst eq "NULL"} continue
    set net [$inst findITerm GCLK]
    if {$net eq "NULL"} continue
    set net [$net getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  if {$net eq "NULL"} continue
  follow_clock $net [expr {$density * 1e-12}] $duty
  incr sources
}
puts "Stage power: clock nets followed from $sources sources"

# sum the power of each class of cell
proc cell_class {name master} {
  if {[string match fakeram* $master]} { return macro }
  if {[string match spare_* $name]} { return spare }
  if {[string match TIE* $master]} { return tie }
  if {[regexp {^(clkbuf|sram_clock|ring_clock|clock_root|clkload)} $name] || [string match ICG* $master]} { return clock }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} { return register }
  if {[string match hold* $name]} { return hold }
  if {[regexp {^(rebuffer|split|load_slew|wire|max_cap|max_length)} $name]} { return repair }
  if {[regexp {^(input|output)\d} $name]} { return port }
  if {[regexp {^(FILLER|TAP|DECAP)} $master]} { return physical }
  return logic
}
set totals [dict create]
set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set class [cell_class $name [get_property $cell ref_name]]
  if {$class eq "physical"} continue
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
  if {![dict exists $totals $class]} { dict set totals $class 0.0 }
  dict set totals $class [expr {[dict get $totals $class] + $total}]
  dict incr counts $class
}
set cells 0.0
foreach class {clock register logic repair hold spare port tie macro} {
  if {![dict exists $totals $class]} continue
  puts [format "Stage power: %-9s %6d cells %7.3f mW" $class [dict get $counts $class] [expr {1e3 * [dict get $totals $class]}]]
  if {$class ne "macro"} { set cells [expr {$cells + [dict get $totals $class]}] }
}
puts [format "Stage power: standard cells %.3f mW" [expr {1e3 * $cells}]]
