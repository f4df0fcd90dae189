# Layout measurements

# The grade's constraints of each mode: FUNC_SDC and SHIFT_SDC name them, and those of the 970 ps
# grade serve by default.
proc mode_sdc {mode} {
  set variable [string toupper $mode]_SDC
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
  return constraints/$mode.sdc
}

# inputs
proc stop {message} {
  puts "FAIL: $message"
  puts "0 passed, 1 failed"
  exit 1
}

proc need_file {variable description} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$description not given (set $variable)"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    stop "$description $path is missing"
  }
  return $path
}

set def_file [need_file MEASURE_DEF "layout DEF"]
if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set" }
set platform [file join $::env(FLOW_HOME) platforms asap7]
set sdc_file [mode_sdc func]
if {[info exists ::env(MEASURE_SDC)]} { set sdc_file $::env(MEASURE_SDC) }
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set chain_count 16
set slvt_limit 35.0
set rvt_limit 30.0

set verdicts {}
proc verdict {name ok detail} {
  lappend ::verdicts [list [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# read the layout
set_thread_count 4
puts "measure: reading $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area and utilization
# Tap, fill and decap cells count as placed area but are left out of the threshold census, because
# the kit has them in one flavor only.
set physical_only {^(TAPCELL|FILLER|DECAP)}
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set census [dict create SL 0 L 0 R 0 other 0]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp $physical_only $name]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
      dict incr census $flavor
    } else {
      dict incr census other
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  stop "the DEF has no core area"
}
set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
set cell_utilization [expr {100.0 * ($cell_area + $physical_area) / ($core_area - $macro_area)}]

# threshold census
if {$cell_count == 0} {
  stop "the DEF has no standard cells"
}
proc share {flavor} { expr {100.0 * [dict get $::census $flavor] / $::cell_count} }
verdict "SLVT share at most $slvt_limit%" [expr {[share SL] <= $slvt_limit}] [format %.1f%% [share SL]]
verdict "RVT share at least $rvt_limit%" [expr {[share R] >= $rvt_limit}] [format %.1f%% [share R]]
verdict "every cell has a threshold flavor" [expr {[dict get $census other] == 0}] \
  "[dict get $census other] without _SL, _L or _R"

# scan chains
# Each chain is followed from scan_in[i] through buffers, inverters and the lockup latch to the next
# scan input, until it reaches scan_out[i].
proc scan_stops {net port} {
  set stops {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} { lappend stops [list port $port] }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
        set next [[$inst findITerm Q] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      }
    }
  }
  return $stops
}

set lengths {}
set broken 0
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set error ""
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set error "no scan_in\[$chain\] net"
  } else {
    set net [$bterm getNet]
    while {1} {
      set stops [scan_stops $net $port]
      if {[llength $stops] != 1} {
        set error "after $length flops the path reaches [llength $stops] ends"
        break
      }
      lassign [lindex $stops 0] kind item
      if {$kind eq "port"} break
      incr length
      if {$length > 100000} {
        set error "loop"
        break
      }
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        set error "[$item getName] drives no net"
        break
      }
    }
  }
  if {$error ne ""} {
    puts "measure: chain $chain is broken: $error"
    incr broken
  }
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict "every chain runs from scan_in to scan_out" [expr {$broken == 0}] "$broken broken"
verdict "chain lengths differ by at most one" [expr {$broken == 0 && $longest - $shortest <= 1}] \
  "$shortest to $longest flops"
verdict "every scan flop is on a chain" [expr {$chained == $scan_flops}] "$chained of $scan_flops"

# clock trees
# The clock network is followed from the port through buffers, inverters and clock gates. A clock
# counts as having a tree once no net in it drives more than 64 sinks, which the placed netlist
# exceeds by far (every sink on the port net) and a built tree stays well under. Without a tree the
# latency and skew are not measured, and the table says so.
set clocks {clk ring_clk}
set largest_fanout 64
set built [dict create]
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stop "no $clock port net" }
  set pending [list [$bterm getNet]]
  set widest 0
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        incr sinks
        continue
      }
      if {$output ne "NULL"} { lappend pending $output }
    }
    set widest [expr {max($widest, $sinks)}]
  }
  dict set built $clock [expr {$widest <= $largest_fanout}]
  dict set widest_net $clock $widest
}

set clock_rows {}
if {[lsearch [dict values $built] 1] >= 0} {
  set spef [dict create ss [need_file MEASURE_SPEF_SS "SS parasitics"] ff [need_file MEASURE_SPEF_FF "FF parasitics"]]
  if {![file readable $sdc_file]} {
    stop "constraints $sdc_file are missing"
  }

  # read both corners
  define_corners ss ff
  foreach {corner name} {ss SS ff FF} {
    foreach flavor {RVT LVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor $name]
      }
    }
    # The macros have one typical view, which serves both corners.
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # Take the on-chip variation derates off, so that latency and skew are nominal at each corner.
  unset_timing_derate
  foreach corner {ss ff} {
    read_spef -corner $corner [dict get $spef $corner]
  }

  # latency and skew
  # The report is read back as text, because the timer gives no other access to the clock latency.
  # Each clock's rise-to-rise block gives the earliest and latest sink and their difference.
  foreach corner {ss ff} {
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    foreach clock $clocks {
      if {![dict get $built $clock]} continue
      set state start
      foreach line [split $text "\n"] {
        if {$state eq "start" && [string trim $line] eq "Clock $clock"} {
          set state clock
        } elseif {$state eq "clock" && [string trim $line] eq "rise -> rise"} {
          set state rise
        } elseif {$state eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> earliest latest]} {
          set state latency
        } elseif {$state eq "latency" && [regexp {^\s*([-0-9.]+) skew$} $line -> skew]} {
          set state done
          break
        }
      }
      if {$state ne "done"} {
        puts $text
        stop "no latency for $clock at [string toupper $corner]"
      }
      lappend clock_rows [list $clock $corner $earliest $latest $skew]
    }
  }

  # mean clk latency against a reference layout
  # A layout that takes another's place on the chip keeps its mean clk arrival within 5 ps of the
  # other's at each corner, because the chip is balanced to it.
  foreach corner {ss ff} {
    set mean [mean_clock_arrival clk $corner]
    dict set means $corner $mean
    set variable MEASURE_LATENCY_[string toupper $corner]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      set reference $::env($variable)
      verdict "mean clk latency at [string toupper $corner] within 5 ps of $reference ps" \
        [expr {abs($mean - $reference) <= 5.0}] [format "%.1f ps" $mean]
    }
  }
}

# table
puts ""
puts [format "%-34s %s" "measurement" "value"]
puts [format "%-34s %.1f um2" "core area" $core_area]
puts [format "%-34s %.1f um2" "macro area" $macro_area]
puts [format "%-34s %.1f um2" "standard-cell area" $cell_area]
puts [format "%-34s %.1f um2" "tap, fill and decap area" $physical_area]
puts [format "%-34s %.1f%%" "utilization of the core" $utilization]
puts [format "%-34s %.1f%%" "utilization outside the macros" $cell_utilization]
puts [format "%-34s %d" "standard cells (census)" $cell_count]
foreach {flavor label} {SL SLVT L LVT R RVT} {
  puts [format "%-34s %d (%.1f%%)" "$label cells" [dict get $census $flavor] [share $flavor]]
}
puts [format "%-34s %s" "scan chain lengths" [join $lengths " "]]
foreach clock $clocks {
  if {![dict get $built $clock]} {
    puts [format "%-34s %s" "$clock latency and skew" \
      "not measured, no clock tree (a net drives [dict get $widest_net $clock] sinks)"]
  }
}
foreach row $clock_rows {
  lassign $row clock corner earliest latest skew
  puts [format "%-34s %s to %s ps, skew %s ps" "$clock latency at [string toupper $corner]" $earliest $latest $skew]
}
if {[info exists means]} {
  dict for {corner mean} $means {
    puts [format "%-34s %.1f ps" "clk mean latency at [string toupper $corner]" $mean]
  }
}
puts ""

set failed 0
foreach entry $verdicts {
  lassign $entry result name detail
  puts "$result: $name ($detail)"
  if {$result eq "FAIL"} { incr failed }
}
puts "[expr {[llength $verdicts] - $failed}] passed, $failed failed"
if {$failed} { exit 1 }
