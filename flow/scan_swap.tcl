# Scan flop swap

# Replace every DFFHQN by the SDFH of the same drive and flavor, under the same name. Both store the
# data and give QN, so the functional logic is unchanged. The scan flop has two pins more, which
# swapMaster refuses, so a new instance takes over the nets. SE joins scan_en here, and SI is joined
# by the stitching after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "Scan swap: no net scan_en" }

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} { error "Scan swap: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]" }
    set inst_name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach pin {CLK D QN} net $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match DFF* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}

# stop on flops without a twin
if {[llength $plain]} { error "Scan swap: [llength $plain] flops have no scan twin: [lrange $plain 0 9]" }
puts "Scan swap: $swapped flops swapped to SDFH"
