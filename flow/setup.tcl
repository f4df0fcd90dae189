# Libraries and settings of every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(DESIGN_TOP)
set build $::env(FLOW_BUILD)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

set_thread_count $::env(FLOW_THREADS)

# read the technology, the cells of three flavors and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# read the slow corner
foreach flavor {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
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
