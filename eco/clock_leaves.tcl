# Bring the clock tree's leaf buffers to their registers
# Sourced by eco/timing_round.tcl through ECO_PRE_REPAIR_TCL in the top's first closing round, with the round's design,
# parasitics and constraints loaded and the clock network set dont_touch. Clock tree synthesis of run top-a0-reset2 put
# the leaf buffers of the ingress, steering and merge registers that sit in the channel between slices 1 and 2 (y 76
# to 87 um) under the slice row, 46 and 47 um from the median of their registers, and sign-off read 69.4 ps of clock
# slew at the typical corner on the farthest of them, over the 60 ps limit; the next leaf, 40 um from its registers,
# read 50.8 ps. Each buffer that drives only register clock pins, or those and the tree's dummy loads, and lies more
# than ECO_CLOCK_LEAF_UM from the median of its registers is moved to that median and legalized there with every
# other cell held in place. Its nets are rerouted with the round's other changes, the round counts the move, and the
# second round times the tree on the new extraction.
set leaf_limit $::env(ECO_CLOCK_LEAF_UM)
set leaf_displacement 10
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register clock pins, by instance and pin name
set register_clocks {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_clocks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
if {![dict size $register_clocks]} {
  error "eco: no register clock pin found"
}

proc eco::centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers far from their registers
set leaves {}
set checked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $register_clocks "[$load getName]/[[$iterm getMTerm] getName]"]} {
      lassign [eco::centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    } elseif {![string match clkload* [$load getName]]} {
      set leaf 0
      break
    }
  }
  if {!$leaf || ![llength $xs]} continue
  incr checked
  set middle [expr {[llength $xs] / 2}]
  set median_x [lindex [lsort -integer $xs] $middle]
  set median_y [lindex [lsort -integer $ys] $middle]
  lassign [eco::centre [$inst getBBox]] x y
  set distance [expr {(abs($median_x - $x) + abs($median_y - $y)) / double($dbu)}]
  if {$distance > $leaf_limit} {
    lappend leaves [list $inst $median_x $median_y $distance [llength $xs]]
  }
}
if {!$checked} {
  error "eco: no clock leaf buffer found"
}

# Move each one and legalize it alone
foreach leaf $leaves {
  lassign $leaf inst median_x median_y distance registers
  set box [$inst getBBox]
  set from [list [$box xMin] [$box yMin]]
  $inst setLocation [expr {$median_x - [$box getDX] / 2}] [expr {$median_y - [$box getDY] / 2}]
  set held {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend held $other
    }
  }
  set status [catch {detailed_placement -max_displacement $leaf_displacement} message]
  eco::unlock $held
  if {$status} {
    error "eco: clock leaf [$inst getName] could not be placed within $leaf_displacement um of its registers: $message"
  }
  lassign [eco::centre [$inst getBBox]] x y
  set left [expr {(abs($median_x - $x) + abs($median_y - $y)) / double($dbu)}]
  puts [format "eco: clock leaf %s moved from (%.2f, %.2f) to (%.2f, %.2f) um, %.1f um from the median of its %d registers, was %.1f um" \
    [$inst getName] [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] \
    [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}] $left $registers $distance]
}
puts "eco: [llength $leaves] of $checked clock leaf buffers moved to their registers (limit $leaf_limit um)"
