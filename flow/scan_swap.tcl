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

# open the clock gates that synthesis adds in shift
# Synthesis ties the test enable of the clock gates that it infers low. Joined to scan_en, each gate
# passes the clock in shift, as the gates of the RTL do, so that its registers shift.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || [$net getName] eq "scan_en"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
  }
  if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
    error "Scan swap: the test enable of clock gate [$inst getName] is on [$net getName], neither scan_en nor a tie"
  }
  $enable disconnect
  $enable connect $scan_enable
  incr opened
}
puts "Scan swap: $opened inferred clock gates opened by scan_en in shift"
