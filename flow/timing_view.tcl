# Timing view of one corner

# The grade's constraints of each mode: FUNC_SDC and SHIFT_SDC name them, and those of the 970 ps
# grade serve by default.
proc mode_sdc {mode} {
  set variable [string toupper $mode]_SDC
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
  return constraints/$mode.sdc
}

set stage views
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

set database $build/leakage.odb
if {[info exists ::env(VIEWS_DB)]} { set database $::env(VIEWS_DB) }
read_db $database
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corner [lindex $corners 0]
set ::clock_tree_built 1

# read the functional constraints without drivers
# The view would count the clock port's driving cell into every arc, so set_driving_cell is made to
# do nothing while the constraints are read. The top's own drivers stand in its place there.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [mode_sdc func]
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

# time the layout with the parasitics of the hand-off views
read_spef $views/$top.spef
report_checks -path_delay min_max -digits 1
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $work/${top}_$corner.lib
puts "Views: $corner timing model in $work/${top}_$corner.lib"

# record the clock to output times without derates
# The model's output arcs leave out part of the delay of the wire from the last buffer to the port,
# up to 16 ps on the longest wires. These times let the next step put it back. The model's delay
# arcs carry no derate, so none is set here.
set_clock_uncertainty 0 [all_clocks]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells [lmap macro $macro_masters { string cat */ $macro }]]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells [lmap macro $macro_masters { string cat */ $macro }]]

set slew 40
set load 46.08
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

set out [open $work/${top}_${corner}_outputs.csv w]
puts $out "port,clock,side,edge,slew_ps,load_ff,arrival_ps"
foreach clock {clk ring_clk} {
  foreach port [all_outputs] {
    unset_output_delay -clock clk $port
    unset_output_delay -clock ring_clk $port
    set_output_delay 0 -clock $clock $port
  }
  foreach port [all_outputs] {
    foreach {side delay} {late max early min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -sort_by_slack] {
          if {[get_name [get_property $end startpoint_clock]] ne $clock} continue
          puts $out [format "%s,%s,%s,%s,%s,%s,%.3f" [get_full_name $port] $clock $side $edge $slew $load \
            [get_property $end arrival]]
          break
        }
      }
    }
  }
}
close $out
puts "Views: $corner clock to output times in $work/${top}_${corner}_outputs.csv"
