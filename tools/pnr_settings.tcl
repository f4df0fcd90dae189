# laypnr settings by stage

# Raise the repair effort from the clock tree on. At normal effort the setup repair after the tree
# ended anywhere from -32 to +10 ps on the same database, and at high effort it met the clock by 25 to
# 35 ps for 1 to 5% more cell area.
if {$stage in {cts route}} {
  set_effort high
}
