# Netlists of a signed-off database

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set level [$block getName]

# Find the physical-only masters
# A master without a signal pin (tap, decap, filler) has no function and no Liberty view.
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [$inst getMaster]
}
set physical {}
dict for {master count} $counts {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
    puts "netlist: physical-only [$master getName] [$master getType] $count"
  }
}
if {![llength $physical]} {
  error "netlist: $level has no physical-only cell, so its fill and taps are missing"
}

# Write the logical netlist and the physical one with supplies
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$level.v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/${level}_physical.v
puts "netlist: $level.v without [llength $physical] physical-only masters, ${level}_physical.v with every cell"
