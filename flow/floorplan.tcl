# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# size the core
# The standard cells are counted with every DFFHQN already at the size of its SDFH twin, since the
# scan swap follows the floorplan.
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set scan_cell_area [expr {$cell_area + $scan_growth}]
set utilization 0.54
set aspect 1.4
set core_area [expr {($macro_area + $scan_cell_area) / $utilization}]

# The outline (the die) is 1.4 times as wide as it is tall, and the core inside it keeps a margin of
# 1.08 um (four rows) on every side. Its height solves (1.4 h - 2 m)(h - 2 m) = core area.
set site_width 0.054
set row_height 0.27
set margin 1.08
set die_height [expr {(2 * $margin * ($aspect + 1) + sqrt(pow(2 * $margin * ($aspect + 1), 2) - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
set core_height [expr {$row_height * round(($die_height - 2 * $margin) / $row_height)}]
set core_width [expr {$site_width * round(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / $site_width)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# take the outline of the abstract that a speed grade replaces
# A grade that must drop into the place of another (FLOOR_ABSTRACT names that grade's LEF) keeps its
# die, and its core inside the same margin, whatever its own cells need.
set abstract ""
if {[info exists ::env(FLOOR_ABSTRACT)] && $::env(FLOOR_ABSTRACT) ne ""} {
  set file [open $::env(FLOOR_ABSTRACT)]
  set abstract [read $file]
  close $file
  if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $abstract -> die_width die_height]} {
    error "Floorplan: no SIZE in $::env(FLOOR_ABSTRACT)"
  }
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  puts "Floorplan: outline and pins from $::env(FLOOR_ABSTRACT)"
}

puts [format "Floorplan: macros %.1f um2, cells %.1f um2, with scan %.1f um2" $macro_area $cell_area $scan_cell_area]
puts [format "Floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um for %.0f%% utilization" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# find the macros
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}
set terms_banks [macros_of $block fakeram_256x128]
set store_halves [macros_of $block fakeram_256x64]
set benchmark [macros_of $block fakeram7_128x64]
if {[llength $terms_banks] != 4 || [llength $store_halves] != 2 || [llength $benchmark] != 1} {
  error "Floorplan: expected 4 fakeram_256x128, 2 fakeram_256x64 and 1 fakeram7_128x64, found\
    [llength $terms_banks], [llength $store_halves] and [llength $benchmark]"
}

# place the north row
# Macro origins in R0 and MY sit on multiples of 2.16 um in y, which is both a row boundary (0.27) and
# an M4 track step (0.048), so that the M4 pins lie on tracks. The two store halves are therefore
# 43.2 um apart, which leaves 1.2 um between them. The first macro of each pair is on the site grid and
# its neighbour abuts it exactly.
set macro_width 16.72
set channel 12.0
set grid_y 2.16
set tall_y [expr {$grid_y * floor(($core_top - 84.0) / $grid_y)}]
set half_y [expr {$grid_y * floor(($core_top - 42.0) / $grid_y)}]
set lower_half_y [expr {$half_y - 20 * $grid_y}]

proc on_sites {x left} { expr {$left + 0.054 * round(($x - $left) / 0.054)} }

# T0 (MY) faces T1 (R0) across the first channel, T2 (MY) faces T3 (R0) across the second, and the
# store column (MY) faces the third, open to the east.
set t0_x [on_sites [expr {$core_left + 20.0}] $core_left]
set t1_x [expr {$t0_x + $macro_width + $channel}]
set t2_x [expr {$t1_x + $macro_width}]
set t3_x [expr {$t2_x + $macro_width + $channel}]
set store_x [expr {$t3_x + $macro_width}]
set row_end [expr {$store_x + $macro_width + $channel}]
foreach inst $terms_banks x [list $t0_x $t1_x $t2_x $t3_x] orientation {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $tall_y] -orientation $orientation -exact
}
place_macro -macro_name [[lindex $store_halves 0] getName] -location [list $store_x $half_y] -orientation MY -exact
place_macro -macro_name [[lindex $store_halves 1] getName] -location [list $store_x $lower_half_y] -orientation MY -exact
if {$row_end > $core_right} { error "Floorplan: the macro row ends at $row_end um, beyond the core ($core_right um)" }

# place the benchmark table
# It stands on the south edge beside the tick solver, flipped (MX) so that its read data, not its
# address, faces the logic above it. Flipped, its pins lie on M4 tracks at 1.08 um past a multiple
# of 2.16 um.
set benchmark_x [on_sites [expr {$core_left + 50.0}] $core_left]
set benchmark_y [expr {$grid_y * ceil(($core_bottom - 1.08) / $grid_y) + 1.08}]
place_macro -macro_name [[lindex $benchmark 0] getName] -location [list $benchmark_x $benchmark_y] -orientation MX -exact

foreach inst [concat $terms_banks $store_halves $benchmark] {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] lx ly
  puts [format "Floorplan: %-32s %-16s %-3s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
}

# block the channel mouths
# Soft blockages over the lowest 10 um of each channel keep the global placer from packing logic
# where the macro pins' routes leave the channels, while read registers can still sit higher up.
set mouth 10.0
foreach x [list [expr {$t0_x + $macro_width}] [expr {$t2_x + $macro_width}] [expr {$store_x + $macro_width}]] {
  set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($tall_y * $dbu)}] \
    [expr {round(($x + $channel) * $dbu)}] [expr {round(($tall_y + $mouth) * $dbu)}]]
  $blockage setSoft
}

# cut rows and place taps
# Rows stop 2 um short of every macro, which is the halo that keeps the macro pins' access clear.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# place pins
# The west edge carries 229 pins and the east 130, so both take M4 and M6; the south edge takes M5 and M7.
if {$abstract eq ""} {
  set_io_pin_constraint -pin_names {clk} -region left:[expr {0.45 * $die_height}]-[expr {0.55 * $die_height}]
  set_io_pin_constraint -pin_names {rst_n req_valid req_data[*] req_ready tick_valid tick_data[*]} -region left:*
  set_io_pin_constraint -pin_names {quote_valid quote_data[*] quote_ready} -region right:*
  set_io_pin_constraint -pin_names {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] scan_en scan_in[*] scan_out[*]} -region bottom:*
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
} else {
  # copy each signal pin's first shape from the abstract
  set copied 0
  set name ""
  foreach line [split $abstract "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set layer ""
      set placed 0
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^\s+USE (POWER|GROUND) ;} $line]} {
      set name ""
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {!$placed && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "Floorplan: the abstract's pin $name is not a port of $top" }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
      $bpin setPlacementStatus PLACED
      set placed 1
      incr copied
    } elseif {[regexp {^  END } $line]} {
      set name ""
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { error "Floorplan: port [$bterm getName] has no pin in the abstract" }
  }
  puts "Floorplan: $copied pins placed as in the abstract"
}

# swap in scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# power grid
source [file join [file dirname [info script]] power_grid.tcl]
source [file join [file dirname [info script]] check_supply.tcl]

puts [format "Floorplan: utilization %.1f%% of the core" [expr {100 * ($macro_area + $scan_cell_area) / ($core_width * $core_height)}]]
report_design_area

write_db $build/floorplan.odb
write_def $build/floorplan.def
