# Database and abstract read back

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_DIR)
set failures 0
proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# Read the database
read_db $views/$level.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pins [$bterm getName]
  }
}
set pins [lsort $pins]
puts "check: $level.odb holds [$block getName] with [llength [$block getInsts]] instances and [llength $pins] signal pins"
if {[$block getName] ne $level || ![llength [$block getInsts]] || ![llength $pins]} {
  fail "$level.odb holds no placed $level"
}

# Read the abstract beside it
read_lef -library $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$level.lef has no macro $level"
} else {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend terms [$mterm getName]
    }
  }
  set terms [lsort $terms]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "check: %s.lef has a %s of %.3f x %.3f um with %d signal pins" $level [$master getType] \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] [llength $terms]]
  if {[$master getType] ne "BLOCK" || [$master getWidth] != $width || [$master getHeight] != $height} {
    fail "$level.lef is no block of the database's die"
  }
  if {$terms ne $pins} {
    fail "$level.lef and $level.odb have other signal pins"
  }
}

if {$failures} {
  error "check: $failures failures in the layout views of $level"
}
puts "check: layout views of $level pass"
