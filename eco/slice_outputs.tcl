# Buffer the slow loads of the nets that the slices drive
# Sourced by eco/timing_round.tcl through ECO_PRE_REPAIR_TCL in the top's rounds, with the round's design, parasitics
# and constraints loaded. The slice's Liberty view reads its output drivers faster than the flat design does: on the
# top of run top-a0-close5, the six loads of slice 3's word bit 124 read 290.5 ps on the top alone and 320.3 to
# 323.4 ps in flat timing, 11% slower, over the 320 ps limit, while no other load of a slice output read over 285 ps
# on the top alone. Each net driven by a slice output whose loads read over ECO_SLICE_OUT_SLEW_PS on the top alone
# has those loads moved onto a buffer at the slice's pin, so that the buffer rather than the slice's driver runs the
# top's wire.

set slow_limit $::env(ECO_SLICE_OUT_SLEW_PS)
set slice_cells [get_cells -filter "ref_name == rsc_slice" *]
if {[llength $slice_cells] != 4} {
  error "eco: expected four rsc_slice instances, found [llength $slice_cells]"
}
set moved 0
set outputs 0
foreach slice $slice_cells {
  foreach output [get_pins -of_objects $slice -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net]} continue
    incr outputs
    set slow {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $load slew_max] > $slow_limit} {
        lappend slow $load
      }
    }
    if {![llength $slow]} continue
    set name eco_slice_out_$moved
    eco::move_loads $slow BUFx8_ASAP7_75t_R $name [list $output]
    puts [format "eco: %d loads of %s over %.1f ps moved onto %s" [llength $slow] [get_full_name $net] $slow_limit $name]
    incr moved
  }
}
if {!$outputs} {
  error "eco: no net driven by a slice output found"
}
puts "eco: $moved of $outputs slice output nets buffered"
