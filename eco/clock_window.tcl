# Clock window balance on a routed top
#
# Sourced by eco/timing_round.tcl when ECO_CLOCK_WINDOW is set, after the extraction is read and the tree is
# propagated. Flat timing is judged on the late arrival of the rising clock at every sink, slices included, so this
# step aligns the windows of those arrivals rather than their means:
# - a slice's window is its clk pin's late arrival plus the window of its own sinks behind the pin, which
#   ECO_CLOCK_WINDOW gives from flat timing as "corner low high" in ps;
# - a top root's window spans the late arrivals of the sinks below it, memories' clock pins included.
# The slices are first brought to the latest slice pin by a buffer ahead of the pin, then every top root is moved to
# the centre of the slices' windows by taking the balance buffers next to it out of its chain, or by adding one.
# Only the short nets beside the roots and the slice branch buffers change, and every change is listed for the
# reroute in ::eco_clock::nets.

source $::env(PROJECT_ROOT)/flow/lib/clock_balance.tcl

namespace eval eco_clock {
  variable nets {}
  variable added 0
  # Buffers tried for a fine step, slowest first
  variable masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}

# Late arrival of the rising core clock at a pin, in ps
proc eco_clock::late {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco_clock: no pin $pin_name"
  }
  foreach {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 0] eq "clk" && [lindex $key 1] eq $corner} {
      return [expr {$time * 1e12}]
    }
  }
  return ""
}

# Update the timing graph after an edit
proc eco_clock::update {} {
  sta::worst_slack_cmd max
}

# Window {low high count} of the late arrivals at the sinks below a root buffer
proc eco_clock::root_window {root corner} {
  set block [ord::get_db_block]
  set low ""
  set high ""
  set count 0
  foreach name [balance::subtree_sinks [[[$block findInst $root] findITerm Y] getNet]] {
    set time [eco_clock::late $name $corner]
    if {$time eq ""} continue
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
    incr count
  }
  if {!$count} {
    error "eco_clock: no clocked sink below $root"
  }
  return [list $low $high $count]
}

# The instance that drives an input pin's net
proc eco_clock::driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Half-perimeter of the cells on a net, in um
proc eco_clock::span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Take the balance or window buffer that drives a pin out of the chain; 0 if none drives it
# A buffer whose input net is long stays: its loads would move onto that net, whose extraction has no node for them,
# and the timer then left out most of the net's wire delay to them (slice 3's clock pin read 336.9 ps in the round
# and 402.2 ps in sign-off, run top-a0-close1).
proc eco_clock::remove_before {iterm} {
  set buffer [eco_clock::driver $iterm]
  if {$buffer eq "" || ![regexp {^(balance|eco_clock)_} [$buffer getName]]} {
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  if {[eco_clock::span $input] > 20.0} {
    return 0
  }
  puts "eco_clock: removed [$buffer getName] ([[$buffer getMaster] getName])"
  eco_clock::take_out $buffer
  lappend eco_clock::nets [$input getName]
  return 1
}

# Move a buffer's loads onto its input net and delete the buffer and its output net
proc eco_clock::take_out {buffer} {
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $buffer} continue
    $load disconnect
    $load connect $input
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Put a buffer ahead of a pin and give it the master that brings a measure closest to a target
# measure is a command prefix that returns a value in ps; beside names an instance to place the buffer at instead of
# the pin, for a pin on a macro's edge.
proc eco_clock::add_before {iterm target measure {beside ""}} {
  variable added
  variable masters
  set name eco_clock_[incr added]
  while {[[ord::get_db_block] findInst $name] ne "NULL"} {
    set name eco_clock_[incr added]
  }
  set input [$iterm getNet]
  set inst [balance::insert_before [list $iterm] [lindex $masters 0] $name]
  if {$beside ne ""} {
    $inst setLocation {*}[$beside getLocation]
  }
  lappend eco_clock::nets [$input getName] ${name}_net
  set db [ord::get_db]
  set best ""
  foreach master $masters {
    $inst swapMaster [$db findMaster $master]
    eco_clock::update
    set error [expr {abs([{*}$measure] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master $error]
    }
  }
  $inst swapMaster [$db findMaster [lindex $best 0]]
  eco_clock::update
  puts [format "eco_clock: added %s (%s) ahead of %s/%s" $name [lindex $best 0] [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName]]
  return $inst
}

# Centre of a root's window
proc eco_clock::root_centre {root corner} {
  lassign [eco_clock::root_window $root $corner] low high
  return [expr {($low + $high) / 2.0}]
}

# Move a root's window centre to a target, within a tolerance, by the balance buffers ahead of it
proc eco_clock::move_root {root target corner tolerance} {
  set input [[[ord::get_db_block] findInst $root] findITerm A]
  set centre [eco_clock::root_centre $root $corner]
  # Late: take chain buffers out while the root stays later than the target less the tolerance
  while {$centre > $target + $tolerance} {
    if {![eco_clock::remove_before $input]} break
    eco_clock::update
    set centre [eco_clock::root_centre $root $corner]
  }
  # Early: one buffer ahead of the root at a time, each with the master that lands closest
  for {set step 0} {$centre < $target - $tolerance && $step < 8} {incr step} {
    eco_clock::add_before $input $target [list eco_clock::root_centre $root $corner]
    set centre [eco_clock::root_centre $root $corner]
  }
  return $centre
}

# Balance the slices and the top's roots; returns the names of the nets that changed
proc eco_clock::balance {roots slice_master corner inside_low inside_high tolerance} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend pins [$inst findITerm clk]
    }
  }
  if {[llength $pins] == 0} {
    error "eco_clock: no $slice_master instance"
  }
  eco_clock::update
  eco_clock::report $roots $pins $corner $inside_low $inside_high before

  # Take the buffers ahead of a late slice's branch buffer out while they keep every changed net short
  set earliest [tcl::mathfunc::min {*}[lmap iterm $pins {eco_clock::pin_late $iterm $corner}]]
  foreach iterm $pins {
    set branch [eco_clock::driver $iterm]
    if {$branch eq ""} {
      error "eco_clock: nothing drives [[$iterm getInst] getName]/clk"
    }
    while {[eco_clock::pin_late $iterm $corner] > $earliest + $tolerance} {
      if {![eco_clock::remove_before [$branch findITerm A]]} break
      eco_clock::update
    }
  }

  # Bring every slice pin to the latest one
  # The buffer goes straight ahead of the pin, beside the branch buffer, so that both nets that change are short. Put
  # ahead of slice 3's branch buffer, on a long net, the timer read 17 ps for three buffers that sign-off timed at
  # about 83 ps (run top-a0-close1).
  set latest [tcl::mathfunc::max {*}[lmap iterm $pins {eco_clock::pin_late $iterm $corner}]]
  foreach iterm $pins {
    set arrival [eco_clock::pin_late $iterm $corner]
    for {set step 0} {$arrival < $latest - $tolerance && $step < 4} {incr step} {
      set branch [eco_clock::driver $iterm]
      eco_clock::add_before $iterm $latest [list eco_clock::pin_late $iterm $corner] $branch
      set arrival [eco_clock::pin_late $iterm $corner]
    }
  }

  # Centre every root on the slices' windows
  set centres [lmap iterm $pins {expr {[eco_clock::pin_late $iterm $corner] + ($inside_low + $inside_high) / 2.0}}]
  set target [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
  puts [format "eco_clock: slice window centre %.1f ps" $target]
  foreach root $roots {
    eco_clock::move_root $root $target $corner $tolerance
  }
  eco_clock::report $roots $pins $corner $inside_low $inside_high after
  return [lsort -unique $eco_clock::nets]
}

# Lift the top's roots at a second corner to a floor below the slices' latest sinks there
# The slices' pins are reached over long trunk wires, whose delay the corners share, and the top's registers over
# buffers, whose delay falls at the fast corner: after the slow step of run top-a0-close3 the south band's registers
# came 106.8 ps before slice 0's latest at the fast corner (flat timing), against 80.6 ps of skew at the slow one.
# A root whose earliest sink there lies below the floor (latest slice sink less the skew aimed at) gets a buffer ahead
# of it, one at a time, unless that would put its latest sink at the first corner more than the skew aimed at after the
# earliest sink there.
proc eco_clock::floor_roots {roots pins corner inside_low inside_high skew first_corner first_low first_high tolerance} {
  set latest [tcl::mathfunc::max {*}[lmap iterm $pins {expr {[eco_clock::pin_late $iterm $corner] + $inside_high}}]]
  set lows [lmap iterm $pins {expr {[eco_clock::pin_late $iterm $first_corner] + $first_low}}]
  foreach root $roots {
    lappend lows [lindex [eco_clock::root_window $root $first_corner] 0]
  }
  set ceiling [expr {[tcl::mathfunc::min {*}$lows] + $skew}]
  set floor [expr {$latest - $skew}]
  puts [format "eco_clock: floor %.1f ps at %s, ceiling %.1f ps at %s" $floor $corner $ceiling $first_corner]
  foreach root $roots {
    set input [[[ord::get_db_block] findInst $root] findITerm A]
    for {set step 0} {$step < 4} {incr step} {
      lassign [eco_clock::root_window $root $corner] low
      if {$low >= $floor - $tolerance / 2.0} break
      set inst [eco_clock::add_before $input $floor [list eco_clock::root_low $root $corner]]
      lassign [eco_clock::root_window $root $first_corner] first_low first_high
      if {$first_high > $ceiling} {
        puts [format "eco_clock: %s ends at %.1f ps at %s, after %.1f ps; taken out again" [$inst getName] \
          $first_high $first_corner $ceiling]
        eco_clock::take_out $inst
        eco_clock::update
        break
      }
    }
  }
}

proc eco_clock::root_low {root corner} {
  return [lindex [eco_clock::root_window $root $corner] 0]
}

proc eco_clock::pin_late {iterm corner} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set time [eco_clock::late $name $corner]
  if {$time eq ""} {
    error "eco_clock: no clock arrival at $name"
  }
  return $time
}

# Print every window and the skew and insertion that they add up to
proc eco_clock::report {roots pins corner inside_low inside_high label} {
  set low ""
  set high ""
  foreach iterm $pins {
    set pin [eco_clock::pin_late $iterm $corner]
    set window [list [expr {$pin + $inside_low}] [expr {$pin + $inside_high}]]
    puts [format "eco_clock %s: %s pin %.1f ps, window %.1f to %.1f ps" $label [[$iterm getInst] getName] $pin {*}$window]
    lappend lows [lindex $window 0]
    lappend highs [lindex $window 1]
  }
  foreach root $roots {
    lassign [eco_clock::root_window $root $corner] root_low root_high count
    puts [format "eco_clock %s: %s %d sinks, window %.1f to %.1f ps" $label $root $count $root_low $root_high]
    lappend lows $root_low
    lappend highs $root_high
  }
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  puts [format "eco_clock %s: skew %.1f ps, insertion %.1f ps (%s, late, slices from the given window)" $label \
    [expr {$high - $low}] $high $corner]
}
