# Metal-only ECO

set stage metal_eco
source [file join [file dirname [info script]] setup.tcl]

set base $::env(METAL_BASE)
set out $::env(METAL_BUILD)
set edits $::env(METAL_EDITS)
set top_layer [expr {[info exists ::env(METAL_TOP_LAYER)] ? $::env(METAL_TOP_LAYER) : "M3"}]
set wiring [file join [file dirname [info script]] metal_route.py]
file mkdir $out/final
set started [clock milliseconds]
proc elapsed {} { format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}] }

# The base is read from its DEF, which the scratch session needs as text anyway, and every cell of it
# stays where it is. The edits change connections alone.
puts "Metal ECO: base $base/final/$top.def"
read_def $base/final/$top.def
set block [ord::get_db_block]

# count the violations of a rule check report
proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# check the base as the final layout is checked
set base_faults [check_wiring]
drt::check_drc -output_file $out/base_drc.rpt
set base_violations [violation_count $out/base_drc.rpt]
puts "Metal ECO: base: $base_faults wiring faults and $base_violations rule violations"

# find objects by name
# Verilog names lose their escape, and the database keeps the brackets of escaped names escaped.
proc eco_find {kind name} {
  global block
  regsub {^\\(\S+)\s*$} $name {\1} name
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  error "Metal ECO: no [string tolower $kind] named $name"
}

# edit procs
# The edits file holds one call a line, with names in braces: eco_create_net NET, eco_disconnect INST PIN
# and eco_connect INST PIN NET. A pin must be taken off its net before it joins another.
set changed [dict create]
proc eco_create_net {name} {
  global block changed
  regsub {^\\(\S+)\s*$} $name {\1} name
  if {[$block findNet $name] ne "NULL"} { error "Metal ECO: net $name exists already" }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set changed [$net getName] 1
}
proc eco_disconnect {inst pin} {
  global changed
  set iterm [[eco_find Inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "Metal ECO: $inst has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "Metal ECO: $inst/$pin is on no net" }
  dict set changed [$net getName] 1
  $iterm disconnect
}
proc eco_connect {inst pin net_name} {
  global changed
  set iterm [[eco_find Inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "Metal ECO: $inst has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { error "Metal ECO: $inst/$pin is still on [[$iterm getNet] getName]" }
  set net [eco_find Net $net_name]
  if {[$net getSigType] ni {SIGNAL CLOCK}} { error "Metal ECO: $net_name is a [$net getSigType] net" }
  $iterm connect $net
  dict set changed [$net getName] 1
}
source $edits
puts "Metal ECO: [dict size $changed] nets changed by the edits: [dict keys $changed]"

# write the edited layout and the nets to route
write_def $out/edited.def
set file [open $out/changed_nets.txt w]
puts $file [join [dict keys $changed] "\n"]
close $file

# write the layer widths and via layers for the wiring script
set tech [ord::get_db_tech]
set file [open $out/tech.txt w]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $file "layer [$layer getName] [$layer getWidth]"
  } elseif {[$layer getType] eq "CUT"} {
    puts $file "layer [$layer getName]"
  }
}
foreach rule [$block getNonDefaultRules] {
  foreach layer_rule [$rule getLayerRules] {
    puts $file "rule [$rule getName] [[$layer_rule getLayer] getName] [$layer_rule getWidth]"
  }
}
foreach via [$tech getVias] {
  set cut ""
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} { set cut [[$box getTechLayer] getName] }
  }
  puts $file "via [$via getName] [[$via getBottomLayer] getName] $cut [[$via getTopLayer] getName]"
}
close $file

# hold every other net
# The router moves neighbours and clock trunks of the nets it routes, whatever their wire type or
# dont_touch, so every net but the changed ones becomes a special net whose shapes are special wires,
# which it leaves alone. The changed nets keep their wiring. The router cuts off the branches to pins
# that left them and routes the new pins from what remains, so wiring on upper layers stays.
exec python3 $wiring hold --def $out/edited.def --nets $out/changed_nets.txt --tech $out/tech.txt \
  --out $out/scratch.def >@ stdout
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $out/scratch.def
set block [ord::get_db_block]
puts "Metal ECO: scratch layout read, [elapsed]"

# route the changed nets on the lowest layers
# The routing layers stay those of the routing stage, because a lower top layer has the router route
# anew every net with wire above it. The changed nets are asked to keep their new wire on M2 to the top
# layer instead, and the comparison at the end fails if they did not. As in the routing stage the
# global router gets no M1.
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 1.0
set_net_routing -layers M2-$top_layer [lmap name [dict keys $changed] { sta::db_net_to_sta [$block findNet $name] }]
puts "Metal ECO: global route"
global_route -congestion_report_file $out/metal_congestion.rpt -verbose
puts "Metal ECO: detailed route on M2 to $top_layer"
detailed_route -bottom_routing_layer M2 -output_drc $out/metal_drc.rpt -verbose 1
set violations [violation_count $out/metal_drc.rpt]
puts "Metal ECO: detailed route: $violations violations, [elapsed]"
if {$violations > 0} { error "Metal ECO: $violations violations after the detailed route, see $out/metal_drc.rpt" }
write_def $out/routed.def

# splice the new wiring into the edited layout
exec python3 $wiring splice --def $out/edited.def --routed $out/routed.def --nets $out/changed_nets.txt \
  --out $out/spliced.def >@ stdout
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $out/spliced.def
set block [ord::get_db_block]

# check the final layout
# The whole layout is checked as in the base, since the scratch session saw the held wires only as
# special wires.
set final_faults [check_wiring]
drt::check_drc -output_file $out/final_drc.rpt
set final_violations [violation_count $out/final_drc.rpt]
puts "Metal ECO: final layout: $final_faults wiring faults and $final_violations rule violations, base $base_faults and $base_violations, [elapsed]"

# write the ECO layout
write_db $out/metal_eco.odb
write_def $out/final/$top.def
write_verilog -remove_cells $filler_masters $out/final/$top.v

# compare with the base
exec python3 $wiring compare --base $base/final/$top.def --final $out/final/$top.def \
  --nets $out/changed_nets.txt --tech $out/tech.txt --top-layer $top_layer >@ stdout
if {$final_faults > $base_faults || $final_violations > $base_violations} {
  error "Metal ECO: the final layout has more wiring faults or rule violations than the base"
}
puts "Metal ECO: done, [elapsed]"
