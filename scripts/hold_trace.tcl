# Hold buffer trace

set stage hold_trace
set corner ff
if {[info exists ::env(HOLD_TRACE_CORNER)] && $::env(HOLD_TRACE_CORNER) ne ""} {
  set corner $::env(HOLD_TRACE_CORNER)
}
set corners [list $corner]
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

proc stop {message} {
  puts "Hold trace: FAIL: $message"
  exit 1
}
foreach variable {HOLD_TRACE_DB HOLD_TRACE_SPEF HOLD_TRACE_OUT HOLD_TRACE_HOPS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { stop "$variable is not set" }
}
foreach variable {HOLD_TRACE_DB HOLD_TRACE_SPEF} {
  if {![file readable $::env($variable)]} { stop "$::env($variable) is missing" }
}
set lockup_pattern scan_lockup*
set synchronizer_pattern {*_sync.* u_reset_*}
if {[info exists ::env(HOLD_TRACE_SYNCHRONIZERS)] && $::env(HOLD_TRACE_SYNCHRONIZERS) ne ""} {
  set synchronizer_pattern $::env(HOLD_TRACE_SYNCHRONIZERS)
}

# read the layout and both modes at one corner
# read_modes adds the shift mode only beside a second corner, so the shift scene is defined here for
# the one corner. Its parasitics serve both scenes.
puts "Hold trace: reading $::env(HOLD_TRACE_DB)"
read_db $::env(HOLD_TRACE_DB)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
set_mode shift
read_sdc $::env(FLOW_SHIFT_SDC)
define_scene shift_$corner -mode shift -liberty [dict get $liberty_files $corner]
set_mode func
read_spef $::env(HOLD_TRACE_SPEF)
set scenes [list $corner shift_$corner]
puts "Hold trace: scenes $scenes on $::env(HOLD_TRACE_SPEF)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match $::lockup_pattern [$inst getName]]} { return lockup }
  if {[regexp {^(DFF|SDF|ASYNC)} $name]} { return register }
  if {[regexp {^(DHL|DLL)} $name]} { return latch }
  if {[string match ICG* $name]} { return gate }
  if {[string match TIE* $name]} { return tie }
  return logic
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The driver of a net behind any buffers and inverters, with the hold buffers passed
proc trace_back {net} {
  set passed 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] "" $passed] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none "" "" $passed] }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list [kind_of $inst] "[plain [$inst getName]]/[[$driver getMTerm] getName]" $inst $passed]
    }
    if {[string match hold* [$inst getName]]} { incr passed }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" "" $passed]
}

# The sink pins of a net beyond any buffers and inverters
proc trace_forward {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
        continue
      }
      lappend sinks [list [kind_of $inst] "[plain [$inst getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# clock arrivals, midway between early and late, cached by pin
proc arrival_at {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $name]} {
    if {[catch { clock_arrival $pin $::corner } time]} { set time "" }
    dict set ::arrivals $name $time
  }
  dict get $::arrivals $name
}
set arrivals [dict create]

proc pin_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set inst [get_property $pin instance]
  set cell [get_property $inst ref_name]
  if {$cell in $::macro_masters} { return macro }
  if {[string match $::lockup_pattern [get_full_name $inst]]} { return lockup }
  if {[regexp {^(DFF|SDF|ASYNC)} $cell]} { return register }
  if {[regexp {^(DHL|DLL)} $cell]} { return latch }
  if {[string match ICG* $cell]} { return gate }
  return logic
}

proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} { return "" }
  lindex [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock"] 0
}

# The drivers of a register's clock, from its leaf buffer up to the port, cached by net
proc clock_chain {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {} }
  set name [get_full_name $net]
  if {[dict exists $::chains $name]} { return [dict get $::chains $name] }
  set chain {}
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver ne ""} {
    set cell [get_property [get_property $driver instance] ref_name]
    set input ""
    if {[regexp {^(BUF|HB|INV)} $cell]} {
      set input [get_pins -quiet [get_full_name [get_property $driver instance]]/A]
    } elseif {[string match ICG* $cell]} {
      set input [get_pins -quiet [get_full_name [get_property $driver instance]]/CLK]
    }
    set chain [list $driver]
    if {$input ne ""} { set chain [concat $chain [clock_chain $input]] }
  }
  dict set ::chains $name $chain
  return $chain
}
set chains [dict create]

# The clock path that launch and capture do not share, where the derates of the constraints take
# hold margin that the midway skew does not show
proc unshared {launch_pin capture_pin launch capture} {
  if {$launch_pin eq "" || $capture_pin eq "" || $launch eq "" || $capture eq ""} { return [list "" ""] }
  set launch_chain [lmap pin [clock_chain $launch_pin] { get_full_name $pin }]
  set capture_chain [clock_chain $capture_pin]
  set shared_leaf 0
  if {[llength $capture_chain] && [get_full_name [lindex $capture_chain 0]] eq [lindex $launch_chain 0]} {
    set shared_leaf 1
  }
  foreach pin $capture_chain {
    if {[get_full_name $pin] in $launch_chain} {
      set common [arrival_at $pin]
      if {$common eq ""} break
      return [list [expr {$launch + $capture - 2 * $common}] $shared_leaf]
    }
  }
  list [expr {$launch + $capture}] $shared_leaf
}

# How the launch and capture clocks part: on one leaf, behind one gate, two gates, or with ungated sinks
proc gate_above {pin} {
  foreach driver [clock_chain $pin] {
    if {[string match ICG* [get_property [get_property $driver instance] ref_name]]} {
      return [get_full_name [get_property $driver instance]]
    }
  }
  return ""
}

proc parting {launch_pin capture_pin shared_leaf} {
  if {$launch_pin eq "" || $capture_pin eq ""} { return "" }
  if {$shared_leaf eq "1"} { return leaf }
  set launch_gate [gate_above $launch_pin]
  set capture_gate [gate_above $capture_pin]
  if {$launch_gate ne "" && $launch_gate eq $capture_gate} { return gate }
  if {$launch_gate ne "" && $capture_gate ne ""} { return gates }
  if {$launch_gate eq "" && $capture_gate eq ""} { return ungated }
  return mixed
}

# The ports launch and capture at their clock's mean arrival, as the port budgets count from it.
set means [dict create]
foreach clock {clk ring_clk} {
  if {[catch { mean_clock_arrival $clock $corner } mean]} { set mean "" }
  dict set means $clock $mean
}

# The worst hold path of the scenes that pass a pin, with its launch and capture arrivals
proc worst_path {args} {
  set worst ""
  set worst_scene ""
  foreach scene $::scenes {
    foreach path [find_timing_paths {*}$args -path_delay min -scenes $scene] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
        set worst_scene $scene
      }
    }
  }
  if {$worst eq ""} { return {} }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set start_clock [get_name [get_property $worst startpoint_clock]]
  set end_clock [get_name [get_property $worst endpoint_clock]]
  set launch_pin [clock_pin_of $start]
  set launch [expr {$launch_pin eq "" ? [dict get $::means $start_clock] : [arrival_at $launch_pin]}]
  set capture_pin [clock_pin_of $end]
  set capture [expr {$capture_pin eq "" ? [dict get $::means $end_clock] : [arrival_at $capture_pin]}]
  set skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}]
  lassign [unshared $launch_pin $capture_pin $launch $capture] unshared shared_leaf
  set parting [parting $launch_pin $capture_pin $shared_leaf]

  # sum the hold buffers' delays on the path
  set padding 0.0
  set padded 0
  set previous ""
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string match hold*/Y $name] && $previous ne ""} {
      set padding [expr {$padding + [get_property $point arrival] - $previous}]
      incr padded
    }
    set previous [expr {[string match hold*/A $name] ? [get_property $point arrival] : ""}]
  }
  dict create scene $worst_scene slack [get_property $worst slack] start [get_full_name $start] \
    end [get_full_name $end] start_kind [pin_kind $start] end_kind [pin_kind $end] start_clock $start_clock \
    end_clock $end_clock launch $launch capture $capture skew $skew unshared $unshared shared_leaf $shared_leaf \
    parting $parting padding $padding padded $padded
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Classes by priority: the lockup latch, ports, crossings, macro inputs, scan shift, functional
# The worst path decides where it reaches beyond the buffer's own net, and the traced net otherwise.
proc classify {driver_kind sinks path} {
  set ends [lmap sink $sinks { lindex $sink 0 }]
  set names [lmap sink $sinks { lindex $sink 1 }]
  set starts [list $driver_kind]
  if {[dict size $path]} {
    lappend starts [dict get $path start_kind]
    lappend ends [dict get $path end_kind]
    lappend names [dict get $path end]
  }
  set kinds [concat $starts $ends]
  if {"lockup" in $kinds} { return lockup }
  if {"port" in $kinds} { return port }
  if {[dict size $path]} {
    if {[dict get $path start_clock] ne [dict get $path end_clock]} { return crossing }
    foreach end [list [dict get $path start] [dict get $path end]] {
      if {[matches $end $::synchronizer_pattern]} { return crossing }
    }
  }
  if {"macro" in $ends} { return macro_input }
  foreach name $names {
    if {[string match */SI $name]} { return scan }
  }
  if {"macro" in $starts} { return macro_output }
  return functional
}

proc field {path key} {
  if {![dict size $path]} { return "" }
  set value [dict get $path $key]
  if {[string is integer -strict $value]} { return $value }
  if {[string is double -strict $value]} { return [format %.2f $value] }
  return $value
}

# trace every hold buffer
set holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend holds $inst }
}
puts "Hold trace: [llength $holds] hold buffers"
set table [open $::env(HOLD_TRACE_OUT) w]
puts $table [join {buffer cell area_um2 x_um y_um class driver_kind driver sinks sink_pins scene slack_ps start end
  start_kind end_kind start_clock end_clock launch_ps capture_ps skew_ps unshared_ps shared_leaf parting padding_ps
  padded} \t]
set counts [dict create]
set done 0
foreach inst $holds {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [centre $inst] x y
  lassign [trace_back [[$inst findITerm A] getNet]] driver_kind driver
  set sinks [trace_forward [[$inst findITerm Y] getNet]]
  set path [worst_path -through [get_pins [$inst getName]/Y]]
  set class [classify $driver_kind $sinks $path]
  dict incr counts $class
  set row [list [$inst getName] [$master getName] [format %.4f $area] [format %.3f $x] [format %.3f $y] $class \
    $driver_kind $driver [llength $sinks] [join [lrange [lmap sink $sinks { lindex $sink 1 }] 0 3] " "]]
  foreach key {scene slack start end start_kind end_kind start_clock end_clock launch capture skew unshared shared_leaf
               parting padding padded} {
    lappend row [field $path $key]
  }
  puts $table [join $row \t]
  if {[incr done] % 2000 == 0} { puts "Hold trace: $done of [llength $holds] traced" }
}
close $table
dict for {class count} $counts { puts [format "Hold trace: %-13s %5d buffers" $class $count] }

# trace every scan hop
# Each scan input is followed back through buffers and inverters to the flop, latch or port that drives it.
set hops [open $::env(HOLD_TRACE_HOPS) w]
puts $hops [join {flop driver_kind driver length_um hold_buffers slack_ps skew_ps unshared_ps shared_leaf parting
  padding_ps} \t]
set count 0
set padded_hops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  lassign [trace_back [$si getNet]] driver_kind driver driver_inst passed
  set length ""
  if {$driver_inst ne ""} {
    lassign [centre $inst] x y
    lassign [centre $driver_inst] from_x from_y
    set length [format %.3f [expr {abs($x - $from_x) + abs($y - $from_y)}]]
  }
  set path [worst_path -to [get_pins [$inst getName]/SI]]
  set row [list [plain [$inst getName]] $driver_kind $driver $length $passed]
  foreach key {slack skew unshared shared_leaf parting padding} {
    lappend row [field $path $key]
  }
  puts $hops [join $row \t]
  incr count
  if {$passed} { incr padded_hops }
}
close $hops
puts "Hold trace: $count scan hops, $padded_hops with hold buffers"
puts "Hold trace: done"
