# Physical netlist read back

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_DIR)

# Link it against the abstracts alone
# No Liberty is read, so the warning that each master lacks one is left out.
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $views/${level}_physical.v
link_design $level

# Count the physical-only cells
set total 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  incr total
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    incr physical
  }
}
puts "check: ${level}_physical.v has $total cells, $physical of them physical-only"
if {$physical == 0 || $physical == $total} {
  error "check: ${level}_physical.v lacks its physical-only or its logic cells"
}
puts "check: physical netlist of $level passes"
