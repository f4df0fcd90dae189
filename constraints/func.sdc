# Functional mode

set sdc_dir [file dirname [info script]]
if {![info exists grade]} { set grade 970 }
source [file join $sdc_dir grade_$grade.sdc]
set clk_period $main_period
set ring_clk_period 10000

source [file join $sdc_dir clocks.sdc]

# Hold the scan enable low, because the scan path is only shifted in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source [file join $sdc_dir request_port.sdc]
source [file join $sdc_dir tick_port.sdc]
source [file join $sdc_dir quote_port.sdc]
source [file join $sdc_dir ring_port.sdc]
source [file join $sdc_dir scan_port_func.sdc]
source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]
