# Pins re-spaced from a reference abstract

# read each signal pin's first shape
set file [open $::env(FLOOR_PINS)]
set reference [read $file]
close $file
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $reference -> reference_width reference_height]} {
  error "Floorplan: no SIZE in $::env(FLOOR_PINS)"
}
set shapes {}
set name ""
foreach line [split $reference "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set layer ""
    set found 0
  } elseif {$name eq ""} {
    continue
  } elseif {[regexp {^\s+USE (POWER|GROUND) ;} $line]} {
    set name ""
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
  } elseif {!$found && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    lappend shapes [list $name $layer $x1 $y1 $x2 $y2]
    set found 1
  } elseif {[regexp {^  END } $line]} {
    set name ""
  }
}

# sort them by edge and position
# West and east pins run along y, south pins along x. Each keeps its layer, its shape and its place in
# the order along its edge.
set edges [dict create west {} east {} south {}]
foreach shape $shapes {
  lassign $shape name layer x1 y1 x2 y2
  if {$x1 < 0.01} {
    dict lappend edges west [list [expr {($y1 + $y2) / 2.0}] $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  } elseif {$x2 > $reference_width - 0.01} {
    dict lappend edges east [list [expr {($y1 + $y2) / 2.0}] $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  } elseif {$y1 < 0.01} {
    dict lappend edges south [list [expr {($x1 + $x2) / 2.0}] $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  } else {
    error "Floorplan: reference pin $name is on no west, east or south edge"
  }
}

proc track_grid {block layer_name axis} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step]
}

# place each edge's pins
# A pin's centre is scaled from the reference edge to the new one, with the 2 um at each corner kept
# (within a track),
# and then set on the first track of its layer that keeps the order and two tracks from the last pin
# of that layer.
set corner 2.0
set placed 0
foreach edge {west east south} {
  set length [expr {$edge eq "south" ? $die_width : $die_height}]
  set reference_length [expr {$edge eq "south" ? $reference_width : $reference_height}]
  set axis [expr {$edge eq "south" ? "x" : "y"}]
  set scale [expr {($length - 2 * $corner) / ($reference_length - 2 * $corner)}]
  set previous -1
  set last_on_layer [dict create]
  foreach pin [lsort -real -index 0 [dict get $edges $edge]] {
    lassign $pin centre name layer width height
    lassign [track_grid $block $layer $axis] origin step
    set origin [expr {$origin / double($dbu)}]
    set step [expr {$step / double($dbu)}]
    set target [expr {$corner + ($centre - $corner) * $scale}]
    if {$target < $previous} { set target $previous }
    if {[dict exists $last_on_layer $layer]} {
      set floor [expr {[dict get $last_on_layer $layer] + 2 * $step}]
      if {$target < $floor} { set target $floor }
    }
    set position [expr {$origin + $step * ceil(($target - $origin) / $step - 1e-6)}]
    if {$position > $length - $corner / 2} { error "Floorplan: pin $name at $position um runs into the $edge edge's corner" }
    set previous $position
    dict set last_on_layer $layer $position

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "Floorplan: reference pin $name is not a port of $top" }
    set bpin [odb::dbBPin_create $bterm]
    set half_across [expr {($edge eq "south" ? $width : $height) / 2.0}]
    switch $edge {
      west { set box [list 0 [expr {$position - $half_across}] $width [expr {$position + $half_across}]] }
      east { set box [list [expr {$die_width - $width}] [expr {$position - $half_across}] $die_width [expr {$position + $half_across}]] }
      south { set box [list [expr {$position - $half_across}] 0 [expr {$position + $half_across}] $height] }
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value $box { expr {round($value * $dbu)} }]
    $bpin setPlacementStatus PLACED
    incr placed
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { error "Floorplan: port [$bterm getName] has no pin in $::env(FLOOR_PINS)" }
}
puts "Floorplan: $placed pins re-spaced in the order of $::env(FLOOR_PINS)"
