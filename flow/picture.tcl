# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wiring and the supply pins on M9 from this session's copy, because the straps would
# hide the layout. The display controls need the GUI, which cannot draw offscreen.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}

# draw at 0.1 um a pixel, or at a given width
if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} else {
  save_image -resolution 0.1 $::env(PICTURE_PNG)
}
