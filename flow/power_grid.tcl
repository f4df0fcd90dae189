# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Rails and the M5/M6 straps follow the kit's grid. M7 straps join M6 to the M8/M9 mesh, whose M9
# straps are the block's supply pins. M7 to M9 run at a 10.8 um pitch, because at 21.6 um the static
# drop from the bumps to the channels of the macro row reached 2.2% on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_width 0.12
if {[info exists ::env(PDN_M5_WIDTH)] && $::env(PDN_M5_WIDTH) ne ""} { set m5_width $::env(PDN_M5_WIDTH) }
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
# The M8 and M9 straps are 1.6 um wide unless PDN_MESH_WIDTH sets another width. The offset places
# the first strap's centre, and a wider pair keeps both centres 3.6 um apart, so the pitch and the
# phases of the supply pins stay the same; the deck allows at most 2.0 um on M8 and M9, and wide
# straps need 1.0 um of spacing.
set mesh_width 1.6
set mesh_spacing 2.0
set mesh_offset 5.4
if {[info exists ::env(PDN_MESH_WIDTH)] && $::env(PDN_MESH_WIDTH) ne ""} {
  set mesh_width $::env(PDN_MESH_WIDTH)
  if {$mesh_width > 2.0 || 3.6 - $mesh_width < 1.0} { error "Power grid: M8 and M9 straps of $mesh_width um break the deck's width or spacing" }
  set mesh_spacing [expr {3.6 - $mesh_width}]
}
puts "Power grid: M8 and M9 straps $mesh_width um wide, $mesh_spacing um apart, from $mesh_offset um"
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch 10.8 -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch 10.8 -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts at 0.34 x 0.08 um and the V8 cuts at 0.114 um, because the default arrays break
# the deck's via spacing there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# The core's M5 straps run over every macro, and these vias join them to the macro's M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
