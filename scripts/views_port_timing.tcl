# Port timing of the final layout

# The grade's constraints of each mode: FUNC_SDC and SHIFT_SDC name them, and those of the 970 ps
# grade serve by default.
proc mode_sdc {mode} {
  set variable [string toupper $mode]_SDC
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
  return constraints/$mode.sdc
}

set stage views
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] .. flow setup.tcl]

set database $build/leakage.odb
if {[info exists ::env(VIEWS_DB)]} { set database $::env(VIEWS_DB) }
read_db $database
set views $::env(VIEWS_DIR)
set corner [lindex $corners 0]
set ::clock_tree_built 1

# read the constraints as the views were written
# The timing views are written with set_driving_cell ignored, so it is ignored here too.
rename set_driving_cell check_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [mode_sdc func]
rename set_driving_cell {}
rename check_set_driving_cell set_driving_cell

# take the parasitics of the hand-off views
read_spef $views/$top.spef

# leave the uncertainty to the top, as the view does
set_clock_uncertainty 0 [all_clocks]

# time the reset pins against their clocks
# The constraints bound each reset pin by a maximum delay that ignores the clock tree, while the view
# gives the recovery time at the first synchronizer stage against the clock pin.
unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n}]

set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk scan_en}} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}

# find the worst path end of one port and edge that the clock captures or launches
proc worst_end {side edge name delay clock} {
  set ends [find_timing_paths -${edge}_${side} [get_ports $name] -path_delay $delay -group_path_count 1 -sort_by_slack]
  foreach end $ends {
    if {[get_name [get_property $end startpoint_clock]] eq $clock
        && [get_name [get_property $end endpoint_clock]] eq $clock} {
      return $end
    }
  }
  return ""
}

# report the clock latency of one clock as early and late, rise then fall
proc clock_latency {clock} {
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
  set figures {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      lappend figures $early $late
    }
  }
  if {[llength $figures] != 4} {
    error "clock latency of $clock not read"
  }
  return $figures
}

set out [open $::env(CHECK_OUT) w]
puts $out "corner,slew_ps,load_ff,port,clock,figure,value_ps"

foreach condition $::env(CHECK_CONDITIONS) {
  lassign [split $condition /] slew load
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]

  foreach clock {clk ring_clk} {
    puts "Views check: $corner flat timing against $clock at $slew ps and $load fF"
    set period [get_property [get_clocks $clock] period]

    # count every port from the clock edge at its clock pin
    foreach name $inputs {
      unset_input_delay -clock clk [get_ports $name]
      unset_input_delay -clock ring_clk [get_ports $name]
      set_input_delay 0 -clock $clock [get_ports $name]
    }
    foreach name $outputs {
      unset_output_delay -clock clk [get_ports $name]
      unset_output_delay -clock ring_clk [get_ports $name]
      set_output_delay 0 -clock $clock [get_ports $name]
    }

    # record setup and hold at inputs, and clock to output
    # Setup is the arrival less the required time without the period, and hold the required time
    # less the arrival, as the view's constraint tables give them.
    foreach edge {rise fall} {
      foreach name $inputs {
        set late [worst_end from $edge $name max $clock]
        if {$late ne ""} {
          set value [expr {[get_property $late arrival] - [get_property $late required] + $period}]
          puts $out [format "%s,%s,%s,%s,%s,setup_%s,%.3f" $corner $slew $load $name $clock $edge $value]
        }
        set early [worst_end from $edge $name min $clock]
        if {$early ne ""} {
          set value [expr {[get_property $early required] - [get_property $early arrival]}]
          puts $out [format "%s,%s,%s,%s,%s,hold_%s,%.3f" $corner $slew $load $name $clock $edge $value]
        }
      }
      foreach name $outputs {
        set late [worst_end to $edge $name max $clock]
        if {$late ne ""} {
          puts $out [format "%s,%s,%s,%s,%s,output_late_%s,%.3f" $corner $slew $load $name $clock $edge \
            [get_property $late arrival]]
        }
        set early [worst_end to $edge $name min $clock]
        if {$early ne ""} {
          puts $out [format "%s,%s,%s,%s,%s,output_early_%s,%.3f" $corner $slew $load $name $clock $edge \
            [get_property $early arrival]]
        }
      }
    }

    # record the clock latency at the register clock pins
    lassign [clock_latency $clock] rise_early rise_late fall_early fall_late
    puts $out [format "%s,%s,%s,%s,%s,latency_early_rise,%.3f" $corner $slew $load $clock $clock $rise_early]
    puts $out [format "%s,%s,%s,%s,%s,latency_late_rise,%.3f" $corner $slew $load $clock $clock $rise_late]
    puts $out [format "%s,%s,%s,%s,%s,latency_early_fall,%.3f" $corner $slew $load $clock $clock $fall_early]
    puts $out [format "%s,%s,%s,%s,%s,latency_late_fall,%.3f" $corner $slew $load $clock $clock $fall_late]
  }
}
close $out
puts "Views check: $corner flat timing in $::env(CHECK_OUT)"
