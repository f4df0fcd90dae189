# Leakage recovery

# The TT corner is loaded for the leakage report alone. Its scenes time too, which only adds to the
# checks below, since TT is never the worst corner for setup and seldom for hold.
set stage leakage
set corners {ss ff tt}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $build/route.odb
set ::clock_tree_built 1
read_modes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set db [ord::get_db]
set block [ord::get_db_block]

# threshold census
# Tap, fill and decap cells exist in one flavor only or carry no logic, so they are left out, as the
# layout measurements leave them out.
set physical_only {^(TAPCELL|FILLER|DECAP)}
proc census {label} {
  global block physical_only
  set counts [dict create SL 0 L 0 R 0 other 0]
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $physical_only [$master getName]]} continue
    incr total
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
  }
  set shares {}
  foreach flavor {SL L R} {
    dict set shares $flavor [expr {100.0 * [dict get $counts $flavor] / $total}]
  }
  puts [format "Leakage: %s census of %d cells: SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%), other %d" \
    $label $total [dict get $counts SL] [dict get $shares SL] [dict get $counts L] [dict get $shares L] \
    [dict get $counts R] [dict get $shares R] [dict get $counts other]]
  return $shares
}

# standard-cell leakage at TT
# The macros have one typical view, so their leakage is the same at every corner and is left out.
proc cell_leakage {label} {
  with_output_to_variable text { report_power -scene tt -digits 4 }
  set leakage 0.0
  set groups 0
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
      set leakage [expr {$leakage + $value}]
      incr groups
    }
  }
  if {$groups != 3} { error "Leakage: the power report at TT has $groups of the 3 cell groups" }
  puts [format "Leakage: %s TT standard-cell leakage %.2f uW" $label [expr {$leakage * 1e6}]]
  return $leakage
}

# the worst setup and hold slack over the pins of a cell, in every scene
proc cell_slacks {cell} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $cell] {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {[string is double -strict $max]} { set setup [expr {min($setup, $max)}] }
    if {[string is double -strict $min]} { set hold [expr {min($hold, $min)}] }
  }
  list $setup $hold
}

puts "Leakage: before recovery"
set shares_before [census before]
set leakage_before [cell_leakage before]
report_scenes "Leakage: before"
set hold_start [sta::worst_slack -min]
set setup_start [sta::worst_slack -max]

# list the cells that may change flavor
# Cells that drive a clock net and the clock gates stay as they are, because a slower clock buffer
# moves the arrival at its flops and can break hold anywhere below it.
set next_flavor {SL L L R}
set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp $physical_only $name] || [string match ICG* $name]} continue
  if {![regexp {_ASAP7_75t_(SL|L)$} $name]} continue
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { set clock_driver 1 }
  }
  if {!$clock_driver} { lappend candidates $cell }
}
puts "Leakage: [llength $candidates] SLVT and LVT cells may change flavor"

# swap by slack
# Each pass moves every cell one flavor up whose setup slack exceeds the margin by the pass's guard
# and whose hold slack stays at the floor, then times again and puts back the cells of this pass that
# fell below either. A cell that was put back is not tried again. The guard falls from pass to pass,
# so cells with much slack go first and the tight paths see few changes at once.
# A configuration can set the setup margin, 15 ps by default.
set setup_margin [setting LEAKAGE_SETUP_MARGIN 15.0]
set hold_floor [expr {min($hold_start, 10.0)}]
set frozen [dict create]
set original [dict create]
foreach guard {200 100 60 30 15 5 0 0} {
  set swapped {}
  foreach cell $candidates {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $frozen [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base flavor]} continue
    lassign [cell_slacks $cell] setup hold
    if {$setup < $setup_margin + $guard || $hold < $hold_floor} continue
    set target [$db findMaster $base[dict get $next_flavor $flavor]]
    if {$target eq "NULL"} continue
    set previous [$inst getMaster]
    if {![$inst swapMaster $target]} continue
    lappend swapped [list $cell $previous]
  }

  # put back the cells that lost too much
  set restored 0
  while {1} {
    set kept {}
    set failing 0
    foreach entry $swapped {
      lassign $entry cell previous
      lassign [cell_slacks $cell] setup hold
      if {$setup < $setup_margin || $hold < $hold_floor} {
        set inst [sta::sta_to_db_inst $cell]
        $inst swapMaster $previous
        dict set frozen [$inst getName] 1
        incr failing
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
    incr restored $failing
    if {$failing == 0} break
  }
  foreach entry $swapped {
    lassign $entry cell previous
    set name [get_full_name $cell]
    if {![dict exists $original $name]} { dict set original $name [list $cell $previous] }
  }
  puts [format "Leakage: guard %d ps: %d cells swapped, %d put back, setup WNS %.1f ps, hold WNS %.1f ps" \
    $guard [expr {[llength $swapped] + $restored}] $restored [sta::worst_slack -max] [sta::worst_slack -min]]
}

# put back the swaps that slow an output edge near the slew limit
# The swaps are judged on slack alone, and a slower flavor also slows the edges that a cell drives. A
# swapped cell whose output edge comes within 20 ps of the libraries' 320 ps limit takes its flavor
# back, since the sign-off's extraction read up to 15 ps more slew than this stage's on the inverters
# before the SRAM data pins. A configuration turns this on, so that the released layouts stay as built.
set slow_edges 0
if {[setting LEAKAGE_SLEW_GUARD 0]} { dict for {name entry} $original {
  lassign $entry cell previous
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getMaster] eq $previous} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > 300.0} {
      $inst swapMaster $previous
      incr slow_edges
      break
    }
  }
} }
puts "Leakage: $slow_edges swaps put back for output edges over 300 ps"

# trim the clk latency at the top of the tree
# A configuration can give the mean clk arrival at SS that the chip is balanced to, on this stage's
# extraction. Where the tree arrives later, the buffers of the top levels of the clk tree, the root
# pad first, move to SLVT one level at a time, since SLVT shortens the slow corner more than the fast
# one. The flavors share their footprints, so the wires stay. A level that takes FF more than 4 ps
# under its own target is put back, and the trim ends there.
set trim_ss [setting LATENCY_TRIM_SS ""]
set trim_ff [setting LATENCY_TRIM_FF ""]
if {$trim_ss ne "" && $trim_ff ne ""} {
  set level_nets [list [[$block findBTerm clk] getNet]]
  set trimmed 0
  for {set level 0} {$level < 4 && [mean_clock_arrival clk ss] > $trim_ss + 2.0} {incr level} {
    set cells {}
    set next {}
    foreach net $level_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF\w+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base flavor]} continue
        lappend cells [list $inst [$inst getMaster] $base]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {![llength $cells]} break
    foreach entry $cells {
      lassign $entry inst previous base
      $inst swapMaster [$db findMaster ${base}SL]
    }
    if {[mean_clock_arrival clk ff] < $trim_ff - 4.0} {
      foreach entry $cells {
        lassign $entry inst previous base
        $inst swapMaster $previous
      }
      break
    }
    incr trimmed [llength $cells]
    set level_nets $next
  }
  puts [format "Leakage: clk latency trimmed by %d SLVT buffers at the top of the tree: SS %.1f ps (target %.1f), FF %.1f ps (target %.1f)" \
    $trimmed [mean_clock_arrival clk ss] $trim_ss [mean_clock_arrival clk ff] $trim_ff]
}

# report after recovery
puts "Leakage: after recovery"
set shares_after [census after]
set leakage_after [cell_leakage after]
puts [format "Leakage: TT standard-cell leakage from %.2f uW to %.2f uW (%.1f%% less)" \
  [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}] [expr {100.0 * (1 - $leakage_after / $leakage_before)}]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_scenes "Leakage: after"
check_port_registers "Leakage" 30

# judge the result
# Setup may end below the swap margin only where it started below it, and never below 10 ps at SS,
# or below its start where the routed layout started under 10 ps.
set setup_end [sta::worst_slack -max]
set hold_end [sta::worst_slack -min]
set problems {}
set setup_floor [expr {min(10.0, $setup_start - 0.5)}]
if {$setup_end < $setup_floor} { lappend problems [format "setup WNS %.1f ps is below %.1f ps" $setup_end $setup_floor] }
if {$hold_end < 0.0 || $hold_end < $hold_floor - 0.5} {
  lappend problems [format "hold WNS %.1f ps is below the floor of %.1f ps" $hold_end $hold_floor]
}
if {[dict get $shares_after SL] > 35.0} { lappend problems "SLVT share is over 35%" }
if {[dict get $shares_after R] < 30.0} { lappend problems "RVT share is under 30%" }
if {[llength $problems] > 0} { error "Leakage: [join $problems {, }]" }

# write the recovered layout
# The flavors share their footprints and pins, so the routing stays as it is. The layout is written
# after extraction because the extraction here leaves the wiring unchanged (a DEF written after it
# matched route.def).
file mkdir $build/final
write_db $build/leakage.odb
write_def $build/final/$top.def
write_verilog -remove_cells $filler_masters $build/final/$top.v
