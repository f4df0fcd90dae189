# Synthesis of pricing_engine

set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# read the slow corner, standard cells first
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# read the SRAM macros last, because their time unit is ns
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# bar cells
# Flops are held to DFFHQN, because only that flop has a scan twin (SDFH) that the layout can swap in.
# DFFHQx4 has no twin, the falling-edge, set/reset and latch cells have none of the right kind, and
# scan flops are put in by the layout. Clock gates come from the RTL alone, since none is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF*}

# read the design
read_rtl -top $top {*}$env(RTL_FILES)

# keep registers
# Registers that are constant or equal from reset stay, so that the sign-off RTL comparison can pair
# every one of them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# keep the clock gates that the RTL instantiates, also those held open in reset
set_dont_touch [get_cells -hierarchical *u_cell]

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# gate the clocks of registers with enables
# A configuration can turn every enable that this many register bits share into a clock gate, in place
# of the multiplexer that holds the registers. Its test enable is tied low here and joined to scan_en by
# the layout's scan swap.
if {[info exists env(SYNTH_CLOCK_GATE_BITS)] && $env(SYNTH_CLOCK_GATE_BITS) ne ""} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $env(SYNTH_CLOCK_GATE_BITS)
}

# The words after the script are options of synthesize, which a speed grade sets; without them it
# builds at the default effort and goal.
synthesize {*}$argv -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
