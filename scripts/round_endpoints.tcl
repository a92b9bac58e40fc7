# B0 round endpoints

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. eco lib.tcl]

set round $::env(ROUND_NAME)
set phase $::env(ROUND_PHASE)
set state_file $::env(ROUND_STATE)
set period $::env(ROUND_PERIOD_PS)
set margin ""
if {[env_var_exists_and_non_empty ROUND_MARGIN_PS]} {
  set margin $::env(ROUND_MARGIN_PS)
}
if {$phase ni {before after}} {
  error "round: ROUND_PHASE must be before or after, not $phase"
}
set folder $::env(ROUND_[string toupper $phase])
foreach file_name [list $folder/6_final.odb $folder/6_final.spef $::env(ROUND_SDC)] {
  if {![file exists $file_name]} {
    error "round: $file_name does not exist"
  }
}

# Read the database with its extraction at both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $folder/6_final.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach scene {slow fast} {
  if {$scene ni [sta::scenes]} {
    error "round: the flow defines no $scene corner"
  }
}
foreach scene [sta::scenes] {
  read_spef -corner $scene $folder/6_final.spef
}

# Constrain the functional mode at the B0 period
set ::CLOCK_PERIOD_PS $period
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(ROUND_SDC)
set_propagated_clock [all_clocks]
puts "round $round $phase: $folder at $period ps, func mode"

# Stop on loaded nets that the extraction left out
# Drivers without loads (the tree's dummy loads, unused memory outputs) have no extracted net and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "round: no count of unannotated drivers in the annotation report"
}
set listed 0
set loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} break
  if {[string trim $line] eq ""} continue
  incr listed
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[set bterm [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
    set net {}
    if {[$bterm getNet] ne "NULL"} {
      set net [get_nets -quiet [[$bterm getNet] getName]]
    }
  } else {
    error "round: unannotated driver $name not found"
  }
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded $name
  }
}
if {![info exists partial] || $listed != $unannotated} {
  error "round: the annotation report lists $listed of $unannotated unannotated drivers"
}
puts "round $round $phase: $unannotated drivers without extraction, [llength $loaded] of them with loads,\
  $partial partially annotated"
if {[llength $loaded] || $partial} {
  error "round: drivers with loads lack extraction in $folder/6_final.spef: [lrange $loaded 0 9]"
}

# Endpoints by slack, setup at the slow corner and hold at the fast corner
# Each path group gives its own paths, so the lists are merged per endpoint and sorted.
set corner_of {setup slow hold fast}
set delay_of {setup max hold min}
proc endpoints {check count slack_max} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay [dict get $::delay_of $check] \
      -scenes [dict get $::corner_of $check] -group_path_count $count -endpoint_path_count 1 \
      -slack_max $slack_max -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  set rows {}
  dict for {name slack} $worst {
    lappend rows [list $name $slack]
  }
  return [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]
}

proc below {check limit} {
  return [lmap row [endpoints $check 1000000 $limit] {
    if {[lindex $row 1] >= $limit} continue
    set row
  }]
}

proc failing {check} {
  return [below $check 0]
}

proc endpoint_slack {name check} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "round: endpoint $name matches [llength $pin] pins"
  }
  set paths [find_timing_paths -to $pin -path_delay [dict get $::delay_of $check] \
    -scenes [dict get $::corner_of $check] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "round: no timed path ends at $name"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# Record the starting database
if {$phase eq "before"} {
  set out [open $state_file w]
  puts $out [join [list period $period] \t]
  puts $out [join [list database $folder] \t]
  foreach check {setup hold} {
    set rows [failing $check]
    puts "round $round before: $check, [llength $rows] failing endpoints"
    puts $out [join [list count $check [llength $rows]] \t]
    foreach row $rows {
      puts $out [join [list fail $check {*}$row] \t]
    }
    foreach row [endpoints $check 10 1e30] {
      puts $out [join [list worst $check {*}$row] \t]
    }
  }
  if {$margin ne ""} {
    set count_below [llength [below setup $margin]]
    puts "round $round before: setup, $count_below endpoints below the round's $margin ps margin"
    puts $out [join [list margin $margin $count_below] \t]
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco::is_logic $inst]} continue
    lassign [$inst getLocation] x y
    puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
    incr cells
  }
  close $out
  puts "round $round before: $cells placed cells written to $state_file"
  exit
}

# Read the starting database's record
if {![file exists $state_file]} {
  error "round: no record of the starting database in $state_file (run the before phase first)"
}
set before_cells [dict create]
set before_count [dict create]
set before_failing [dict create setup {} hold {}]
set before_worst [dict create setup {} hold {}]
set channel [open $state_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    period {
      if {[lindex $fields 1] != $period} {
        error "round: the starting database was timed at [lindex $fields 1] ps, not $period ps"
      }
    }
    database {
      set before_folder [lindex $fields 1]
    }
    count {
      dict set before_count [lindex $fields 1] [lindex $fields 2]
    }
    margin {
      if {[lindex $fields 1] ne $margin} {
        error "round: the starting database was counted against a [lindex $fields 1] ps margin, not $margin ps"
      }
      set below_before [lindex $fields 2]
    }
    fail {
      dict lappend before_failing [lindex $fields 1] [lrange $fields 2 3]
    }
    worst {
      dict lappend before_worst [lindex $fields 1] [lrange $fields 2 3]
    }
    cell {
      if {[llength $fields] != 6} {
        error "round: $state_file line $line_number is not a cell record: $line"
      }
      dict set before_cells [lindex $fields 1] [lrange $fields 2 5]
    }
    default {
      error "round: $state_file line $line_number is not understood: $line"
    }
  }
}
close $channel
foreach check {setup hold} {
  if {![dict exists $before_count $check]} {
    error "round: $state_file holds no $check count"
  }
  if {[llength [dict get $before_failing $check]] != [dict get $before_count $check]} {
    error "round: $state_file lists [llength [dict get $before_failing $check]] failing $check endpoints,\
      not [dict get $before_count $check]"
  }
}
if {![info exists before_folder]} {
  error "round: $state_file names no database"
}
if {![dict size $before_cells]} {
  error "round: $state_file holds no cells"
}
if {$before_folder eq $folder} {
  error "round: the database before and after the round is the same ($folder)"
}

# Give each endpoint that failed before the round its slack now
set rows {}
set summary {}
foreach check {setup hold} {
  set fixed 0
  foreach row [dict get $before_failing $check] {
    lassign $row name slack_before
    set slack_after [endpoint_slack $name $check]
    if {$slack_after >= 0} {
      incr fixed
    }
    lappend rows [list $check $name $slack_before $slack_after]
  }
  set count_before [dict get $before_count $check]
  set now_failing [failing $check]
  set added [llength [lmap row $now_failing {
    if {[lsearch -exact -index 0 [dict get $before_failing $check] [lindex $row 0]] < 0} {
      lindex $row 0
    } else {
      continue
    }
  }]]
  set line [format "%s: %d failing endpoints before, %d after; of those before, %d pass and %d still fail;\
    %d fail only after" $check $count_before [llength $now_failing] $fixed [expr {$count_before - $fixed}] $added]
  puts "round $round after: $line"
  lappend summary $line
  dict set after_worst $check [endpoints $check 10 1e30]
}

if {$margin ne ""} {
  if {![info exists below_before]} {
    error "round: $state_file holds no count against the $margin ps margin"
  }
  set line [format "setup margin: %d endpoints below %s ps before, %d after" $below_before $margin \
    [llength [below setup $margin]]]
  puts "round $round after: $line"
  lappend summary $line
}

# Compare the cells
# A cell whose master keeps its function and drive and changes only the Vt suffix is a Vt swap; any other change of
# master is a resize, whatever its Vt.
proc split_master {name} {
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
    return [list $base $vt]
  }
  return [list $name ""]
}
set kinds [dict create resized 0 revt 0 buffers 0 other_added 0 removed 0 moved 0]
set vt_swaps [dict create]
set added_masters [dict create]
set touched [dict create]
set after_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![eco::is_logic $inst]} continue
  incr after_cells
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before_cells $name]} {
    if {[regexp {^(BUF|HB)} $master]} {
      dict incr kinds buffers
    } else {
      dict incr kinds other_added
    }
    dict incr added_masters $master
    dict set touched $name 1
    continue
  }
  lassign [dict get $before_cells $name] old_master x y orient
  if {$old_master ne $master} {
    lassign [split_master $old_master] old_base old_vt
    lassign [split_master $master] base vt
    if {$old_base eq $base && $old_vt ne "" && $vt ne ""} {
      dict incr kinds revt
      dict incr vt_swaps "$old_vt to $vt"
    } else {
      dict incr kinds resized
    }
    dict set touched $name 1
  }
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict incr kinds moved
    dict set touched $name 1
  }
}
set block [ord::get_db_block]
dict for {name fields} $before_cells {
  if {[$block findInst $name] eq "NULL"} {
    dict incr kinds removed
  }
}

# Count the round against the limit as the round itself does: added, resized and moved cells over the cells
# before the round, where a cell that was resized and moved counts twice
set cells_before [dict size $before_cells]
set added_count [expr {[dict get $kinds buffers] + [dict get $kinds other_added]}]
set limit_count [expr {$added_count + [dict get $kinds resized] + [dict get $kinds revt] + [dict get $kinds moved]}]
set limit_share [expr {100.0 * $limit_count / $cells_before}]
set distinct_share [expr {100.0 * [dict size $touched] / $cells_before}]
lappend summary [format "cells: %d before, %d after" $cells_before $after_cells]
lappend summary [format "resized %d, re-Vt %d, buffers added %d, other cells added %d, removed %d, moved %d" \
  [dict get $kinds resized] [dict get $kinds revt] [dict get $kinds buffers] [dict get $kinds other_added] \
  [dict get $kinds removed] [dict get $kinds moved]]
foreach {label counts} [list "re-Vt by flavour" $vt_swaps "added by master" $added_masters] {
  set items [lmap {key count} [lsort -stride 2 $counts] { format "%s %d" $key $count }]
  lappend summary "$label: [expr {[llength $items] ? [join $items {, }] : "none"}]"
}
lappend summary [format "touched as the limit counts them (added + resized + re-Vt + moved): %d, %.2f%% of %d (limit 4%%)" \
  $limit_count $limit_share $cells_before]
lappend summary [format "distinct instances touched: %d, %.2f%% of %d" [dict size $touched] $distinct_share $cells_before]
foreach line [lrange $summary [expr {$margin eq "" ? 2 : 3}] end] {
  puts "round $round after: $line"
}

# Write the endpoint list and the summary
set out_folder $::env(ROUND_OUT)
file mkdir $out_folder
set root [list $::env(ROUND_ROOT)/ ""]
set header [list \
  "Generated by scripts/round_endpoints.tcl, do not edit" \
  "Command: $::env(ROUND_COMMAND)" \
  "Round $round at $period ps, func mode, setup at the slow corner and hold at the fast corner, with extraction" \
  "Before: [string map $root $before_folder]/6_final.odb" \
  "After: [string map $root $folder]/6_final.odb"]
if {[env_var_exists_and_non_empty SLICE_LIB_SLOW]} {
  lappend header "Slice views on both sides: [string map $root [file dirname $::env(SLICE_LIB_SLOW)]]"
}

set csv $out_folder/$round-endpoints.csv
set out [open $csv w]
foreach line $header {
  puts $out "# $line"
}
puts $out "check,endpoint,slack_before_ps,slack_after_ps,passes_after"
foreach row $rows {
  lassign $row check name slack_before slack_after
  if {[string match {*[,"]*} $name]} {
    set name "\"[string map {\" \"\"} $name]\""
  }
  puts $out [format "%s,%s,%.1f,%.1f,%s" $check $name $slack_before $slack_after \
    [expr {$slack_after >= 0 ? "yes" : "no"}]]
}
close $out
puts "round $round after: [llength $rows] endpoints written to $csv"

set text $out_folder/$round-summary.txt
set out [open $text w]
foreach line $header {
  puts $out "# $line"
}
puts $out "# Cells compared between the two databases, not read from the round's own report"
foreach line $summary {
  puts $out $line
}
foreach check {setup hold} {
  foreach {label worst} [list before [dict get $before_worst $check] after [dict get $after_worst $check]] {
    puts $out "ten worst $check endpoints $label:"
    foreach row $worst {
      puts $out [format "  %+8.1f  %s" [lindex $row 1] [lindex $row 0]]
    }
  }
}
close $out
puts "round $round after: summary written to $text"
