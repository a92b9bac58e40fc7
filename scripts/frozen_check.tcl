# Frozen B0 check

set name frozen_check
set failures 0

# Print judged items
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# Skip fill and decap
# A round takes out every filler and fills again, so their names and places change in every round.
proc is_fill {master} {
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} { return 1 }
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Name the cut layer of a via as the technology LEF does
proc via_layer {via} {
  return [[[$via getBottomLayer] getUpperLayer] getName]
}

# Read the macros, supply shapes and standard cells of one database
proc summary {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  set block [$chip getBlock]
  set result [dict create path $path micron [$block getDbUnitsPerMicron] macros {} cells {} grid {}]

  # Record macros and standard cells
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    set place [concat [$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      dict set result macros [$inst getName] [concat [$master getName] $place [$inst getPlacementStatus]]
    } else {
      dict set result cells [$inst getName] $place
    }
  }

  # Record supply shapes by layer
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [via_layer $via]
          dict lappend shapes $layer [concat [$net getName] [$via getName] $corners]
        } else {
          dict lappend shapes [[$box getTechLayer] getName] [concat [$net getName] [$box getWireShapeType] $corners]
        }
      }
    }
  }
  dict for {layer list} $shapes {
    set sorted [lsort $list]
    dict set result grid $layer [list [llength $sorted] [zlib crc32 [join $sorted "\n"]]]
  }
  odb::dbDatabase_destroy $db
  return $result
}

# Count a noun
proc count_of {count noun} {
  if {$count == 1} {
    return "1 $noun"
  }
  return "$count ${noun}s"
}

# Print a macro's master, place in um and orientation
proc macro_place {summary place} {
  set micron [dict get $summary micron]
  lassign $place master x y orient
  return [format "%s at %.3f %.3f %s" $master [expr {double($x) / $micron}] [expr {double($y) / $micron}] $orient]
}

# Label a database by its folder and file
proc label {summary} {
  set path [dict get $summary path]
  return [file join [file tail [file dirname $path]] [file tail $path]]
}

# Compare the macros of two databases
proc compare_macros {before after} {
  set old [dict get $before macros]
  set new [dict get $after macros]
  set wrong 0
  set masters {}
  dict for {inst place} $old {
    dict incr masters [lindex $place 0]
    if {![dict exists $new $inst]} {
      fail "macro $inst is missing from [label $after]"
      incr wrong
    } elseif {[lrange [dict get $new $inst] 0 3] ne [lrange $place 0 3]} {
      fail "macro $inst moved: [macro_place $before $place] in [label $before],\
        [macro_place $after [dict get $new $inst]] in [label $after]"
      incr wrong
    }
  }
  dict for {inst place} $new {
    if {![dict exists $old $inst]} {
      fail "macro $inst is new in [label $after]"
      incr wrong
    }
  }
  if {[dict size $old] == 0} {
    fail "no macro in [label $before]"
  } elseif {!$wrong} {
    set counts [join [lmap {master count} [lsort -stride 2 $masters] {format "%d %s" $count $master}] ", "]
    pass "macros: [dict size $old] ($counts) in the same place and orientation"
  }
}

# Compare the supply shapes of two databases, layer by layer
proc compare_grid {before after} {
  set old [dict get $before grid]
  set new [dict get $after grid]
  if {[dict size $old] == 0} {
    fail "no VDD or VSS special wire in [label $before]"
    return
  }
  foreach layer [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    set was {0 0}
    set now {0 0}
    if {[dict exists $old $layer]} {
      set was [dict get $old $layer]
    }
    if {[dict exists $new $layer]} {
      set now [dict get $new $layer]
    }
    set text [format "grid %s: %d shapes, checksum %08x" $layer {*}$was]
    if {$was eq $now} {
      pass "$text, unchanged"
    } else {
      fail [format "%s in [label $before], %d shapes, checksum %08x in [label $after]" $text {*}$now]
    }
  }
}

# Measure how far the cells of both databases moved, and judge it against the round's bound
# detailed_placement holds a cell's step to the bound in x and in y separately, so the larger of the two is judged.
proc compare_cells {before after bound judge} {
  set old [dict get $before cells]
  set new [dict get $after cells]
  set micron [dict get $before micron]
  set common 0
  set moved 0
  set largest 0
  set worst ""
  dict for {inst place} $old {
    if {![dict exists $new $inst]} continue
    incr common
    set other [dict get $new $inst]
    if {$other eq $place} continue
    incr moved
    set dx [expr {abs([lindex $other 0] - [lindex $place 0])}]
    set dy [expr {abs([lindex $other 1] - [lindex $place 1])}]
    set step [expr {max($dx, $dy)}]
    if {$step > $largest || $worst eq ""} {
      set largest $step
      set worst [format "%s, %.3f um in x and %.3f um in y" $inst \
        [expr {double($dx) / $micron}] [expr {double($dy) / $micron}]]
    }
  }
  set added [expr {[dict size $new] - $common}]
  set removed [expr {[dict size $old] - $common}]
  if {$common == 0} {
    fail "no standard cell of [label $before] is in [label $after]"
    return
  }
  set text [format "cells: %d of %d in both, %d added, %d gone, %d moved" \
    $common [dict size $old] $added $removed $moved]
  if {$moved} {
    append text [format ", largest step %.3f um (%s)" [expr {double($largest) / $micron}] $worst]
  }
  if {!$judge} {
    puts "note $text"
  } elseif {$largest > round($bound * $micron)} {
    fail "$text, beyond the round's bound of $bound um"
  } else {
    pass "$text, within the round's bound of $bound um"
  }
}

if {[catch {
  # Read the settings
  foreach variable {FROZEN_LEVEL FROZEN_DESIGNS FROZEN_DISPLACEMENT_UM} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
      error "$variable is not set"
    }
  }
  set level $::env(FROZEN_LEVEL)
  set designs $::env(FROZEN_DESIGNS)
  set bound $::env(FROZEN_DISPLACEMENT_UM)
  if {![string is double -strict $bound] || $bound <= 0} {
    error "displacement bound '$bound' is not a positive number"
  }
  if {[llength $designs] < 2} {
    error "needs the frozen database and at least one round, got '$designs'"
  }

  # Read every database
  set summaries {}
  foreach path $designs {
    if {![file readable $path]} {
      error "cannot read $path"
    }
    puts "$name: reading $path"
    lappend summaries [summary $path]
  }

  # Compare each round with the database that it started from
  for {set index 1} {$index < [llength $summaries]} {incr index} {
    set before [lindex $summaries [expr {$index - 1}]]
    set after [lindex $summaries $index]
    puts "$name: $level round $index, [label $before] to [label $after]"
    compare_macros $before $after
    compare_grid $before $after
    compare_cells $before $after $bound 1
  }
  if {[llength $summaries] > 2} {
    puts "$name: $level, [label [lindex $summaries 0]] to [label [lindex $summaries end]]"
    compare_cells [lindex $summaries 0] [lindex $summaries end] $bound 0
  }
} message]} {
  puts "$name: FAIL cannot run: $message"
  exit 2
}

set rounds [count_of [expr {[llength $summaries] - 1}] round]
if {$failures} {
  puts "$name: FAIL $level, [count_of $failures failure] in $rounds"
  exit 1
}
puts "$name: PASS $level, macros and grid unchanged, every cell within $bound um in $rounds"
