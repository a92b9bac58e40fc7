# Bad B0 databases for the frozen check

set from $::env(FROZEN_BAD_FROM)
set fault $::env(FROZEN_BAD_FAULT)
set out $::env(FROZEN_BAD_OUT)
read_db $from
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# Pick the first instance by name whose master matches
proc first_inst {block pattern want_block} {
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] == $want_block && [regexp $pattern [$master getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "frozen_bad: no instance of $pattern to change"
  }
  return [$block findInst [lindex [lsort $names] 0]]
}

switch $fault {
  memory {
    # Move one memory by one site
    set inst [first_inst $block {.} 1]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site}] $y
    $inst setPlacementStatus $status
    puts "frozen_bad: moved [$inst getName] from $x $y to [$inst getLocation]"
  }
  grid {
    # Take out one VDD strap on the grid's highest layer
    set net [$block findNet VDD]
    set top_box ""
    set top_level 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          set top_level $level
          set top_box $box
        }
      }
    }
    if {$top_box eq ""} {
      error "frozen_bad: no VDD wire in $from"
    }
    set corners [list [$top_box xMin] [$top_box yMin] [$top_box xMax] [$top_box yMax]]
    puts "frozen_bad: removed the VDD wire on [[$top_box getTechLayer] getName] at $corners"
    odb::dbSBox_destroy $top_box
  }
  cell {
    # Move one flop to the first site beyond the round's bound
    set bound $::env(FROZEN_BAD_BOUND_UM)
    set inst [first_inst $block {^(DFF|SDF)} 0]
    lassign [$inst getLocation] x y
    set step [expr {(int(floor(double($bound) * $micron / $site)) + 1) * $site}]
    $inst setLocation [expr {$x + $step}] $y
    puts "frozen_bad: moved [$inst getName] by [expr {double($step) / $micron}] um in x"
  }
  default {
    error "frozen_bad: unknown fault '$fault' (memory, grid or cell)"
  }
}

write_db $out
puts "frozen_bad: wrote $out"
