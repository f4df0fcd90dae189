# Clock tree

set stage cts
set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $build/place.odb
read_modes
set_routing_layers -signal M1-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# take the SRAM clock pins off clk
# The tree builder would give the macros a tree of their own, clocked well apart from the registers,
# so they join the register tree by hand once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
    error "Clock tree: [$inst getName] is not clocked by clk"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}
puts "Clock tree: [llength $sram_clock_pins] SRAM clock pins taken off clk"

# build the trees
# The skew bound keeps the port registers near the mean arrival, which the port budgets count from.
# Clock pins at SS aim at 60 ps, which leaves room for the sign-off limit at the typical corner. A
# configuration can set the leaf slew, the cluster size and span and the cells of the tree.
set tree_options [list -max_skew 30 -max_sink_slew [setting CTS_SINK_SLEW 60] \
  -sink_clustering_size [setting CTS_CLUSTER_SIZE 24] \
  -buf_list [setting CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}] \
  -root_buf BUFx16f_ASAP7_75t_L]
if {[setting CTS_LEAF_SLEW ""] ne ""} { lappend tree_options -max_slew $::env(CTS_LEAF_SLEW) }
if {[setting CTS_CLUSTER_SPAN ""] ne ""} { lappend tree_options -sink_clustering_max_diameter $::env(CTS_CLUSTER_SPAN) }
if {[setting CTS_BUFFER_DISTANCE ""] ne ""} { lappend tree_options -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) }
puts "Clock tree: building the trees of clk and ring_clk with $tree_options"
clock_tree_synthesis {*}$tree_options

# order the scan chains by the tree's leaves
# A configuration can re-stitch the chains so that neighbours on a chain share a leaf of the tree,
# which leaves their shift hops little skew to pad.
if {[setting SCAN_ORDER ""] eq "leaves"} { source [file join [file dirname [info script]] scan_order.tcl] }

# hold the spare flops
# The tree builder stops on a sink that is dont_touch, so the spares stage leaves its flops free and
# they are held from here on.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# trace a clock net back to its port
# Returns the port name, with "gated" in front when an integrated clock gate stands on the way.
proc clock_source {net} {
  set gated ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [string trim "$gated [$bterm getName]"] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated gated
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# hang the SRAMs on the register tree
# Each macro gets a buffer of its own, which stands beside the driver of a tree net above the leaves
# and drives the macro's clock pin over its own wire. The net and the buffer's size are chosen so
# that the macro's clock arrives with the mean of the registers at both corners, because a long
# wire that meets the mean at SS comes late at FF. Hung on leaf nets or on the nets that feed them,
# the macros came 30 to 100 ps after the registers and slowed those leaves by up to 27 ps.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# pad the clk root to a given latency
# A tree of fewer levels arrives earlier, and the chip is balanced to the mean arrival of the
# released layout at SS and at FF. Buffers on the root net delay every sink alike, the macros and the
# ring tree included. Each step tries every pad cell and keeps the one that brings the worse of the
# two corners nearest its target, and the padding ends when no cell brings it nearer.
set latency_targets [dict create ss [setting CTS_LATENCY_SS ""] ff [setting CTS_LATENCY_FF ""]]
proc latency_gap {} {
  global latency_targets
  tcl::mathfunc::max {*}[lmap corner {ss ff} { expr {abs([mean_clock_arrival clk $corner] - [dict get $latency_targets $corner])} }]
}
if {[dict get $latency_targets ss] ne "" && [dict get $latency_targets ff] ne ""} {
  set root_delays 0
  set gap [latency_gap]
  while {$root_delays < 8} {
    set best ""
    foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
      set buffer [insert_buffer -buffer_cell $cell -net clk -buffer_name clock_root_delay -net_name clock_root_delayed]
      estimate_parasitics -placement
      set trial [latency_gap]
      if {$trial < $gap - 0.5} {
        set gap $trial
        set best $cell
      }
      remove_buffers $buffer
      estimate_parasitics -placement
    }
    if {$best eq ""} break
    insert_buffer -buffer_cell $best -net clk -buffer_name clock_root_delay -net_name clock_root_delayed
    estimate_parasitics -placement
    incr root_delays
  }
  foreach corner {ss ff} {
    puts [format "Clock tree: %s clk arrives at %.1f ps behind %d root delay buffers, target %.1f ps" \
      [string toupper $corner] [mean_clock_arrival clk $corner] $root_delays [dict get $latency_targets $corner]]
  }
}

foreach corner $corners {
  dict set mean $corner [mean_clock_arrival clk $corner]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[clock_source $net] ne "clk"} continue
  set driver [driver_of $net]
  dict set leaf_drivers [$driver getName] $driver
}

set sram_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_choices {}
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
  set macro_pin [get_pins [$macro getName]/clk]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set nearest ""
  set nearest_distance 1e30
  foreach driver [dict values $leaf_drivers] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }

  # list the feeds above the leaves, up to the root
  # A feed drives buffers alone, because a buffer on a leaf net slows that leaf's registers.
  set feeds {}
  set driver $nearest
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    set driver [driver_of $net]
    if {!$leaf && $driver ne ""} { lappend feeds [list $net $driver] }
  }

  # try each feed and size
  set best {}
  set best_gap 1e30
  foreach feed $feeds {
    lassign $feed net driver
    lassign [$driver getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach master $sram_buffers {
      $pin connect $net
      set buffer [insert_buffer -buffer_cell $master -load_pins $macro_pin -location $location \
        -buffer_name sram_clock_buffer -net_name sram_clock]
      estimate_parasitics -placement
      set gap [tcl::mathfunc::max {*}[lmap corner $corners { expr {abs([clock_arrival $macro_pin $corner] - [dict get $mean $corner])} }]]
      if {$gap < $best_gap} {
        set best [list $net $master $location]
        set best_gap $gap
      }
      remove_buffers $buffer
      $pin disconnect
    }
  }
  if {![llength $best]} { error "Clock tree: no tree net above the leaves near [$macro getName]" }

  lassign $best net master location
  $pin connect $net
  set buffer [insert_buffer -buffer_cell $master -load_pins $macro_pin -location $location \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  dict set sram_choices [$macro getName] [list [get_full_name $buffer] $master [$net getName]]
}

# report the SRAM clocks
estimate_parasitics -placement
foreach corner $corners {
  set register_mean [mean_clock_arrival clk $corner]
  dict for {macro choice} $sram_choices {
    lassign $choice buffer master net
    puts [format "Clock tree: %s %s/clk behind %s (%s) on %s, %+.1f ps from the register mean" $corner $macro \
      $buffer $master $net [expr {[clock_arrival [get_pins $macro/clk] $corner] - $register_mean}]]
  }
}

# delay the ring tree
# Scan shift times both clocks together, and the ring node's command registers feed the SRAM inputs
# on clk. Buffers at the ring_clk root bring its mean arrival up to that of clk at SS. Without them,
# ring_clk came 106 ps early and shift hold failed at 554 endpoints at FF, against 111 with them.
set ring_delays 0
while {[mean_clock_arrival ring_clk ss] < [mean_clock_arrival clk ss] - 10} {
  if {[incr ring_delays] > 12} { error "Clock tree: ring_clk stays early after 12 delay buffers" }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net ring_clk -buffer_name ring_clock_delay -net_name ring_clock_delayed
  estimate_parasitics -placement
}
foreach corner $corners {
  puts [format "Clock tree: %s ring_clk arrives at %.1f ps behind %d delay buffers, clk at %.1f ps" [string toupper $corner] \
    [mean_clock_arrival ring_clk $corner] $ring_delays [mean_clock_arrival clk $corner]]
}

# follow the tree in the port budgets
read_modes
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_scenes "Clock tree: before repair"

# check the scan enable tree
# The placement's design repair gave scan_en a tree of buffers and inverter pairs. It must reach only
# scan and clock gate enables, through cells of its own and in its own polarity.
set scan_sinks 0
set scan_cells 0
set scan_levels 0
set level_nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $level_nets]} {
  incr scan_levels
  set next {}
  foreach entry $level_nets {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^(BUF|INV)} $master -> kind]} {
        incr scan_cells
        lappend next [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      } elseif {[regexp {^(SDFH|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted} {
        incr scan_sinks
      } else {
        error "Clock tree: scan_en reaches $pin, which is no scan enable of its polarity"
      }
    }
  }
  set level_nets $next
}
puts "Clock tree: scan_en drives $scan_sinks enables through $scan_cells buffers and inverters in [expr {$scan_levels - 1}] levels"

# repair slew and capacitance
puts "Clock tree: design repair"
repair_design

# repair setup and hold in both modes at SS and FF
# The hold margin covers the step from estimated to extracted wires. Setup repair keeps 10 ps
# further in hand for the same reason.
puts "Clock tree: setup and hold repair in both modes at SS and FF"
repair_timing -setup -setup_margin 10
set hold_margin [setting CTS_HOLD_MARGIN 10]
set port_margin [setting CTS_HOLD_PORT_MARGIN $hold_margin]
if {$port_margin > $hold_margin} { tighten_port_hold [expr {$port_margin - $hold_margin}] }
repair_timing -hold -hold_margin $hold_margin
if {$port_margin > $hold_margin} { loosen_port_hold }

# detailed placement
puts "Clock tree: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source [file join [file dirname [info script]] check_supply.tcl]

# report at SS and FF
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_scenes "Clock tree: after repair"
set port_skew [check_port_registers "Clock tree" 30]
if {$port_skew > 30} {
  error [format "Clock tree: a port register lies %.1f ps from its clock's mean arrival, over 30 ps" $port_skew]
}

write_db $build/cts.odb
write_def $build/cts.def
