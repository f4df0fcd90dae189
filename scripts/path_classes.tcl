# Worst setup paths by class
# Reads a stage's database of the flow (PATHS_DB) with the grade's flow constraints, and prints, for
# each class of the design's long paths, the number of failing endpoints, the worst slack and the
# worst path's start and end, with the cells of the worst path when PATHS_DETAIL is 1. Stages before
# the clock tree time ideal clocks, later ones propagated clocks, and routed ones extracted wires.

set stage paths
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

read_db $::env(PATHS_DB)
if {[info exists ::env(PATHS_TREE)] && $::env(PATHS_TREE)} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)

# time routed databases on extracted wires, the others on estimated ones
if {[info exists ::env(PATHS_EXTRACT)] && $::env(PATHS_EXTRACT)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# Classes by endpoint, by port for the port paths, and by a macro or read register as the start for
# the paths from the SRAMs. The first that matches takes the path.
set classes {
  request_in   {from {req_valid req_data[*]}}
  request_out  {to {req_ready}}
  tick_in      {from {tick_valid tick_data[*]}}
  quote_in     {from {quote_ready}}
  quote_out    {to {quote_valid quote_data[*]}}
  sram_read    {from_memory {u_terms.rdata* u_bench.rdata*}}
  lane_loop    {end {lanes\[*u_lane.*}}
  reciprocal   {end {u_recip.*}}
  accrual      {end {u_accrual.*}}
  tick_solver  {end {u_solver.*}}
  dispatcher   {end {u_dispatch.*}}
  request_store {end {u_store.*}}
  intake       {end {u_intake.*}}
  quote_output {end {u_quote.*}}
  other        {end {*}}
}

set failing [find_timing_paths -path_delay max -slack_max $::env(PATHS_SLACK) -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set worst {}
set count {}
foreach path $failing {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_ref [get_property [[get_property $path startpoint] instance] ref_name]
  set class ""
  foreach {name rule} $classes {
    lassign $rule kind pattern
    switch $kind {
      from { foreach p $pattern { if {[string match $p $start]} { set class $name } } }
      to { foreach p $pattern { if {[string match $p $end]} { set class $name } } }
      from_memory {
        if {[string match fakeram* $start_ref]} { set class $name }
        foreach p $pattern { if {[string match $p $start]} { set class $name } }
      }
      end { if {[string match $pattern $end]} { set class $name } }
    }
    if {$class ne ""} break
  }
  dict incr count $class
  if {![dict exists $worst $class]} { dict set worst $class $path }
}
puts [format "Paths: %d endpoints at or under %s ps" [llength $failing] $::env(PATHS_SLACK)]
foreach {name rule} $classes {
  if {![dict exists $worst $name]} {
    puts [format "Paths: %-13s none" $name]
    continue
  }
  set path [dict get $worst $name]
  puts [format "Paths: %-13s %5d endpoints, worst %7.1f ps, from %s to %s" $name [dict get $count $name] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {[info exists ::env(PATHS_DETAIL)] && $::env(PATHS_DETAIL)} {
  foreach {name rule} $classes {
    if {![dict exists $worst $name]} continue
    set path [dict get $worst $name]
    puts "Paths: worst path of $name"
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max \
      -fields {fanout cap slew} -digits 1
  }
}
