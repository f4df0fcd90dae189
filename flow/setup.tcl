# Libraries and settings of every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(DESIGN_TOP)
set build $::env(FLOW_BUILD)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

set_thread_count $::env(FLOW_THREADS)

# read the technology, the cells of three flavors and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# read the corners
# Stages up to placement time SS alone. The clock tree and later stages set corners to {ss ff} before
# sourcing this file, so that their repairs see both. The macros have one typical view, which serves
# both corners under the derates of the constraints.
if {![info exists corners]} { set corners {ss} }
define_corners {*}$corners
set liberty_files {}
foreach corner $corners {
  set tag [string toupper $corner]
  foreach flavor {RVT LVT SLVT} {
    dict lappend liberty_files $corner \
      $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    dict lappend liberty_files $corner $platform/lib/NLDM/$macro.lib
  }
  foreach file [dict get $liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}

# wire values
source $platform/setRC.tcl

# Give M8 and M9 the resistance of the extraction rules, because the platform leaves them at zero
# and the drop analysis then stops (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Estimate clock wires on M5, because the platform's average of 51 ohm/um overstates the tree.
set_wire_rc -clock -layer M5

# bar cells
# Clock gates and scan flops stay as the RTL and the scan steps place them, and the platform's smallest
# cells stay out to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# read the constraints of the modes
# Stages from the clock tree on time the scan shift mode beside the flow's functional constraints.
# Shift times the two clocks together, so its hold paths from ring_clk into clk need repair too.
proc read_modes {} {
  global corners liberty_files
  set_mode func
  read_sdc $::env(FLOW_SDC)
  if {[llength $corners] < 2} return
  set_mode shift
  read_sdc $::env(FLOW_SHIFT_SDC)
  foreach corner $corners {
    if {"shift_$corner" ni [lmap scene [get_scenes] { get_name $scene }]} {
      define_scene shift_$corner -mode shift -liberty [dict get $liberty_files $corner]
    }
  }
  set_mode func
}

# tool settings
# The make include can name a file of settings for the place-and-route tool. It is read last, and a
# stage script sets stage before sourcing this file, so that the settings can follow the stage.
if {![info exists stage]} { set stage "" }
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
