# Stage reports

# The worst setup slack, the setup TNS and the worst hold slack of each scene, as a progress line each
proc report_scenes {stage} {
  foreach corner [lmap scene [get_scenes] { get_name $scene }] {
    set setup [find_timing_paths -path_delay max -scenes $corner -group_path_count 1 -sort_by_slack]
    set hold [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
    set failing [find_timing_paths -path_delay max -scenes $corner -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set tns 0.0
    foreach end $failing { set tns [expr {$tns + [get_property $end slack]}] }
    set wns [tcl::mathfunc::min {*}[lmap end $setup { get_property $end slack }]]
    set hold_wns [tcl::mathfunc::min {*}[lmap end $hold { get_property $end slack }]]
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps (%d endpoints), hold WNS %.1f ps" \
      $stage [string toupper $corner] $wns $tns [llength $failing] $hold_wns]
  }
}

# The clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Hold the registers on port paths to the mean arrival of their clock
# Clock gates and macros are no sinks of the tree, so they are left out as the mean leaves them out.
# Returns the worst offset in ps.
proc check_port_registers {stage limit} {
  set registers {}
  foreach inputs {{req_valid req_data[*]} {tick_valid tick_data[*]} quote_ready {scan_in[*]} {ring_in_valid ring_in_data[*]}} {
    foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set registers [get_full_name [[get_property $end endpoint] instance]] 1
    }
  }
  foreach outputs {req_ready {quote_valid quote_data[*]} {scan_out[*]} {ring_out_valid ring_out_data[*]}} {
    foreach end [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
      dict set registers [get_full_name [[get_property $end startpoint] instance]] 1
    }
  }
  set worst 0.0
  foreach clock {clk ring_clk} {
    foreach corner [lmap scene [get_scenes -modes func] { get_name $scene }] {
      set mean [mean_clock_arrival $clock $corner]
      set clock_worst 0.0
      set worst_register ""
      set count 0
      foreach name [dict keys $registers] {
        set inst [get_cells $name]
        if {[string match ICG* [get_property $inst ref_name]] || [string match fakeram* [get_property $inst ref_name]]} continue
        set pin [get_pins -of_objects $inst -filter "is_register_clock"]
        if {[lsearch -exact [lmap each [get_property $pin clocks] { get_name $each }] $clock] < 0} continue
        incr count
        set offset [expr {abs([clock_arrival $pin $corner] - $mean)}]
        if {$offset > $clock_worst} {
          set clock_worst $offset
          set worst_register $name
        }
      }
      puts [format "%s: %s %d port registers of %s within %.1f ps of the mean %.1f ps (limit %g), worst %s" \
        $stage [string toupper $corner] $count $clock $clock_worst $mean $limit $worst_register]
      set worst [expr {max($worst, $clock_worst)}]
    }
  }
  return $worst
}

# A stage setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Tighten the hold checks of the port paths and the lockup crossing by extra ps
# Ports, the heads and tails of the scan chains and the lockup crossing from ring_clk into clk keep a
# larger hold margin than the paths between registers, because their other end lies outside the
# layout or on another tree. The minimum port delays drop by the difference, and the shift mode's
# hold uncertainty from ring_clk into clk grows by it. read_modes and loosen_port_hold undo this.
proc tighten_port_hold {extra} {
  foreach mode {func shift} {
    set_mode $mode
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -min [expr {-$extra}] [get_ports {req_valid req_data[*] tick_valid tick_data[*] quote_ready scan_in[*]}]
    set_output_delay {*}$outside -min [expr {-$extra}] [get_ports {req_ready quote_valid quote_data[*] scan_out[*]}]
    set outside [at_mean_arrival ring_clk]
    set_input_delay {*}$outside -min [expr {-$extra}] [get_ports {ring_in_valid ring_in_data[*]}]
    set_output_delay {*}$outside -min [expr {-$extra}] [get_ports {ring_out_valid ring_out_data[*]}]
    if {$mode eq "shift"} {
      set_clock_uncertainty -hold -from [get_clocks ring_clk] -to [get_clocks clk] [expr {8 + $extra}]
    }
  }
  set_mode func
}

proc loosen_port_hold {} {
  set_mode shift
  set_clock_uncertainty -hold -from [get_clocks ring_clk] -to [get_clocks clk] 8
  read_modes
}

# Pad the hold endpoints that the repair left under the margin
# The repair leaves an endpoint where the buffers that it would add cost setup that it cannot win
# back, as on the path from scan_in[0] into the ring domain's first flop. Each such endpoint gets
# buffers in front of its pin, one at a time, as long as the paths through the new buffer keep the
# given setup slack. Cells under dont_touch, the spares, are passed by. Returns the count of buffers
# added.
proc mend_hold {margin setup_floor} {
  set added 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < 8} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    if {![llength $ends]} break
    set changed 0
    foreach end $ends {
      set pin [get_property $end endpoint]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      if {[$inst isDoNotTouch]} continue
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold_mend -net_name hold_mend]
      set through [find_timing_paths -path_delay max -through [get_pins -of_objects $buffer -filter "direction == output"] \
        -group_path_count 1]
      if {[llength $through] && [get_property [lindex $through 0] slack] < $setup_floor} {
        remove_buffers $buffer
        continue
      }
      incr added
      incr changed
    }
    if {!$changed} break
  }
  puts [format "Routing: %d buffers added in front of hold endpoints under %.1f ps, hold WNS %.1f ps" \
    $added $margin [sta::worst_slack -min]]
  return $added
}
