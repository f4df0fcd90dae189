# Scan stitching

# Stitch every scan flop into 16 chains by location. Chain lengths differ by one flop at most.
# The ring_clk flops open chain 0, which then crosses once to the clk flops through a DLLx1 lockup
# latch on ring_clk: the latch holds the last ring bit while ring_clk is high, so a clk flop
# clocked at the same edge takes the old bit in shift. SDFH gives only QN, so every chain inverts at
# each flop, and the shift test must allow for it.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16
set async_ports {rst_n ring_rst_n}

# trace a net back through buffers, inverters and clock gates to its source
proc source_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || $clock ni {clk ring_clk}} {
    error "Scan stitch: [$inst getName] is clocked by $kind $clock, not by clk or ring_clk"
  }
  dict set domain [$inst getName] $clock
  if {$clock eq "ring_clk"} { lappend ring_flops $inst } else { lappend main_flops $inst }
}

# find the first synchronizer stages
# A first stage takes its data, through buffers and inverters alone, from a flop of the other clock
# or from an asynchronous reset pin.
set first_stages [dict create]
foreach inst [concat $ring_flops $main_flops] {
  lassign [source_of [[$inst findITerm D] getNet]] kind origin
  if {$kind eq "port" && $origin in $async_ports} {
    dict set first_stages [$inst getName] 1
  } elseif {$kind eq "inst" && [dict exists $domain [$origin getName]] &&
            [dict get $domain [$origin getName]] ne [dict get $domain [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}

# order by location
# Flops are taken in bands 5.4 um high, west to east in even bands and east to west in odd ones.
proc snake_order {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }]
}
set band_height [expr {round(5.4 * $dbu)}]
set ring_order [snake_order $ring_flops $band_height]
set main_order [snake_order $main_flops $band_height]

set total [expr {[llength $ring_order] + [llength $main_order]}]
set shortest [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
if {[llength $ring_order] > $shortest} {
  error "Scan stitch: [llength $ring_order] ring_clk flops do not fit one chain of $shortest"
}

# cut the chains
set chains {}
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

  # keep synchronizer first stages off the chain end
  # The chain's last flop drives scan_out, which a first stage must not, so the nearest flop that is
  # not a first stage trades places with it.
  set last [expr {[llength $members] - 1}]
  for {set swap $last} {$swap > 0 && [dict exists $first_stages [[lindex $members $swap] getName]]} {incr swap -1} {}
  if {$swap != $last} {
    set moved [lindex $members $swap]
    set members [lreplace $members $swap $swap [lindex $members $last]]
    lset members $last $moved
  }
  lappend chains $members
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

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set chain_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # scan input
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [[lindex $members 0] findITerm SI] connect $scan_in

  # flop to flop, with the lockup latch where chain 0 leaves ring_clk
  set previous [lindex $members 0]
  foreach inst [lrange $members 1 end] {
    set from_net [output_net $block [$previous findITerm QN] scan_chain_${chain}_[$previous getId]]
    if {[dict get $domain [$previous getName]] ne [dict get $domain [$inst getName]]} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $from_net
      set latched [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $latched
      place_near $latch $previous
      set from_net $latched
    }
    [$inst findITerm SI] connect $from_net
    set previous $inst
  }

  # scan output
  # The RTL ties scan_out low; its tie and port buffer make way for a buffer from the last flop.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set old [$iterm getInst]
    set old_input NULL
    foreach term [$old getITerms] {
      if {[$term isInputSignal]} { set old_input [$term getNet] }
    }
    odb::dbInst_destroy $old
    if {$old_input ne "NULL" && [llength [$old_input getITerms]] == 1} {
      set tie [[lindex [$old_input getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_input
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect [output_net $block [$previous findITerm QN] scan_chain_${chain}_[$previous getId]]
  [$buffer findITerm Y] connect $out_net
  place_near $buffer $previous

  set ring_count 0
  foreach inst $members {
    if {[dict get $domain [$inst getName]] eq "ring_clk"} { incr ring_count }
  }
  puts "Scan stitch: chain $chain has [llength $members] flops ($ring_count on ring_clk), ends on [$previous getName]"
  puts $chain_file "$chain [llength $members] [lmap inst $members { $inst getName }]"
}
close $chain_file
puts "Scan stitch: $total flops in $chain_count chains, [dict size $first_stages] synchronizer first stages kept off the chain ends"
