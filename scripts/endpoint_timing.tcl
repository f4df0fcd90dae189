# Timing of one endpoint

# Reads a routed database (ENDPOINT_DB) with the grade's flow constraints at SS and FF on extracted
# wires, and prints the worst setup path at SS and the worst hold path at FF into each pin of
# ENDPOINT_PINS.
set stage paths
set corners {ss ff}
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ENDPOINT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

foreach pin $::env(ENDPOINT_PINS) {
  puts "Endpoint: $pin"
  set setup [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner ss] 0]
  set hold [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner ff] 0]
  puts [format "Endpoint: %s setup slack at SS %.1f ps, hold slack at FF %.1f ps" $pin \
    [get_property $setup slack] [get_property $hold slack]]
  report_checks -to [get_pins $pin] -path_delay max -corner ss -format full_clock_expanded -digits 1
  report_checks -to [get_pins $pin] -path_delay min -corner ff -digits 1
}
