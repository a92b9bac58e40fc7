# Buffer the slow loads of the nets that the slices drive
# Sourced by eco/timing_round.tcl through ECO_PRE_REPAIR_TCL in the top's rounds, with the round's design, parasitics
# and constraints loaded. The slice's Liberty view reads its output drivers faster than the flat design does: on the
# top of run top-a0-close5, the six loads of slice 3's word bit 124 read 290.5 ps on the top alone and 320.3 to
# 323.4 ps in flat timing, over the 320 ps limit, while no other load of a slice output read over 285 ps on the top
# alone. That bit and slice 0's bit 76, the two over 280 ps, are among the word bits that every slice ties low: a
# TIELOx1 inside the slice drives the top's long wire, which the view, with no arc to a constant output, leaves to the
# top's wire alone, and which repair_design passes over as a constant net. Each net driven by a slice output whose
# loads read over ECO_SLICE_OUT_SLEW_PS on the top alone has those loads moved onto a buffer halfway between the
# slice's pin and their centre, so that each half of the wire is short. A buffer at the pin itself left the whole wire
# to a BUFx8 and read 328.8 ps at the far end after extraction (second round of run top-a0-close6).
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
    # The centre of the pin, counted once for each load, and the loads lies halfway between the pin and their centre
    eco::move_loads $slow BUFx8_ASAP7_75t_R $name [concat [lrepeat [llength $slow] $output] $slow]
    puts [format "eco: %d loads of %s over %.1f ps moved onto %s" [llength $slow] [get_full_name $net] $slow_limit $name]
    incr moved
  }
}
if {!$outputs} {
  error "eco: no net driven by a slice output found"
}
puts "eco: $moved of $outputs slice output nets buffered"
