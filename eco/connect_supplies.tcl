# Connect the supply pins of every cell of a round's routed database
#
# A timing round sets the clock network dont_touch for its repairs, and global_connect skips dont_touch cells
# (ODB-0383): in the top's closing round of run top-a0-close1, the seven clock buffers that the round added were left
# with VDD and VSS unconnected. This step clears the flags, connects the supplies again and fails if any placed cell
# still has an unconnected supply pin. Run through the flow's settings on RESULTS_DIR/5_route.odb.

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

set cleared 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr cleared
  }
}
global_connect

set open {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "connect_supplies: $cleared cells cleared of dont_touch, [llength $open] supply pins unconnected"
if {[llength $open]} {
  error "connect_supplies: unconnected supply pins, such as [lrange $open 0 4]"
}
write_db $::env(RESULTS_DIR)/5_route.odb
