# Scan order

# The chains are stitched again once the clock trees stand, so that flops of one clock leaf net follow
# each other and most shift hops see next to no skew. The rules of the scan stitch still hold: the
# ring_clk flops and the lockup latch open chain 0, chain lengths differ by one flop at most, and no
# chain ends on a synchronizer first stage.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set async_ports {rst_n ring_rst_n}

# trace a net back through buffers, inverters and clock gates to its source
proc signal_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {none {}}
}

# sort the flops by clock
set ring_flops {}
set main_flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [signal_source [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || $clock ni {clk ring_clk}} {
    error "Scan order: [$inst getName] is clocked by $kind $clock, not by clk or ring_clk"
  }
  dict set domain [$inst getName] $clock
  if {$clock eq "ring_clk"} { lappend ring_flops $inst } else { lappend main_flops $inst }
}
set scan_flops [concat $ring_flops $main_flops]

# find the first synchronizer stages
# A first stage takes its data, through buffers and inverters alone, from a flop of the other clock
# or from an asynchronous reset pin.
set first_stages [dict create]
foreach inst $scan_flops {
  lassign [signal_source [[$inst findITerm D] getNet]] kind origin
  if {$kind eq "port" && $origin in $async_ports} {
    dict set first_stages [$inst getName] 1
  } elseif {$kind eq "inst" && [dict exists $domain [$origin getName]] &&
            [dict get $domain [$origin getName]] ne [dict get $domain [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}

# walk a scan input back to the flop, latch or port that feeds it
# Returns the kind and object of the feed and the buffers and inverters passed on the way.
proc scan_feed {net} {
  set cells {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $cells] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list flop $inst $cells] }
    if {[regexp {^(DLL|DHL)} $master]} { return [list latch $inst $cells] }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list none {} $cells]
}

# follow the chains from scan_in to scan_out
# Returns the chains as lists of flops, with the lockup latch in place, and the buffers and inverters
# on the way between them.
proc trace_chains {block flops chain_count} {
  set feeds [dict create]
  set passed {}
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    lassign [scan_feed $net] kind source cells
    lappend passed {*}$cells
    set link [list $inst]
    if {$kind eq "latch"} {
      set link [list $source $inst]
      lassign [scan_feed [[$source findITerm D] getNet]] kind source cells
      lappend passed {*}$cells
    }
    switch $kind {
      port { set key $source }
      flop { set key [$source getName] }
      default { error "Scan order: the scan input of [$inst getName] is fed by no flop or port" }
    }
    if {[dict exists $feeds $key]} {
      error "Scan order: $key feeds the scan inputs of [[lindex [dict get $feeds $key] end] getName] and [$inst getName]"
    }
    dict set feeds $key $link
  }

  set chains {}
  set chained 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set key "scan_in\[$chain\]"
    while {[dict exists $feeds $key]} {
      set link [dict get $feeds $key]
      lappend members {*}$link
      set key [[lindex $link end] getName]
      if {[llength $members] > [llength $flops] + 1} { error "Scan order: chain $chain loops" }
    }
    if {![llength $members]} { error "Scan order: scan_in\[$chain\] feeds no flop" }
    lassign [scan_feed [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind source cells
    if {$kind ne "flop" || $source ne [lindex $members end]} {
      error "Scan order: chain $chain does not end on scan_out\[$chain\]"
    }
    lappend passed {*}$cells
    lappend chains $members
    incr chained [llength [lsearch -all -glob [lmap inst $members { [$inst getMaster] getName }] SDFH*]]
  }
  if {$chained != [llength $flops]} {
    error "Scan order: $chained of [llength $flops] scan flops are on the chains"
  }
  return [list $chains $passed]
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# find the ends of each chain
# Every scan_in port drives a port buffer, and every scan_out port is driven by one. The chain starts
# on the net behind the first and ends on the net in front of the second.
set head_nets {}
set tail_nets {}
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { error "Scan order: scan_in\[$chain\] drives [llength $loads] pins" }
  set head [[lindex $loads 0] getInst]
  if {[regexp {^(BUF|HB)} [[$head getMaster] getName]]} { set net [[$head findITerm Y] getNet] }
  lappend head_nets $net

  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set tail [$iterm getInst] }
  }
  if {$tail eq ""} { error "Scan order: scan_out\[$chain\] has no driver" }
  if {![string match scan_out_buffer_* [$tail getName]]} { set net [[$tail findITerm A] getNet] }
  set driver ""
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] } else { incr loads }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [$driver getName]] || $loads != 1} {
    error "Scan order: the net in front of scan_out\[$chain\] is not driven by a buffer of its own"
  }
  lappend tail_nets $net
  lappend ends [list [center_of $head] [center_of $tail]]
}

# count the hops between flops of one leaf net, and the scan wire from port buffer to port buffer
proc chain_figures {chains ends} {
  set hops 0
  set same 0
  set wire 0
  foreach members $chains end $ends {
    lassign $end from to
    set previous ""
    foreach inst $members {
      set point [center_of $inst]
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $from 0]) + abs([lindex $point 1] - [lindex $from 1])}]
      set from $point
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {$previous ne ""} {
        incr hops
        if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr same }
      }
      set previous $inst
    }
    set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  list $hops $same $wire
}

# read the present chains
lassign [trace_chains $block $scan_flops $chain_count] old_chains old_cells
set lockup ""
foreach members $old_chains {
  foreach inst $members {
    if {![regexp {^(DLL|DHL)} [[$inst getMaster] getName]]} continue
    if {$lockup ne "" || $members ne [lindex $old_chains 0]} {
      error "Scan order: the chains hold latches besides the lockup of chain 0"
    }
    set lockup $inst
  }
}
if {$lockup eq ""} { error "Scan order: chain 0 has no lockup latch" }
set dbu [$block getDbUnitsPerMicron]
lassign [chain_figures $old_chains $ends] hops old_same old_wire
puts [format "Scan order: before, %d of %d hops within one leaf net (%.1f%%), scan wire %.0f um" \
  $old_same $hops [expr {100.0 * $old_same / $hops}] [expr {$old_wire / double($dbu)}]]

# order flops along their leaf nets
# Leaf groups follow each other nearest first, by the distance from the last flop placed to their
# centroids. Inside a group the path enters at the flop nearest the last one, takes the nearest flop
# left each time and is then shortened by reversing stretches of it (2-opt).
proc leaf_tour {flops start} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[center_of $inst]]
  }
  set centers [dict create]
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    dict set centers $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  set order {}
  lassign $start at_x at_y
  while {[dict size $centers]} {
    set best ""
    set best_distance ""
    dict for {leaf center} $centers {
      lassign $center x y
      set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    dict unset centers $best

    # nearest flop first
    set left [dict get $groups $best]
    set path [list [list {} $at_x $at_y]]
    while {[llength $left]} {
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach entry $left {
        lassign $entry inst x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lappend path [lindex $left $nearest]
      lassign [lindex $left $nearest] inst at_x at_y
      set left [lreplace $left $nearest $nearest]
    }

    # reverse stretches that shorten the path
    # The entry point stays first and the end is free.
    set last [expr {[llength $path] - 1}]
    set improved 1
    while {$improved} {
      set improved 0
      for {set i 1} {$i < $last} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] a ax ay
        lassign [lindex $path $i] b bx by
        set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
        for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
          lassign [lindex $path $j] c cx cy
          set gain [expr {$ab - abs($ax - $cx) - abs($ay - $cy)}]
          if {$j < $last} {
            lassign [lindex $path [expr {$j + 1}]] d dx dy
            set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
          }
          if {$gain > 0} {
            set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
            set improved 1
            lassign [lindex $path $i] b bx by
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          }
        }
      }
    }
    foreach entry [lrange $path 1 end] { lappend order [lindex $entry 0] }
    lassign [lindex $path end] inst at_x at_y
  }
  return $order
}

# keep first stages off the end of a run of flops
# The last flop drives scan_out or the lockup latch, so the nearest flop that is not a first stage
# trades places with it.
proc end_off_first_stage {members first_stages} {
  set last [expr {[llength $members] - 1}]
  for {set swap $last} {$swap > 0 && [dict exists $first_stages [[lindex $members $swap] getName]]} {incr swap -1} {}
  if {$swap != $last} {
    set moved [lindex $members $swap]
    set members [lreplace $members $swap $swap [lindex $members $last]]
    lset members $last $moved
  }
  return $members
}

# order the ring flops from scan_in[0] and the clk flops from the lockup on
set ring_order [end_off_first_stage [leaf_tour $ring_flops [lindex $ends 0 0]] $first_stages]
set main_order [leaf_tour $main_flops [center_of [lindex $ring_order end]]]

set total [llength $scan_flops]
set shortest [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
if {[llength $ring_order] > $shortest} {
  error "Scan order: [llength $ring_order] ring_clk flops do not fit one chain of $shortest"
}

# cut the chains
set new_chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$shortest + ($chain < $longer ? 1 : 0)}]
  if {$chain == 0} {
    set take [expr {$length - [llength $ring_order]}]
    set members [concat $ring_order [lrange $main_order 0 [expr {$take - 1}]]]
    set next $take
  } else {
    set members [lrange $main_order $next [expr {$next + $length - 1}]]
    incr next $length
  }
  lappend new_chains [end_off_first_stage $members $first_stages]
}

# check the new chains
set seen [dict create]
foreach members $new_chains {
  foreach inst $members { dict incr seen [$inst getName] }
}
if {[dict size $seen] != $total || [llength [concat {*}$new_chains]] != $total} {
  error "Scan order: the new chains hold [dict size $seen] of $total scan flops"
}
set lengths [lmap members $new_chains { llength $members }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "Scan order: the new chains are $lengths flops long"
}
foreach inst [lrange [lindex $new_chains 0] 0 [expr {[llength $ring_order] - 1}]] {
  if {[dict get $domain [$inst getName]] ne "ring_clk"} { error "Scan order: chain 0 does not open with the ring_clk flops" }
}
foreach members $new_chains {
  if {[dict exists $first_stages [[lindex $members end] getName]]} {
    error "Scan order: a chain ends on the first stage [[lindex $members end] getName]"
  }
}

# free the held flops
# The spare flops are dont_touch from the clock tree on, which bars every change to their pins.
set held {}
foreach inst [concat $scan_flops [list $lockup]] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

# cut the old links
# The buffers and inverters of the old scan paths lose their loads here, and those left without
# any are removed once the new links stand.
set dropped [dict create]
foreach inst $old_cells { dict set dropped [$inst getName] $inst }
foreach inst $scan_flops {
  [$inst findITerm SI] disconnect
}
[$lockup findITerm D] disconnect
set removed 0
foreach net $tail_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
}

# join a pin to the net on an output pin, making the net if there is none
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitch flop to flop, with the lockup latch where chain 0 leaves ring_clk
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $new_chains $chain]
  [[lindex $members 0] findITerm SI] connect [lindex $head_nets $chain]
  set previous [lindex $members 0]
  foreach inst [lrange $members 1 end] {
    set from_net [output_net $block [$previous findITerm QN] scan_chain_${chain}_[$previous getId]]
    if {[dict get $domain [$previous getName]] ne [dict get $domain [$inst getName]]} {
      [$lockup findITerm CLK] disconnect
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $from_net
      place_near $lockup $previous
      set from_net [output_net $block [$lockup findITerm Q] scan_lockup_${chain}_q]
    }
    [$inst findITerm SI] connect $from_net
    set previous $inst
  }
}

# remove the old buffers and inverters left without loads
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $dropped {
    if {[$block findInst $name] eq "NULL"} {
      dict unset dropped $name
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    dict unset dropped $name
    incr removed
    set changed 1
  }
}

# drive scan_out from the last flop through a buffer of its own
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $new_chains $chain end]
  if {[$block findInst scan_out_buffer_$chain] ne "NULL"} {
    error "Scan order: scan_out_buffer_$chain still drives a load"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect [output_net $block [$last findITerm QN] scan_chain_${chain}_[$last getId]]
  [$buffer findITerm Y] connect [lindex $tail_nets $chain]
  place_near $buffer $last
}

# hold the spare flops again
foreach inst $held { $inst setDoNotTouch 1 }

# check the stitch against the order
lassign [trace_chains $block $scan_flops $chain_count] traced
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names [lmap inst [lindex $traced $chain] { expr {$inst eq $lockup ? [continue] : [$inst getName]} }]
  if {$names ne [lmap inst [lindex $new_chains $chain] { $inst getName }]} {
    error "Scan order: chain $chain does not follow the new order"
  }
}
if {[lsearch -exact [lindex $traced 0] $lockup] != [llength $ring_order]} {
  error "Scan order: the lockup latch does not follow the last ring_clk flop"
}

# report the chains
set chain_file [open $build/scan_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $new_chains $chain]
  lassign [chain_figures [list [lindex $traced $chain]] [list [lindex $ends $chain]]] hops same wire
  set ring_count [llength [lsearch -all -exact [lmap inst $members { dict get $domain [$inst getName] }] ring_clk]]
  puts [format "Scan order: chain %d has %d flops (%d on ring_clk), %d of %d hops within one leaf net, %.0f um, ends on %s" \
    $chain [llength $members] $ring_count $same $hops [expr {$wire / double($dbu)}] [[lindex $members end] getName]]
  puts $chain_file "$chain [llength $members] [lmap inst $members { $inst getName }]"
}
close $chain_file
lassign [chain_figures $traced $ends] hops new_same new_wire
puts "Scan order: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
  $removed buffers and inverters of the old scan paths removed, [dict size $first_stages] first stages kept off the chain ends"
puts [format "Scan order: after, %d of %d hops within one leaf net (%.1f%%), scan wire %.0f um" \
  $new_same $hops [expr {100.0 * $new_same / $hops}] [expr {$new_wire / double($dbu)}]]
