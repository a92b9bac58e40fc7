# Top floorplan check

# Targets
set slice_master_name rsc_slice
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set channel_max 12.0
set policy_master fakeram7_256x32
set policy_names {u_policy0 u_policy1}
set fifo_master fakeregfile_128x64
set fifo_names {u_fifo0 u_fifo1}
set memory_gap 60.0
# The floorplan holds a memory's y to a 2.16 um grid that keeps its M4 pins on tracks, so flush is within one step.
set memory_y_pitch 2.16
set stream_span 80.0
# The flow keeps this span of the north edge free for clk and rst_n, because the pin placer put in_data pins on both.
set centre_span_west 2.5
set centre_span_east 0.5
set top_signal_layer M7
set grid_layers {M8 M9}
set supply_nets {VDD VSS}
set required_ports {clk rst_n ref_clk ref_rst_n in_valid in_ready in_data[0] out_valid out_ready out_data[0] scan_en scan_in[0] scan_out[0]}

set failures 0
set passes 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  global passes
  incr passes
  puts "ok   $message"
}
proc judge {good message} {
  if {$good} { pass $message } else { fail $message }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# A missing input stops the check, since every later item would read nothing
proc abort {message} {
  puts "FAIL $message"
  puts "floorplan_top: FAIL cannot read the design ($message)"
  exit 1
}

# Inputs
set here [file dirname [file normalize [info script]]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "$here/../signoff/rsc_top.limits.toml"}]
set flow_config [expr {[info exists ::env(CHECK_FLOW_CONFIG)] ? $::env(CHECK_FLOW_CONFIG) : "$here/../flow/rsc_top/config.mk"}]
set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : ""}]
if {$stage ni {placed routed}} {
  abort "CHECK_STAGE is '$stage', not placed or routed"
}
foreach {what path} [list database $database "locked limits" $limits_file "flow settings" $flow_config "slice view" $slice_lef] {
  if {$path eq "" || ![file readable $path]} {
    abort "no $what '$path'"
  }
}

# Open the database
# The database holds the technology and every abstract that the floorplan read, the slice's LEF view among them, so no
# LEF is read again, as in the flow's own stages. The slice's view on disk is only compared with it.
puts "floorplan_top: $database ($stage)"
if {[catch {read_db $database} message]} {
  abort "$database does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "$database holds no block"
}
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}
foreach name [concat $top_signal_layer $grid_layers] {
  if {[$tech findLayer $name] eq "NULL"} {
    abort "no layer $name"
  }
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2.0}]]

# Find the row site
set rows [$block getRows]
if {![llength $rows]} {
  abort "no placement rows"
}
set site [[lindex $rows 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Check the outline
# The die is made exactly 3:1, then its core is rounded up to whole sites across and whole rows up. So the width may
# exceed three heights by less than a site, and three heights may exceed the width by less than three rows.
puts "floorplan_top: outline"
set excess [expr {$die_width - 3.0 * $die_height}]
set excess_min [expr {-3.0 * $row_height}]
set excess_max $site_width
judge [expr {$excess > $excess_min && $excess < $excess_max}] [format \
  "die %.3f x %.3f um, ratio %.4f, width less three heights %.3f um (allowed %.3f to %.3f um by rounding to %.3f um sites and %.3f um rows)" \
  $die_width $die_height [expr {$die_width / $die_height}] $excess $excess_min $excess_max $site_width $row_height]

set limits [read_text $limits_file]
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> area_max]} {
  abort "$limits_file has no die_area_um2 goal with a max"
}
set die_area [expr {$die_width * $die_height}]
judge [expr {$die_area <= $area_max}] [format "die area %.1f um2, locked goal at most %.1f um2" $die_area $area_max]

# Check the slice row
puts "floorplan_top: slices"
set slice_master [[ord::get_db] findMaster $slice_master_name]
if {$slice_master eq "NULL"} {
  abort "no master $slice_master_name"
}
set placed_slices 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} { incr placed_slices }
}
judge [expr {$placed_slices == [llength $slice_names]}] "$placed_slices instances of $slice_master_name, expected [llength $slice_names]"

set slices {}
foreach name $slice_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    abort "no instance $name"
  }
  if {[$inst getMaster] ne $slice_master} {
    fail "$name is [[$inst getMaster] getName], not $slice_master_name"
  }
  lappend slices $inst
}

# Compare the slice's size with its LEF view
set view [read_text $slice_lef]
set macro [string first "MACRO $slice_master_name" $view]
if {$macro < 0 || ![regexp -line {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [string range $view $macro end] -> view_width view_height]} {
  abort "$slice_lef has no SIZE for $slice_master_name"
}
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
judge [expr {abs($slice_width - $view_width) < 0.5 / $micron && abs($slice_height - $view_height) < 0.5 / $micron}] \
  [format "$slice_master_name is %.3f x %.3f um in the database, %.3f x %.3f um in [file tail $slice_lef]" \
    $slice_width $slice_height $view_width $view_height]
set view_high [regexp -all -line "^\\s*LAYER\\s+([join $grid_layers |])\\s*;" $view]
judge [expr {$view_high == 0}] "the slice view has $view_high pin or obstruction layers on [join $grid_layers {, }]"

# The slice's ent_ pins are on its south edge and must face the merge in the south band
set row_y [[[lindex $slices 0] getBBox] yMin]
set previous ""
foreach inst $slices {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is [$inst getPlacementStatus]"
  judge [expr {$orient in {R0 MY}}] "$name is $orient, its south edge toward the south band (R0 or MY)"
  judge [expr {[$box yMin] == $row_y}] [format "%s at x %.3f, y %.3f um, in the row at y %.3f um" \
    $name [um [$box xMin]] [um [$box yMin]] [um $row_y]]
  judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    judge [expr {$channel > 0.0 && $channel <= $channel_max}] [format "channel %s to %s %.3f um (at most %.1f um, west to east)" \
      [$previous getName] $name $channel $channel_max]
  }
  set previous $inst
}
set row_box [[lindex $slices 0] getBBox]
set row_south [$row_box yMin]
set row_north [$row_box yMax]
foreach inst $slices {
  set row_south [expr {min($row_south, [[$inst getBBox] yMin])}]
  set row_north [expr {max($row_north, [[$inst getBBox] yMax])}]
}
set west_end [um [expr {[[[lindex $slices 0] getBBox] xMin] - [$core xMin]}]]
set east_end [um [expr {[$core xMax] - [[[lindex $slices end] getBBox] xMax]}]]
puts [format "     row from x %.3f to %.3f um, west end %.3f um and east end %.3f um of core" \
  [um [[[lindex $slices 0] getBBox] xMin]] [um [[[lindex $slices end] getBBox] xMax]] $west_end $east_end]

# The clock trunk stands at the die centre, in the channel between the middle slices
set west_middle [[lindex $slices 1] getBBox]
set east_middle [[lindex $slices 2] getBBox]
judge [expr {$centre_x > [um [$west_middle xMax]] && $centre_x < [um [$east_middle xMin]]}] [format \
  "die centre x %.3f um in the channel %.3f to %.3f um between [lindex $slice_names 1] and [lindex $slice_names 2]" \
  $centre_x [um [$west_middle xMax]] [um [$east_middle xMin]]]

# Check the memory pairs
# Each pair is mirrored so that both pin edges face the logic between them, 60 um apart and centred on the die.
puts "floorplan_top: memories"
proc memory_pair {master_name wrappers} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    abort "no master $master_name"
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend found [list $inst [[$inst getBBox] xMin]]
    }
  }
  judge [expr {[llength $found] == [llength $wrappers]}] "[llength $found] instances of $master_name, expected [llength $wrappers]"
  set pair [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
  foreach wrapper $wrappers inst $pair {
    if {$inst eq ""} {
      abort "no $master_name instance in $wrapper"
    }
    if {![regexp "^${wrapper}\[.\]" [$inst getName]]} {
      fail "[$inst getName] stands where $wrapper belongs (west to east)"
    }
  }
  return $pair
}

proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    abort "[$inst getName] has no signal pins"
  }
  set box [$inst getBBox]
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

proc check_pair {label pair} {
  global memory_gap site_width centre_x
  lassign $pair west east
  foreach inst $pair facing {east west} {
    set side [pin_side $inst]
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is [$inst getPlacementStatus]"
    judge [expr {$side eq $facing}] "[$inst getName] is [$inst getOrient], pins on its $side edge (expected $facing, toward the pair's logic)"
  }
  set mirrored [lsort [list [$west getOrient] [$east getOrient]]]
  judge [expr {$mirrored in {{MY R0} {MX R180}}}] "$label pair mirrored ([$west getOrient] west, [$east getOrient] east)"
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  judge [expr {abs($gap - $memory_gap) <= $site_width}] [format "%s gap %.3f um (%.1f um within a site)" $label $gap $memory_gap]
  set middle [um [expr {([[$west getBBox] xMin] + [[$east getBBox] xMax]) / 2.0}]]
  judge [expr {abs($middle - $centre_x) <= $site_width}] [format "%s centred at x %.3f um, die centre %.3f um (within a site)" \
    $label $middle $centre_x]
}

set policy [memory_pair $policy_master $policy_names]
check_pair policy $policy
foreach inst $policy {
  set box [$inst getBBox]
  judge [expr {[$box yMin] >= $row_north}] [format "%s north of the slices, %.3f um clear of the row" \
    [$inst getName] [um [expr {[$box yMin] - $row_north}]]]
  set below_edge [um [expr {[$core yMax] - [$box yMax]}]]
  judge [expr {$below_edge >= 0.0 && $below_edge < $memory_y_pitch}] [format "%s %.3f um below the north core edge (flush within %.2f um)" \
    [$inst getName] $below_edge $memory_y_pitch]
}

set fifo [memory_pair $fifo_master $fifo_names]
check_pair fifo $fifo
foreach inst $fifo {
  set box [$inst getBBox]
  judge [expr {[$box yMax] <= $row_south && [$box yMin] >= [$core yMin]}] [format "%s south of the slices, %.3f um clear of the row" \
    [$inst getName] [um [expr {$row_south - [$box yMax]}]]]
}

# Check pin sides and layers
puts "floorplan_top: pins"
foreach name $required_ports {
  if {[$block findBTerm $name] eq "NULL"} {
    abort "no port $name"
  }
}
proc edge_of {box} {
  global die
  set edges {}
  if {[$box yMin] <= [$die yMax] && [$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMin]} { lappend edges south }
  if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMin]} { lappend edges west }
  if {[$box xMin] <= [$die xMax] && [$box xMax] >= [$die xMax]} { lappend edges east }
  return [join $edges ,]
}
set span_west [expr {$centre_x - $centre_span_west}]
set span_east [expr {$centre_x + $centre_span_east}]
set misplaced 0
set supply_pins 0
set counts [dict create north 0 south 0 west 0 east 0]
set offsets [dict create in {} out {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    incr misplaced
    fail "$name has no pin"
    continue
  }
  set shapes {}
  foreach bpin $bpins { lappend shapes {*}[$bpin getBoxes] }
  if {![llength $shapes]} {
    incr misplaced
    fail "$name has no pin shape"
    continue
  }
  set at [lsort -unique [lmap shape $shapes {edge_of $shape}]]
  set shape [lindex $shapes 0]
  set layer [$shape getTechLayer]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2.0}]]
  set offset [expr {$x - $centre_x}]
  set faulty 0
  foreach shape $shapes {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      set faulty 1
      fail "$name has a shape on [[$shape getTechLayer] getName], above $top_signal_layer"
      break
    }
  }
  set reason "outside its span"
  switch -glob -- $name {
    clk - rst_n {
      set side north
      set within [expr {$x >= $span_west && $x <= $span_east}]
      if {$name eq "clk"} {
        set within [expr {abs($offset) <= [um [$layer getPitch]]}]
        set reason "more than a [$layer getName] track from the centre"
      }
    }
    in_* {
      set side north
      set within [expr {abs($offset) <= $stream_span / 2.0}]
      dict lappend offsets in $offset
      if {$x >= $span_west && $x <= $span_east} {
        set within 0
        set reason "in the span kept for clk and rst_n"
      }
    }
    out_* {
      set side south
      set within [expr {abs($offset) <= $stream_span / 2.0}]
      dict lappend offsets out $offset
    }
    ref_clk - ref_rst_n - scan_* {
      set side west
      set within 1
    }
    default {
      set side ""
      set within 0
    }
  }
  if {[dict exists $counts $at]} { dict incr counts $at }
  if {$side eq "" || $at ne $side} {
    set faulty 1
    fail "$name is on the '$at' edge, expected '$side'"
  } elseif {!$within} {
    set faulty 1
    fail [format "%s at x %.3f um, %+.3f um from the centre, %s" $name $x $offset $reason]
  } elseif {$name in {clk rst_n}} {
    pass [format "%s on the north edge at x %.3f um, %+.3f um from the centre, on %s" $name $x $offset [$layer getName]]
  }
  incr misplaced $faulty
}
dict for {stream list} $offsets {
  if {[llength $list]} {
    puts [format "     %s_ pins from %+.3f to %+.3f um about the centre" $stream \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
  }
}
judge [expr {$misplaced == 0}] [format "%d signal pins, %d misplaced: %d on the north edge, %d south, %d west, %d east" \
  [expr {[llength [$block getBTerms]] - $supply_pins}] $misplaced \
  [dict get $counts north] [dict get $counts south] [dict get $counts west] [dict get $counts east]]
puts [format "     in_ and out_ within %.0f um about the centre, clk and rst_n alone in x %.3f to %.3f um" \
  $stream_span $span_west $span_east]
puts "     $supply_pins supply pins"

# Check the flow's routing layer setting
puts "floorplan_top: routing layers"
set settings [read_text $flow_config]
if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> setting]} {
  abort "$flow_config sets no MAX_ROUTING_LAYER"
}
judge [expr {$setting eq $top_signal_layer}] "MAX_ROUTING_LAYER is $setting in [file tail [file dirname $flow_config]]/[file tail $flow_config]"

# Check the supply nets
set supply_ids {}
foreach name $supply_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    abort "no net $name"
  }
  judge [expr {[$net getSigType] in {POWER GROUND} && [$net isSpecial]}] "$name is a special [$net getSigType] net"
  lappend supply_ids [$net getId]
}

# Count special wires and their vias on each layer
# A via is counted on its upper layer, so that a via onto M8 counts as M8.
proc upper_layer {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
}
set grid_shapes [dict create]
set foreign_special 0
foreach net [$block getNets] {
  set supply [expr {[$net getId] in $supply_ids}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [upper_layer $box]
      if {[$layer getRoutingLevel] <= $top_level} continue
      if {$supply} {
        dict incr grid_shapes "[$net getName] [$layer getName]"
      } else {
        incr foreign_special
        if {$foreign_special <= 5} { puts "     special wire of [$net getName] on [$layer getName]" }
      }
    }
  }
}
judge [expr {$foreign_special == 0}] "$foreign_special special shapes of other nets above $top_signal_layer"
foreach name $supply_nets {
  foreach layer $grid_layers {
    set count [expr {[dict exists $grid_shapes "$name $layer"] ? [dict get $grid_shapes "$name $layer"] : 0}]
    judge [expr {$count > 0}] "$name has $count shapes on $layer"
  }
}

# Check the masters for pins or obstructions on the grid layers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set high_masters {}
dict for {name master} $masters {
  set layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend layers [$box getTechLayer] }
    }
  }
  foreach box [$master getObstructions] { lappend layers [$box getTechLayer] }
  foreach layer $layers {
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_masters $name
      break
    }
  }
}
judge [expr {![llength $high_masters]}] [string trim "[llength $high_masters] of [dict size $masters] masters with pins or obstructions above $top_signal_layer $high_masters"]

# Check every signal wire, vias included, with the wire decoder
set decoder [odb::dbWireDecoder]
set signal_nets 0
set routed 0
set open_nets 0
set high_nets 0
set highest 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open_nets }
    continue
  }
  incr routed
  set net_highest 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "NULL"} {
      set net_highest [expr {max($net_highest, [$layer getRoutingLevel])}]
    }
  }
  set highest [expr {max($highest, $net_highest)}]
  if {$net_highest > $top_level} {
    incr high_nets
    if {$high_nets <= 5} { puts "     [$net getName] reaches [[$tech findRoutingLayer $net_highest] getName]" }
  }
}
odb::delete_dbWireDecoder $decoder
set highest_name [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "none"}]
if {$stage eq "routed"} {
  judge [expr {$routed > 0 && $open_nets == 0}] \
    "$routed of $signal_nets signal nets routed, $open_nets with two or more pins and no wire"
}
if {$stage eq "placed" && $routed == 0} {
  puts "skip signal wires above $top_signal_layer: none of $signal_nets signal nets is routed in a placed database"
} else {
  judge [expr {$high_nets == 0}] "$high_nets signal nets above $top_signal_layer, highest signal layer $highest_name"
}

# Verdict
if {$failures} {
  puts "floorplan_top: FAIL $failures of [expr {$failures + $passes}] items"
  exit 1
}
puts "floorplan_top: PASS $passes items"
