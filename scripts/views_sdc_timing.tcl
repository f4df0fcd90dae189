# Worst slack of one mode and corner

# The grade's constraints of each mode: FUNC_SDC and SHIFT_SDC name them, and those of the 970 ps
# grade serve by default.
proc mode_sdc {mode} {
  set variable [string toupper $mode]_SDC
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
  return constraints/$mode.sdc
}

set source $::env(CHECK_SOURCE)
set mode $::env(CHECK_MODE)

if {$source eq "flow"} {

  # time the final database as the flow does, at both corners
  # The port budgets take their reference pins from the clock arrivals at both corners once the
  # parasitics are in, as when the views' constraints were written.
  set stage views
  set corners {ss ff}
  source [file join [file dirname [info script]] .. flow setup.tcl]
  set database $build/leakage.odb
  if {[info exists ::env(VIEWS_DB)]} { set database $::env(VIEWS_DB) }
  read_db $database
  set ::clock_tree_built 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_sdc [mode_sdc $mode]

} else {
  set corners [list $::env(VIEW_CORNER)]

  # read the hand-off netlist, parasitics and constraints with the kit's libraries alone
  set platform $::env(FLOW_HOME)/platforms/asap7
  set views $::env(VIEWS_DIR)
  set top $::env(DESIGN_TOP)
  set_thread_count $::env(FLOW_THREADS)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  set tag [string toupper [lindex $corners 0]]
  set libraries {}
  foreach flavor {RVT LVT SLVT} {
    lappend libraries \
      $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/$top.spef
  puts "Views check: reading $views/$mode.sdc"
  read_sdc $views/$mode.sdc
  puts "Views check: read $views/$mode.sdc"
}

# report the worst setup and hold path end of each corner
set out [open $::env(CHECK_OUT) w]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    if {[llength $corners] > 1} {
      set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    } else {
      set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {$ends eq ""} {
      error "no $check path in $mode at $corner"
    }
    set worst [lindex $ends 0]
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts $out [format "%s,%s,%s,%s,%.3f,%s" $source $mode $corner $check [get_property $worst slack] $endpoint]
    puts [format "Views check: %s %s %s worst %s slack %.2f ps at %s" $source $mode $corner $check \
      [get_property $worst slack] $endpoint]
  }
}
close $out
