# Spare cells

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $build/global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cluster contents
# The kit has no 2-to-1 mux, so AO22 with the cluster's inverter on the select stands in for one.
set cluster_cells {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  xor2 XOR2x1_ASAP7_75t_R 1
  xnor2 XNOR2x1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  mux2 AO22x1_ASAP7_75t_R 1
  buf BUFx4_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# units that get a denser grid
set dense_units {u_dispatch.lanes* u_recip.* u_accrual.* u_solver.u_accrual.* u_control.*}

# bin the placed cells into tiles of 80 rows
set tile [expr {round(21.6 * $dbu)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set tiles [dict create]
set registers [dict create]
set dense_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($x - $core_x) / $tile}] [expr {($y - $core_y) / $tile}]]
  dict lappend tiles $key [list $x $y]
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    set dense 0
    foreach pattern $dense_units {
      if {[string match $pattern [$inst getName]]} { set dense 1; break }
    }
    dict incr registers $key
    if {$dense} { dict incr dense_registers $key }
  }
}
set mean [expr {double([llength [concat {*}[dict values $tiles]]]) / [dict size $tiles]}]

# centroid of a list of points
proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# place the clusters
# A tile with 25 cells or more gets a cluster at the centroid of its cells. A tile with a quarter more
# cells than the mean, or whose registers are a third or more from the lanes, the reciprocal and
# accrual units and the control registers, gets two, at the centroids of its west and east halves.
set sites {}
set dense_tiles 0
foreach key [lsort -dictionary [dict keys $tiles]] {
  set points [dict get $tiles $key]
  if {[llength $points] < 25} continue
  set register_count [expr {[dict exists $registers $key] ? [dict get $registers $key] : 0}]
  set dense_count [expr {[dict exists $dense_registers $key] ? [dict get $dense_registers $key] : 0}]
  if {[llength $points] > 1.25 * $mean || ($register_count > 0 && 3 * $dense_count >= $register_count)} {
    set sorted [lsort -integer -index 0 $points]
    set half [expr {[llength $sorted] / 2}]
    lappend sites [centroid [lrange $sorted 0 [expr {$half - 1}]]] [centroid [lrange $sorted $half end]]
    incr dense_tiles
  } else {
    lappend sites [centroid $points]
  }
}

# build each cluster
# Inputs go to the cluster's tie cell. Spare flops take clk and scan_en and leave SI open, so that the
# tree reaches them and the scan stitch puts them on the chains with the rest.
set clock [$block findNet clk]

# list the gated clocks by place
# A configuration can hang each cluster's spare flops on the gated clock of the nearest register
# behind one of the RTL's clock gates. The spares then switch only while that gate is open, and in
# shift every gate is open. An ECO that uses a spare flop moves its clock pin to the clock it needs.
set gated_clocks {}
if {[setting SPARE_CLOCK clk] eq "gated"} {
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend gated_clocks [list $x $y $net]
        break
      }
    }
  }
  puts "Spare cells: [llength $gated_clocks] registers behind clock gates to take the spare flops' clocks from"
}
proc nearest_gated_clock {x y} {
  global gated_clocks
  set best ""
  set best_distance 1e30
  foreach entry $gated_clocks {
    lassign $entry gx gy net
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set scan_enable [$block findNet scan_en]
set row_height [expr {round(0.27 * $dbu)}]
set count 0
set cluster 0
foreach site $sites {
  lassign $site x y
  set name [format "spare_%03d" $cluster]
  set low [odb::dbNet_create $block ${name}_low]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set offset 0
  set flop_clock $clock
  if {[llength $gated_clocks]} { set flop_clock [nearest_gated_clock $x $y] }
  foreach {kind master_name copies} $cluster_cells {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $flop_clock
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$kind eq "flop" && $pin eq "SI"} {
          continue
        } else {
          $iterm connect $low
        }
      }

      # lay the cluster over three rows
      $inst setLocation [expr {$x + ($offset / 3) * round(1.2 * $dbu)}] [expr {$y + ($offset % 3 - 1) * $row_height}]
      $inst setPlacementStatus PLACED
      if {$kind ne "flop"} { $inst setDoNotTouch 1 }
      incr offset
      incr count
    }
  }
  $low setDoNotTouch 1
  incr cluster
}
puts "Spare cells: $count cells in $cluster clusters ([expr {[dict size $tiles]}] tiles of 21.6 um, $dense_tiles with two clusters)"

# join the new cells to the supplies
global_connect

write_db $build/spares.odb
