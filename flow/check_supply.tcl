# Supply check

# Stop the stage if any cell or macro has a supply pin off VDD or VSS, then check that each supply
# net is one connected grid from its M9 pins down to the cells.
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  error "Supply: [llength $open_supplies] supply pins are not on VDD or VSS: [lrange $open_supplies 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "Supply: every supply pin is on VDD or VSS, and both grids are connected"
