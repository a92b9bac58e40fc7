# Bring early memory clock pins up to the clock step's floor at the fast corner
# Sourced through eco/close_round2.tcl in the top's second closing round, after the round's clock step, with the
# round's design, parasitics and constraints loaded and the clock network set dont_touch. FIFO memory 0's write and
# read clock pins hang straight on their clock gates, with no tree below, while every register below a gate sits
# behind a leaf buffer. On run top-a0-reset3, flat timing read them at 264.7 and 281.2 ps at the fast corner, the
# earliest top register at 289.3 ps and slice 0's latest register at 382.6 ps: 117.9 ps of skew against the 100 ps of
# the specification, and about 93 ps without the two pins. The step's whole-root moves can't reach them, since every
# other sink below the south root is later. The floor is the one that the clock step gives the top's roots
# (eco_clock::floor_roots): the latest slice sink at the corner of ECO_CLOCK_FLOOR, a slice's given by its pin and the
# window's high end, less the skew aimed at. Each memory clock pin on clk that arrives below the floor, less half the
# step's tolerance, gets a BUFx4 ahead of it, placed at the pin, then another ahead of that one, until it reaches the
# floor or has four. A first buffer alone takes the pin's load off the gate and made the pin earlier in a trial on the
# signed-off database of run top-a0-reset3 (5.7 ps at the fast corner, 25.9 ps at the slow one); each further one
# added 14.7 ps at the fast corner and 25.4 ps at the slow one, with 39.3 ps of slew at the pin at the typical corner.
# No buffer goes in where the pin's slow arrival (corner of ECO_CLOCK_WINDOW) plus 30 ps would pass the latest sink
# there, a slice's given by its pin and the window's high end, so that the step never sets the slow corner's insertion
# or skew. The buffers and their nets join the frozen clock network, so the round's repairs leave them alone and its
# end releases them with the rest.
set memory_master BUFx4_ASAP7_75t_L
set memory_step_slow 30.0
set memory_most 4
foreach variable {ECO_CLOCK_FLOOR ECO_CLOCK_WINDOW} {
  if {![env_var_exists_and_non_empty $variable]} {
    error "eco: the memory clock step needs $variable"
  }
}
lassign $::env(ECO_CLOCK_FLOOR) memory_fast - memory_floor_high memory_skew
lassign $::env(ECO_CLOCK_WINDOW) memory_slow - memory_window_high memory_tolerance
if {$memory_tolerance eq ""} {
  set memory_tolerance 6.0
}
set memory_tolerance [expr {$memory_tolerance / 2.0}]
if {![info exists clock_cells]} {
  error "eco: the memory clock step runs inside eco/timing_round.tcl, after the clock network is frozen"
}

# Late arrival of the rising clk at a pin at a corner, in ps; empty where clk does not reach it
proc eco::clk_late {pin corner} {
  foreach {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 0] eq "clk" && [lindex $key 1] eq $corner} {
      return [expr {$time * 1e12}]
    }
  }
  return ""
}

# Memory clock pins, the floor at the fast corner, the latest sink at the slow corner and the earliest standard
# register at the fast corner
proc eco::memory_survey {fast floor_high skew slow window_high} {
  set memories {}
  set earliest ""
  set latest ""
  set latest_fast ""
  sta::worst_slack_cmd max
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set slow_time [eco::clk_late $pin $slow]
    if {$slow_time eq ""} continue
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getName] eq "rsc_slice"} {
      set slow_time [expr {$slow_time + $window_high}]
      set fast_time [expr {[eco::clk_late $pin $fast] + $floor_high}]
      if {$latest_fast eq "" || $fast_time > $latest_fast} { set latest_fast $fast_time }
    } elseif {[$master isBlock]} {
      lappend memories $pin
    } else {
      set fast_time [eco::clk_late $pin $fast]
      if {$earliest eq "" || $fast_time < $earliest} { set earliest $fast_time }
    }
    if {$latest eq "" || $slow_time > $latest} { set latest $slow_time }
  }
  if {![llength $memories] || $earliest eq "" || $latest_fast eq ""} {
    error "eco: found [llength $memories] memory clock pins, and a slice or a standard register on clk is missing"
  }
  return [list $memories [expr {$latest_fast - $skew}] $latest $earliest]
}

lassign [eco::memory_survey $memory_fast $memory_floor_high $memory_skew $memory_slow $memory_window_high] \
  memory_pins memory_floor memory_ceiling memory_earliest
puts [format "eco: memory clocks: %d pins, floor %.1f ps at %s (earliest register %.1f ps), latest %.1f ps at %s" \
  [llength $memory_pins] $memory_floor $memory_fast $memory_earliest $memory_ceiling $memory_slow]
set memory_added 0
foreach pin $memory_pins {
  set pin_name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set start [eco::clk_late $pin $memory_fast]
  for {set count 0} {$count < $memory_most} {incr count} {
    set fast_time [eco::clk_late $pin $memory_fast]
    set slow_time [eco::clk_late $pin $memory_slow]
    if {$fast_time >= $memory_floor - $memory_tolerance} break
    if {$slow_time + $memory_step_slow > $memory_ceiling} {
      puts [format "eco: memory clock %s stops at %.1f ps: %.1f ps at %s leaves no room for a buffer" $pin_name \
        $fast_time $slow_time $memory_slow]
      break
    }
    set net [get_nets -of_objects $pin]
    unset_dont_touch $net
    set name eco_memory_clock_$memory_added
    insert_buffer -buffer_cell $memory_master -load_pins $pin -location $location -buffer_name $name \
      -net_name ${name}_net
    # insert_buffer may append a number to the names that it is given, so the buffer is found from the pin
    set new_net [$iterm getNet]
    $new_net setSigType CLOCK
    set buffer [[$new_net getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ne $memory_master} {
      error "eco: memory clock $pin_name is not driven by a new $memory_master"
    }
    lappend clock_cells [$buffer getName]
    incr memory_added
    sta::worst_slack_cmd max
  }
  set fast_time [eco::clk_late $pin $memory_fast]
  puts [format "eco: memory clock %s: %d buffers, %.1f to %.1f ps at %s, %.1f ps at %s" $pin_name $count $start \
    $fast_time $memory_fast [eco::clk_late $pin $memory_slow] $memory_slow]
  if {$fast_time < $memory_floor - $memory_tolerance} {
    puts [format "eco: memory clock %s stays %.1f ps below the floor" $pin_name \
      [expr {$memory_floor - $fast_time}]]
  }
}
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $clock_cells] -filter "direction == output"]]
puts "eco: $memory_added buffers ahead of memory clock pins"
