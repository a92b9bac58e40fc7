# Broken top floorplans

set source $::env(BAD_SOURCE)
set case $::env(BAD_CASE)
set target $::env(BAD_DB)
puts "floorplan_top_bad: $case from $source"
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

switch -- $case {
  slice_east {
    # Move the east slice 30 um east, past its 12 um channel and out of the core
    set inst [$block findInst u_slice3]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + 30 * $dbu}] [$box yMin]
    $inst setPlacementStatus LOCKED
  }
  pin_south {
    # Move one ingress pin to the south edge, inside the out_ span but free of its pins
    place_pin -pin_name {in_data[0]} -layer M5 -location [list [expr {$centre_x + 35.0}] 0.0] -pin_size {0.024 0.084}
  }
  wire_m8 {
    # Route one ingress net across M8
    set net [$block findNet in_valid]
    set y [expr {[$die yMax] - 10 * $dbu}]
    set x [expr {round($centre_x * $dbu)}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 20 * $dbu}] $y
    $encoder end
  }
  default {
    error "unknown case $case"
  }
}

# Write the broken database
file mkdir [file dirname $target]
write_db $target
puts "floorplan_top_bad: wrote $target"
