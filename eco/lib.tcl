# ECO round helpers

namespace eval eco {}

# Cells that count for the limits: no fill, decap, tap or macro
proc eco::is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} { return 0 }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} { return 0 }
  set name [$master getName]
  if {[string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} { return 0 }
  return 1
}

proc eco::placed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco::is_logic $inst]} { incr count }
  }
  return $count
}

# Master, place and orientation of every logic cell
proc eco::snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco::is_logic $inst]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Cells added, resized or moved since a snapshot, as {name kind old_master new_master}
# A cell that was resized and moved is listed twice, once for each kind.
proc eco::changed {before} {
  set changes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco::is_logic $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend changes [list $name added "" $master]
      continue
    }
    lassign [dict get $before $name] old_master location orient
    if {$old_master ne $master} {
      lappend changes [list $name resized $old_master $master]
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend changes [list $name moved $old_master $master]
    }
  }
  return $changes
}

# Instances of the clock network: drivers of clock nets, the clock gates included
proc eco::clock_network {} {
  set cells {}
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set nets [$net getName] $net }
  }
  foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set cells [[$iterm getInst] getName] 1 }
    }
  }
  return [dict keys $cells]
}

# Worst slack, total negative slack, failing endpoints and electrical misses
proc eco::report_timing {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    puts [format "eco %s: corner %s, worst setup slack %s ps, worst hold slack %s ps" $label $name \
      [sta::format_time $setup 1] [sta::format_time $hold 1]]
  }
  puts [format "eco %s: setup tns %s ps over %d endpoints, hold tns %s ps over %d endpoints" $label \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] [sta::endpoint_violation_count max] \
    [sta::format_time [sta::total_negative_slack_cmd min] 1] [sta::endpoint_violation_count min]]
  puts [format "eco %s: slew misses %d, capacitance misses %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Slew and capacitance misses
# Neither the Liberty nor the SDC sets a fanout limit, and the fanout count crashes without one.
proc eco::electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Hold every net that meets its limits out of repair_design
# repair_design builds a tree from the global route of every net that it reaches, and on the top of run
# top-a0-close4 the route of one net within a single routing cell reached one of its two loads (RSZ-0074), on the
# database's guides and after a fresh global route alike. A design-wide slew limit at the repair's margin names the
# nets that the repair has to see, with those that miss a capacitance limit, and every other net that is not already
# dont_touch is set so until the repair is done. The limit is then lifted above every cell's own.
proc eco::hold_clean_nets {slew_limit} {
  set_max_transition $slew_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set listing [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set repair [dict create]
  foreach line [split $listing "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} continue
    set bterm [[ord::get_db_block] findBTerm $name]
    set pin [sta::find_pin $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      set net_name [[$bterm getNet] getName]
    } elseif {$pin ne "NULL" && $pin ne "" && [$pin net] ne "NULL" && [$pin net] ne ""} {
      set net_name [get_full_name [$pin net]]
    } else {
      error "eco: no net for $name in the slew and capacitance report"
    }
    dict set repair $net_name 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $repair [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "eco: [dict size $repair] nets left to repair_design below $slew_limit ps, [llength $held] held"
  return $held
}

proc eco::release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# Failing endpoints with their slack, setup and hold
proc eco::write_endpoints {file_name} {
  set out [open $file_name w]
  foreach {check kind} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      puts $out [format "%s %s %.1f" $kind [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
  close $out
}

# Slack of an endpoint pin or port by its full name
proc eco::endpoint_slack {name kind} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { error "eco: endpoint $name not found" }
  return [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
}

# Share of SLVT among the logic cells
proc eco::slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco::is_logic $inst]} continue
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

# Stop the round if it touches too many cells or uses too much SLVT
proc eco::check_limits {changes frozen_cells touch_limit slvt_limit} {
  set count [dict create added 0 resized 0 moved 0]
  foreach change $changes {
    dict incr count [lindex $change 1]
  }
  set touched [expr {[dict get $count added] + [dict get $count resized] + [dict get $count moved]}]
  set share [expr {100.0 * $touched / $frozen_cells}]
  set slvt [eco::slvt_share]
  puts [format "eco: %d added, %d resized, %d moved: %.2f%% of %d cells touched (limit %.1f%%), SLVT %.1f%% (limit %.1f%%)" \
    [dict get $count added] [dict get $count resized] [dict get $count moved] $share $frozen_cells $touch_limit \
    $slvt $slvt_limit]
  if {$share > $touch_limit} {
    error "eco: the round touches [format %.2f $share]% of the cells"
  }
  if {$slvt > $slvt_limit} {
    error "eco: SLVT is [format %.1f $slvt]% of the cells"
  }
}

# Lock every cell that kept its master and place; returns the locked cells
proc eco::lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc eco::unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Two masters with the same outline and pin shapes, such as Vt flavours of one cell
proc eco::same_footprint {old_name new_name} {
  set db [ord::get_db]
  set old [$db findMaster $old_name]
  set new [$db findMaster $new_name]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} { return 0 }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set shapes [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set other_shapes [lmap box [[lindex [$other getMPins] 0] getGeometry] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {$shapes ne $other_shapes} { return 0 }
  }
  return 1
}

# Signal nets on cells that were added, moved or given another footprint
proc eco::nets_to_reroute {before} {
  set nets {}
  foreach change [eco::changed $before] {
    lassign $change name kind old_master new_master
    if {$kind eq "resized" && [eco::same_footprint $old_master $new_master]} continue
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc eco::destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Take the clock tree's non-default rule off the nets that keep their wires
# The router re-checks the wires that it reads back from the database against the rule's double spacing and marks
# them against the power rails, where its own route had left them clean; the wires stay as they were routed.
# Returns the number of nets whose rule was taken off.
proc eco::clear_kept_ndr {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr count
  }
  return $count
}

# Detailed route, retried where the router finds a pin without access
# A rerouted neighbour can take the last access point of a pin whose net was not touched, which
# stops the router (DRT-1231). The nets of those pins lose their wires too, and the router runs again.
# end_iter, if given, ends the router's search early, to read a route that does not converge.
proc eco::route_once {drc_file end_iter} {
  set block [ord::get_db_block]
  set route [list ::detailed_route -output_drc $drc_file -verbose 1]
  if {$end_iter ne ""} {
    lappend route -droute_end_iter $end_iter
  }
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    file delete $drc_file
    set failed [catch {tee -variable output $route} message]
    if {!$failed} break
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 4 || ![llength $blocked]} { error $message }
    set nets {}
    foreach {line pin_name} $blocked {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { error "eco: no instance for $pin_name" }
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      if {$net ne "NULL"} { lappend nets $net }
    }
    puts "eco: route attempt $attempt stopped at [llength $nets] pins without access, their nets lose their wires"
    eco::destroy_wires $nets
  }
}

# The router's markers in its report: the number of violations and the signal nets that they name
# The router writes the report on every route, empty when it is clean, and eco::route_once deletes it before each
# attempt, so a missing report is an error, never a clean route.
proc eco::read_markers {drc_file} {
  if {![file exists $drc_file]} {
    error "eco: the router wrote no report $drc_file"
  }
  set channel [open $drc_file]
  set text [read $channel]
  close $channel
  set count [llength [regexp -all -inline -line {^violation type} $text]]
  set block [ord::get_db_block]
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: no net $name for a marker in $drc_file" }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $name $net
    }
  }
  return [list $count [dict values $nets]]
}

# Detailed route
# failed_db, if given, receives the routed database when violations are left, for a repair in a session of its own
# (eco/route_repair.tcl). The report is kept as drc_file.pass.
proc eco::route {drc_file {failed_db ""} {end_iter ""} {pass 0}} {
  eco::route_once $drc_file $end_iter
  lassign [eco::read_markers $drc_file] violations nets
  file copy -force $drc_file $drc_file.$pass
  puts "eco: detailed route pass $pass left $violations violations"
  if {$violations} {
    if {$failed_db ne ""} {
      write_db $failed_db
      puts "eco: the routed database with its violations written to $failed_db"
    }
    error "eco: detailed route left $violations violations"
  }
}

# Clear the markers in a new session
# The router's own passes can stop short of a clean route on a few shorts between a kept wire and a rerouted one: the
# closing round of the top with the tree's rule taken off (run top-a0-close5) ended at 23 violations, 16 of them shorts,
# after 45 iterations. The nets that the markers name lose their wires and are routed again. This must run in a
# session that has not routed yet: the router keeps its own copy of the design between calls, so in the round's
# session it put back the destroyed wires and ended on the same 23 markers after each of two such passes, where a new
# session on the failed database read 41 and then 0 (record "Top A0 closing round 5, repeated").
proc eco::repair_route {drc_file failed_db end_iter pass} {
  lassign [eco::read_markers $drc_file] violations nets
  if {!$violations} { error "eco: $drc_file names no violation to repair" }
  if {![llength $nets]} { error "eco: $violations violations name no signal net to route again" }
  puts "eco: repair pass $pass: [llength $nets] nets named by $violations markers lose their wires"
  eco::destroy_wires $nets
  eco::route $drc_file $failed_db $end_iter $pass
}

# Take the round's dont_touch off every cell and net
# The round sets the clock network dont_touch, and global_connect skips dont_touch cells (ODB-0383).
proc eco::clear_dont_touch {} {
  set cleared 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; incr cleared }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0; incr cleared }
  }
  return $cleared
}

# Every changed cell, for the round's record
proc eco::write_changes {changes file_name} {
  set out [open $file_name w]
  foreach change $changes {
    puts $out [join $change " "]
  }
  close $out
}

# Buffer output ports whose net a cell drives directly
# The scan stitch ties each scan_out port to its chain's last flop, and sign-off wants a buffer between
# a port and the logic behind it. The buffer is placed at the port and legalized with the other changes.
proc eco::buffer_outputs {pattern master} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: output [$bterm getName] has no driver"
    }
    if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
    set name [regsub -all {[\[\]]} "port_buffer_[$bterm getName]" "_"]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [eco::pin_centre $bterm] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${name}_net]
    $bterm disconnect
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    incr added
  }
  puts "eco: $added output ports matching $pattern buffered with $master"
  return $added
}

# Centre of a port's first pin, pulled inside the core
proc eco::pin_centre {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
    return [list $x $y]
  }
  error "eco: port [$bterm getName] is not placed"
}

# Move some load pins of a net onto a buffer of their own, at the centre of the pins in at (their own by default)
proc eco::move_loads {pins master name {at {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  if {![llength $at]} {
    set at $pins
  }
  foreach pin $at {
    # The timer's name of a pin escapes the brackets of a flattened instance name, which findITerm does not take
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco: no instance pin for [get_full_name $pin]"
    }
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set location [list [expr {$x / [llength $at] / $dbu}] [expr {$y / [llength $at] / $dbu}]]
  insert_buffer -buffer_cell $master -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
}

# Move the load pins that extraction puts over the slew limit onto a buffer of their own, at their centre
# Only nets with at least min_loads such pins are split, since a single slow load sits at the end of a long wire
# that a buffer beside it would not shorten.
proc eco::split_slow_loads {master min_loads} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set by_net {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} continue
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set split 0
  dict for {net_name pins} $by_net {
    if {[llength $pins] < $min_loads} continue
    set name eco_split_$split
    eco::move_loads $pins $master $name
    puts "eco: [llength $pins] slow loads of $net_name moved onto $name"
    incr split
  }
  return $split
}

# Stop if a signal net with a driver and a load has no wire after the route
proc eco::check_routed {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wire after the route: [lrange $unrouted 0 9]"
  }
  puts "eco: every signal net with two or more pins has a wire"
}

# Copy a SPEF file without the nets that an edit changed
# A net whose pins an edit changed keeps its old extraction on reading, pins that left it included: a buffer put
# between balance_pin_0_13935 and u_slice1/clk read the slice pin's 10 fF on its input net, and the slice pin 39 ps
# late (run top-a0-close2, stopped before routing). Left out, those nets keep their placement estimates.
# Returns the number of nets left out.
proc eco::filter_spef {from to names} {
  set drop {}
  foreach name $names {
    dict set drop [string map {\\ {}} $name] 1
  }
  set in [open $from]
  set out [open $to w]
  set ids {}
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set id [lindex [split $line] 1]
      if {[dict exists $ids $id] || [dict exists $drop [string map {\\ {}} $id]]} {
        set skip 1
        incr dropped
        continue
      }
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
      if {[dict exists $drop [string map {\\ {}} $name]]} {
        dict set ids $id 1
      }
    }
    puts $out $line
  }
  close $in
  close $out
  return $dropped
}
