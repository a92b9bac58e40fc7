# Netlist, Liberty, parasitics and constraints read back

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set failures 0
proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# Count the drivers that no parasitics annotate
proc unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "check: no count in the parasitic annotation report: $report"
  }
  return $count
}

# Load the kit, the macros and the slow corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# Link the logical netlist
read_verilog $views/$level.v
link_design $level
set ports [lmap port [get_ports *] {get_full_name $port}]
set cells [get_cells *]
set timed 0
foreach cell $cells {
  if {[get_property $cell liberty_cell] ne ""} {
    incr timed
  }
}
puts "check: $level.v has [llength $ports] ports and [llength $cells] cells, $timed of them with a timing view"
if {![llength $ports] || ![llength $cells] || $timed != [llength $cells]} {
  fail "$level.v is empty or holds cells without a timing view"
}

# Read every corner's parasitics, the slow one last
set bare [unannotated]
foreach corner {typical fast slow} {
  if {[catch {read_spef $views/${level}_$corner.spef} message]} {
    fail "${level}_$corner.spef can't be read: $message"
    continue
  }
  set left [unannotated]
  puts "check: ${level}_$corner.spef leaves $left of $bare drivers unannotated"
  if {$left >= $bare} {
    fail "${level}_$corner.spef annotates no driver"
  }
}

# Read the mode's constraints alone and time them again
read_sdc $views/${level}_$mode.sdc
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  fail "${level}_$mode.sdc defines no clock clk"
} else {
  set period [get_property $clock period]
  puts "check: ${level}_$mode.sdc gives clk a period of $period ps"
  if {abs($period - $::env(HANDOFF_PERIOD_PS)) > 0.001} {
    fail "${level}_$mode.sdc gives clk $period ps against $::env(HANDOFF_PERIOD_PS) ps"
  }
}
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
set file [open $::env(HANDOFF_SLACK) r]
lassign [read $file] written_setup written_hold
close $file
puts "check: worst setup $setup and hold $hold ps, $written_setup and $written_hold ps when written"
if {abs($setup - $written_setup) > 0.01 || abs($hold - $written_hold) > 0.01} {
  fail "${level}_$mode.sdc times the netlist otherwise than the constraints that it was written from"
}

# Read the level's timing views back, in the functional session
# They are read only after the netlist is timed: read before it, they lowered the load that the timer gave the B0
# top's output scan_out[34] by 2 fF and raised its slack from 42.3 to 45.9 ps, so that the written constraints
# seemed to time the netlist otherwise than their source (run top-a0-reset4).
# write_timing_model gives the supply ports as plain inputs, so the abstract's supply pins are taken as ports too.
if {$mode eq "func"} {
  set file [open $views/$level.lef r]
  set supplies [lmap {match pin} [regexp -all -inline {PIN (\S+)\s+(?:DIRECTION \S+ ;\s+)?USE (?:POWER|GROUND) ;} [read $file]] {set pin}]
  close $file
  puts "check: supply pins of $level.lef {$supplies}"
  foreach {corner kit} {slow WC typical TC fast BC} {
    set file [open $views/${level}_$corner.lib r]
    set header [read $file 4000]
    close $file
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage] || abs($voltage - $::env(${kit}_VOLTAGE)) > 1e-6} {
      fail "${level}_$corner.lib does not state the $corner corner voltage of $::env(${kit}_VOLTAGE) V"
    }
    read_liberty $views/${level}_$corner.lib
    set pins [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] {get_full_name $pin}]
    set missing {}
    foreach port $ports {
      if {$port ni $pins} {
        lappend missing $port
      }
    }
    set extra {}
    foreach pin $pins {
      if {$pin ni $ports && $pin ni $supplies && [lsearch -glob $ports "$pin\\\[*"] < 0} {
        lappend extra $pin
      }
    }
    puts "check: ${level}_$corner.lib has [llength $pins] pins and buses"
    if {![llength $pins] || [llength $missing] || [llength $extra]} {
      fail "${level}_$corner.lib lacks ports {[lrange $missing 0 9]} and has other pins {[lrange $extra 0 9]}"
    }
  }
}

# Read the slice's mean clock arrival at each corner, which the top's flow balances against
if {$mode eq "func" && $level eq "rsc_slice"} {
  foreach corner {slow typical fast} {
    set file [open $views/${level}_$corner.insertion r]
    set figure [lindex [split [string trim [read $file]] \n] end]
    close $file
    puts "check: ${level}_$corner.insertion states $figure"
    if {![string is double -strict $figure] || $figure <= 0} {
      fail "${level}_$corner.insertion states no mean clock arrival"
    }
  }
}

if {$failures} {
  error "check: $failures failures in the timing views of $level"
}
puts "check: timing views of $level pass in $mode"
