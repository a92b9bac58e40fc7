# Clock balance against hardened blocks

namespace eval balance {}

# Arrival of the rising clock at a pin at one corner, in seconds, midway between early and late
# The registers' means and the block's insertion delay are midway figures too (clock_arrival::measure). The late
# arrival used before read about 5% more, and the top's registers ended up about 15 ps later than the slices'
# (run top-a0-route3).
proc balance::pin_arrival {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [dict get $corners $corner]
    }
  }
  error "no clock arrival at $pin_name for corner $corner"
}

# A block's insertion delay in seconds: the mean clock arrival of its registers, from the file that the block's views
# state it in (one number in ps after comment lines)
proc balance::block_insertion {path} {
  if {![file exists $path]} {
    error "balance: no insertion file $path"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set values {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![string is double -strict $line] || $line <= 0} {
      error "balance: unreadable line '$line' in $path"
    }
    lappend values $line
  }
  if {[llength $values] != 1} {
    error "balance: expected one value in $path, got [llength $values]"
  }
  puts [format "balance: %s gives an insertion delay of %.1f ps" [file tail $path] [lindex $values 0]]
  return [expr {[lindex $values 0] * 1e-12}]
}

# Put a buffer between a net and some of its load pins, at the pins' centre
proc balance::insert_before {loads master name} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set x 0
  set y 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $loads]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# Names of the clock pins below a net, through buffers, inverters and clock gates
proc balance::subtree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        # The tree builder leaves dummy loads with no output net
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match ICG* $master]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend pending $gated
        }
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

# Mean arrival in seconds of the registers below some root buffers, from a name-to-arrival dictionary
proc balance::mean_below {roots times} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach root $roots {
    foreach name [balance::subtree_sinks [[[$block findInst $root] findITerm Y] getNet]] {
      # The database escapes the brackets in a name, the timer's names do not: without this, only the registers
      # without brackets were counted (run top-a0-route3).
      set name [string map {\\ ""} $name]
      if {[dict exists $times $name]} {
        set total [expr {$total + [dict get $times $name]}]
        incr count
      }
    }
  }
  if {!$count} {
    error "balance: no registers below $roots"
  }
  return [expr {$total / $count}]
}

# Arrival of every register's clock at one corner, by pin name
proc balance::register_times {clock corner} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name registers means
  set times {}
  dict for {pin corners} $registers {
    if {[dict exists $corners $corner]} {
      dict set times [sta::get_full_name $pin] [dict get $corners $corner]
    }
  }
  return $times
}

# Delay each root of plain registers until their mean arrival meets that of the registers below the gated roots
proc balance::plain_roots {clock plain gated {corner slow} {tolerance 15e-12}} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  for {set round 0} {$round < 20} {incr round} {
    set times [balance::register_times $clock $corner]
    set reference [balance::mean_below $gated $times]
    set early 0
    foreach root $plain {
      set mean [balance::mean_below [list $root] $times]
      puts [format "balance: %s mean %.1f ps against %.1f ps below the clock gates" $root [expr {$mean * 1e12}] \
        [expr {$reference * 1e12}]]
      if {$mean < $reference - $tolerance} {
        balance::insert_before [list [[$block findInst $root] findITerm A]] BUFx4_ASAP7_75t_L balance_plain_${round}_$root
        incr early
      }
    }
    if {!$early} return
  }
  error "balance: plain roots still early"
}

# Block offsets: each block clock pin's arrival plus the block's own insertion delay, less the mean arrival of the registers
# outside the blocks, in seconds
proc balance::offsets {clock pins block_latency corner} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name registers means
  set mean [dict get $means $corner]
  set offsets {}
  foreach iterm $pins {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend offsets [expr {[balance::pin_arrival $pin_name $corner] + $block_latency - $mean}]
  }
  puts [format "balance: register mean %.1f ps, block offsets %s ps" [expr {$mean * 1e12}] \
    [join [lmap offset $offsets {format %.1f [expr {$offset * 1e12}]}] " "]]
  return $offsets
}

# Bring every block's registers within a tolerance of the mean arrival of the registers outside the blocks.
# While any block is late, the registers outside are delayed at the inputs of their band buffers. Then each block that is
# early is delayed at its clock pin by the buffer that lands it inside the window.
proc balance::blocks {clock master block_latency band_buffers {corner slow} {tolerance 15e-12}} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
  }
  set_propagated_clock [all_clocks]
  set added 0
  for {set round 0} {$round < 20} {incr round} {
    set offsets [balance::offsets $clock $pins $block_latency $corner]
    if {[tcl::mathfunc::max {*}$offsets] <= $tolerance} break
    foreach buffer $band_buffers {
      set inst [$block findInst $buffer]
      balance::insert_before [list [$inst findITerm A]] BUFx4_ASAP7_75t_L balance_band_${round}_$buffer
      incr added
    }
  }
  # A BUFx2 at a slice's clock pin adds about 50 ps, more than the window, so a buffer that overshoots
  # is swapped for stronger ones, which add less.
  set masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set db [ord::get_db]
  for {set round 0} {$round < 20} {incr round} {
    set early {}
    for {set index 0} {$index < [llength $pins]} {incr index} {
      set iterm [lindex $pins $index]
      if {[lindex $offsets $index] < -$tolerance} {
        set inst [balance::insert_before [list $iterm] [lindex $masters 0] balance_pin_${round}_[[$iterm getInst] getId]]
        lappend early $index $inst
        incr added
      }
    }
    if {![llength $early]} break
    set offsets [balance::offsets $clock $pins $block_latency $corner]
    foreach {index inst} $early {
      for {set step 1} {$step < [llength $masters] && [lindex $offsets $index] > $tolerance} {incr step} {
        $inst swapMaster [$db findMaster [lindex $masters $step]]
        set offsets [balance::offsets $clock $pins $block_latency $corner]
      }
    }
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  puts [format "balance: %d buffers added, block offsets from %.1f to %.1f ps" $added [expr {$low * 1e12}] [expr {$high * 1e12}]]
  if {$low < -$tolerance || $high > $tolerance} {
    error "balance: blocks left outside the tolerance"
  }
}
