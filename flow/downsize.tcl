# Downsizing off the critical paths

# Each pass moves every cell one size down whose setup slack exceeds the margin by the pass's guard,
# then times again and puts back the cells of this pass that fell below the margin. A cell that was
# put back is not tried again. Only sizes of the same function and flavor that the flow may use are
# taken, and cells on clock nets, clock gates, registers, ties, spares and the port buffers stay, as
# do drivers of more than eight pins, whose slew the extraction reads well over the estimate.

# list the smaller sizes of each master
set downsize_db [ord::get_db]
set usable_sizes [dict create]
foreach lib [$downsize_db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z0-9a-z]+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size fast flavor]} continue
    if {[regexp {x1p|xp} $name]} continue
    dict lappend usable_sizes "$base $flavor" [list [expr {[$master getWidth] * [$master getHeight]}] $name]
  }
}

proc smaller_master {name} {
  global usable_sizes downsize_db
  if {![regexp {^([A-Z0-9a-z]+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size fast flavor]} { return "" }
  if {![dict exists $usable_sizes "$base $flavor"]} { return "" }
  set current [$downsize_db findMaster $name]
  set area [expr {[$current getWidth] * [$current getHeight]}]
  set best ""
  set best_area 0
  foreach entry [dict get $usable_sizes "$base $flavor"] {
    lassign $entry other_area other
    if {$other_area < $area && $other_area > $best_area} {
      set best $other
      set best_area $other_area
    }
  }
  return $best
}

proc worst_setup {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# list the candidates
set downsize_candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(TAPCELL|FILLER|DECAP|TIE|ICG|SDF|DFF|DLL)} $name]} continue
  if {[regexp {^(input|output|spare_|clkbuf|clock_root|ring_clock|sram_clock)} [$inst getName]]} continue
  set clock_driver 0
  set fanout 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[$net getSigType] eq "CLOCK"} { set clock_driver 1 }
    set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
  }
  if {$clock_driver || $fanout > 8 || [smaller_master $name] eq ""} continue
  lappend downsize_candidates $cell
}
puts "Routing: [llength $downsize_candidates] cells may be sized down"

# size down by slack
set downsize_margin [setting POWER_RECOVERY_MARGIN 15.0]
set downsize_frozen [dict create]
set downsize_total 0
foreach guard {120 60 30 15 5} {
  set swapped {}
  foreach cell $downsize_candidates {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $downsize_frozen [$inst getName]]} continue
    set target [smaller_master [[$inst getMaster] getName]]
    if {$target eq "" || [worst_setup $cell] < $downsize_margin + $guard} continue
    set previous [$inst getMaster]
    if {![$inst swapMaster [$downsize_db findMaster $target]]} continue
    lappend swapped [list $cell $previous]
  }

  # put back the cells that lost too much
  set restored 0
  while {1} {
    set kept {}
    set failing 0
    foreach entry $swapped {
      lassign $entry cell previous
      if {[worst_setup $cell] < $downsize_margin} {
        set inst [sta::sta_to_db_inst $cell]
        $inst swapMaster $previous
        dict set downsize_frozen [$inst getName] 1
        incr failing
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
    incr restored $failing
    if {$failing == 0} break
  }
  incr downsize_total [llength $swapped]
  puts [format "Routing: downsizing guard %d ps: %d cells sized down, %d put back, setup WNS %.1f ps" \
    $guard [llength $swapped] $restored [sta::worst_slack -max]]
}
puts "Routing: $downsize_total cells sized down in all"
