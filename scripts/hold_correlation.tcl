# Hold slack by parasitics

proc stop {message} {
  puts "Hold correlation: FAIL: $message"
  exit 1
}

proc required {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { stop "$variable is not set" }
  return $::env($variable)
}

set step [required HOLD_CORRELATION_STEP]
set database [required HOLD_CORRELATION_DB]
if {![file readable $database]} { stop "$database is missing" }

# The estimate step writes the routing stage's view of the wires as SPEF, with that stage's corners and
# modes loaded, so that the global router sees the clock nets and slacks that it saw there. The timing
# step then times one mode at one corner on one set of wires, as the sign-off does.
if {$step eq "estimate"} {
  set stage route
  set corners {ss ff}
} elseif {$step eq "timing"} {
  set stage hold_correlation
  set corners [list [required HOLD_CORRELATION_CORNER]]
} else {
  stop "HOLD_CORRELATION_STEP is $step, not estimate or timing"
}
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

puts "Hold correlation: reading $database"
read_db $database
set ::clock_tree_built 1
set block [ord::get_db_block]

if {$step eq "estimate"} {
  set out [required HOLD_CORRELATION_OUT]
  file mkdir $out
  read_modes

  # keep the ff scene's file of an estimate
  proc keep_scene_file {base} {
    if {![file exists ${base}_ff.spef]} { stop "the estimate wrote no ${base}_ff.spef" }
    file rename -force ${base}_ff.spef $base.spef
    file delete {*}[glob -nocomplain ${base}_*.spef]
  }

  # estimate from the routing guides of the database
  # The database keeps the guides of the routing stage's last global route, the one after its repairs.
  # The estimate is written once a scene, and the scenes' files are equal.
  estimate_parasitics -global_routing -spef_file $out/guides.spef
  keep_scene_file $out/guides
  puts "Hold correlation: estimate on the stored guides in $out/guides.spef"

  # route again and estimate
  # The detailed wires and guides are dropped in this session alone, because the global router
  # leaves every net with a wire as it is. The database on disk is never written.
  set dropped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
    $net clearGuides
  }
  puts "Hold correlation: dropped the wires of $dropped nets"

  # route with the routing stage's layers and adjustments
  set_routing_layers -signal M1-M7 -clock M4-M7
  set_global_routing_layer_adjustment M1 1.0
  set_global_routing_layer_adjustment M2-M3 0.4
  set_global_routing_layer_adjustment M4 0.05
  set_global_routing_layer_adjustment M5 0.15
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.15
  global_route -congestion_report_file $out/congestion.rpt -verbose
  estimate_parasitics -global_routing -spef_file $out/global.spef
  keep_scene_file $out/global
  puts "Hold correlation: estimate on a new global route in $out/global.spef"
  puts "Hold correlation: done"
  exit 0
}

set corner [lindex $corners 0]
set mode [required HOLD_CORRELATION_MODE]
set wires [required HOLD_CORRELATION_WIRES]
set sdc [required HOLD_CORRELATION_SDC]
set table_file [required HOLD_CORRELATION_TABLE]
foreach file [list $wires $sdc] {
  if {$file ne "extract" && ![file readable $file]} { stop "$file is missing" }
}
set lockup_pattern scan_lockup*

# read the wires, then the constraints
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# choose as they are read, so the wires must be in place first, as in the sign-off.
set_mode $mode
if {$wires eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  read_spef $wires
}
read_sdc $sdc
puts "Hold correlation: [string toupper $corner] $mode on [expr {$wires eq "extract" ? "extracted wires" : $wires}] with $sdc"
foreach clock {clk ring_clk} {
  set budget [at_mean_arrival $clock]
  if {[llength $budget] < 4} continue
  puts "Hold correlation: ports of $clock count from [get_full_name [lindex $budget 3]]"
}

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

# Classes by priority: the lockup latch, ports, crossings between clocks, macro inputs, scan hops,
# macro outputs, and the functional paths between registers
proc classify {end start_kind end_kind start_clock end_clock} {
  if {"lockup" in [list $start_kind $end_kind]} { return lockup }
  if {"port" in [list $start_kind $end_kind]} { return port }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return crossing }
  if {$end_kind eq "macro"} { return macro_input }
  if {[string match */SI $end]} { return scan }
  if {$start_kind eq "macro"} { return macro_output }
  return functional
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return "" }
  get_name $clock
}

# write the worst hold path of every endpoint
set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set table [open $table_file w]
puts $table [join {end start slack_ps start_kind end_kind start_clock end_clock class} \t]
set counts [dict create]
set worst ""
foreach path $ends {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set class [classify $end_name $start_kind $end_kind $start_clock $end_clock]
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  dict incr counts $class
  puts $table [join [list $end_name $start_name [format %.4f $slack] $start_kind $end_kind $start_clock $end_clock $class] \t]
}
close $table
dict for {class count} $counts { puts [format "Hold correlation: %-12s %6d endpoints" $class $count] }
puts [format "Hold correlation: %d endpoints, worst hold %.2f ps, in %s" [llength $ends] $worst $table_file]
puts "Hold correlation: done"
