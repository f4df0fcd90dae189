# Scan shift mode

set sdc_dir [file dirname [info script]]
if {![info exists grade]} { set grade 970 }
source [file join $sdc_dir grade_$grade.sdc]
set clk_period 10000
set ring_clk_period 10000

source [file join $sdc_dir clocks.sdc]

# Hold the scan enable high, so that every scan flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source [file join $sdc_dir shift_ports.sdc]
source [file join $sdc_dir resets.sdc]
