# Decap cells

set stage decap
source [file join [file dirname [info script]] setup.tcl]

read_db $build/cts.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# decap cells by width, largest first, with their capacitance in fF
# The narrower DECAPx2 and DECAPx1 are left out, because they hold less capacitance for each site and
# would add thousands of instances.
# The capacitance counts 0.103 fF for each fin of gate, the input capacitance of INVx1 (0.62 fF for
# six fins) at TT. Each cell's two transistors hold their gates at the rails.
set decap_cells {
  DECAPx10_ASAP7_75t_R 6.2
  DECAPx6_ASAP7_75t_R 3.7
  DECAPx4_ASAP7_75t_R 2.5
}

# share of the free sites
# Decap takes a quarter of the free sites after the clock tree, and at most half of any tile's, so that
# the repair on the global routes and later ECOs keep room everywhere.
set total_share 0.25
set tile_share 0.5

# weigh the tiles by switching
# Each cell counts 1, a flop 3 and a clock buffer or clock gate 12. Tiles whose registers are mostly
# from the lanes and the reciprocal unit count each cell twice.
set tile [expr {round(10.8 * $dbu)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set weight [dict create]
set lane_registers [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $master_name]} continue
  set box [$inst getBBox]
  set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - $core_x) / $tile}] [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y) / $tile}]]
  set cell_weight 1
  if {[string match SDFH* $master_name]} {
    set cell_weight 3
    dict incr registers $key
    if {[string match u_dispatch.lanes* [$inst getName]] || [string match u_recip.* [$inst getName]]} {
      dict incr lane_registers $key
    }
  } elseif {[string match ICG* $master_name] || [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set cell_weight 12
  }
  dict incr weight $key $cell_weight
}
dict for {key registers_in_tile} $registers {
  if {[dict exists $lane_registers $key] && 2 * [dict get $lane_registers $key] >= $registers_in_tile} {
    dict set weight $key [expr {2 * [dict get $weight $key]}]
  }
}

# find the free sites of every row
# Intervals are in sites along each row, and each row's gaps go to the tile of their middle.
set site_width [expr {round(0.054 * $dbu)}]
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  if {[[$inst getMaster] isBlock]} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round(0.27 * $dbu)}]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set y [expr {[$box yMin] - [$box yMin] % round(0.27 * $dbu)}]} {$y < [$box yMax]} {incr y [expr {round(0.27 * $dbu)}]} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
set gaps [dict create]
set free_area 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set cursor [$row_box xMin]
  set row_end [$row_box xMax]
  set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  lappend spans [list $row_end $row_end]
  foreach span $spans {
    lassign $span start end
    if {$end <= [$row_box xMin] || $start >= $row_end} continue
    # keep the gap on the row's sites
    set row_x [$row_box xMin]
    set gap_start [expr {$row_x + (($cursor - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set gap_end [expr {$row_x + ((min($start, $row_end) - $row_x) / $site_width) * $site_width}]
    if {$gap_end > $gap_start} {
      set middle [expr {($gap_start + $gap_end) / 2}]
      set key [list [expr {($middle - $core_x) / $tile}] [expr {($y - $core_y) / $tile}]]
      dict lappend gaps $key [list $y $gap_start $gap_end [$row getOrient]]
      incr free_area [expr {$gap_end - $gap_start}]
    }
    set cursor [expr {max($cursor, $end)}]
  }
}
set row_height [expr {round(0.27 * $dbu)}]
puts [format "Decap: %.1f um2 of free sites after the clock tree" [expr {double($free_area) * $row_height / $dbu / $dbu}]]

# fill the tiles in order of weight for each unit of area
# Each gap takes one cell at a time, the widest that leaves two sites free, so that a tile's decap
# spreads over its rows.
set budget [expr {$total_share * $free_area}]
set placed 0
set capacitance 0.0
set cell_count [dict create]
set order [lsort -real -decreasing -index 1 [lmap key [dict keys $gaps] {
  list $key [expr {[dict exists $weight $key] ? [dict get $weight $key] : 0}]
}]]
set index 0
foreach entry $order {
  if {$placed >= $budget} break
  set key [lindex $entry 0]
  set tile_free 0
  foreach gap [dict get $gaps $key] {
    incr tile_free [expr {[lindex $gap 2] - [lindex $gap 1]}]
  }
  set tile_budget [expr {$tile_share * $tile_free}]
  set tile_placed 0
  set open [dict get $gaps $key]
  while {[llength $open] > 0 && $tile_placed < $tile_budget && $placed < $budget} {
    set still_open {}
    foreach gap $open {
      lassign $gap y start end orient
      set room [expr {$end - $start - 2 * $site_width}]
      set chosen ""
      foreach {master_name cap} $decap_cells {
        set master [$db findMaster $master_name]
        if {[$master getWidth] <= $room} {
          set chosen $master
          break
        }
      }
      if {$chosen eq ""} continue
      set inst [odb::dbInst_create $block $chosen decap_$index]
      incr index
      $inst setOrient $orient
      $inst setLocation [expr {$start + $site_width}] $y
      $inst setPlacementStatus FIRM
      set width [$chosen getWidth]
      incr tile_placed $width
      incr placed $width
      set capacitance [expr {$capacitance + $cap}]
      dict incr cell_count [$chosen getName]
      lappend still_open [list $y [expr {$start + $site_width + $width}] $end $orient]
      if {$tile_placed >= $tile_budget || $placed >= $budget} break
    }
    set open $still_open
  }
}
dict for {master_name count} $cell_count {
  puts "Decap: $count $master_name"
}
puts [format "Decap: %d cells of %.1f um2 and %.1f pF, %.0f%% of the free sites" $index \
  [expr {double($placed) * $row_height / $dbu / $dbu}] [expr {$capacitance / 1000.0}] [expr {100.0 * $placed / $free_area}]]

# join the decap cells to the supplies
global_connect
check_placement -verbose
source [file join [file dirname [info script]] check_supply.tcl]

write_db $build/decap.odb
