# Flat timing through the slices

# Run from the repository root: sta -no_init -no_splash -threads 8 -exit scripts/flat_timing.tcl
# FLAT_TOP and FLAT_SLICE name each level's sign-off folder, FLAT_MODE the mode (func or shift).

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

set top_dir [setting FLAT_TOP build/signoff/rsc_top]
set slice_dir [setting FLAT_SLICE build/signoff/rsc_slice]
set mode [setting FLAT_MODE func]
set skew_limit [setting FLAT_SKEW_LIMIT 100.0]
set insertion_limit [setting FLAT_INSERTION_LIMIT 595.0]
# The plan's budgets within the insertion, reported and not judged: 290 ps to the slice pins, 270 ps inside a slice
set top_budget [setting FLAT_TOP_BUDGET 290.0]
set slice_budget [setting FLAT_SLICE_BUDGET 270.0]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]

# Corners as {name Liberty-corner parasitics-file-stem}
set corners [setting FLAT_CORNERS {{slow SS SS} {fast FF FF}}]

# Check the inputs
set top_netlist $top_dir/layout/final.v
set slice_netlist $slice_dir/layout/final.v
foreach file [list $top_netlist $slice_netlist] {
  if {![file exists $file]} {
    fail "missing netlist $file"
  }
}
foreach corner $corners {
  lassign $corner name library stem
  foreach dir [list $top_dir $slice_dir] {
    if {![file exists $dir/parasitics/$stem.spef]} {
      fail "missing parasitics $dir/parasitics/$stem.spef"
    }
  }
}

# Read the libraries
define_corners {*}[lmap corner $corners {lindex $corner 0}]
foreach corner $corners {
  lassign $corner name library stem
  set files [glob $platform/lib/NLDM/asap7sc7p5t_*_${library}_nldm_*.lib*]
  set files [lsearch -all -inline -not -regexp $files {DFFHQN[HV]|_SRAM_|_250407}]
  lappend files $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach file $files {
    read_liberty -corner $name $file
  }
}

# Link the slice netlist under the top
puts "flat: reading $slice_netlist and $top_netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design rsc_top
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rsc_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  fail "expected four rsc_slice instances, found [llength $slices]"
}

# Read the parasitics, the slice's once for each copy
# A read with -corner starts the corner's parasitics afresh, named after the corner, so the slices are read into that
# set by its name.
foreach corner $corners {
  lassign $corner name library stem
  read_spef -corner $name $top_dir/parasitics/$stem.spef
  foreach slice $slices {
    read_spef -name $name -path $slice $slice_dir/parasitics/$stem.spef
  }
}

# Apply the top constraints with the tree built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source constraints/rsc_top.sdc
set_propagated_clock [all_clocks]

# Let scan enable toggle in shift
# The timer passes no clock edge through a clock gate whose test enable is held at 1, so with the mode's case analysis
# every gated register would go untimed. Freed, it times the data and the scan paths together at the shift period.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Prove the functional mode's false path from the scan inputs
# The top's SDC takes the setup paths from the scan inputs out in the functional mode (constraints/rsc_top.sdc, "Scan
# data in the functional mode"). That is sound only if every endpoint that a scan input reaches, inside the slices too,
# is a scan flop's SI pin and the mode's case analysis holds that flop's SE pin at 0. The walk follows every timing edge
# from the ports, disabled ones included, to the pins that have none; any other endpoint or an SE pin not at 0 stops the
# run. FLAT_FREE_SCAN_EN=1 leaves scan enable free, as a bad input that must fail here.
if {$mode eq "func" && [setting FLAT_FREE_SCAN_EN 0]} {
  unset_case_analysis [get_ports scan_en]
}
proc endpoints_from {ports} {
  set seen [dict create]
  set queue {}
  foreach port $ports {
    lappend queue [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  }
  set ends {}
  while {[llength $queue]} {
    set vertex [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set pin [$vertex pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set edges [$vertex out_edge_iterator]
    set outs 0
    while {[$edges has_next]} {
      incr outs
      lappend queue [lindex [[[$edges next] to_pin] vertices] 0]
    }
    $edges finish
    if {!$outs} {
      lappend ends $pin
    }
  }
  return $ends
}
if {$mode eq "func"} {
  set scan_inputs [get_ports {scan_in[*]}]
  if {[llength $scan_inputs] != 36} {
    fail "expected 36 scan inputs, found [llength $scan_inputs]"
  }
  set scan_ends [endpoints_from $scan_inputs]
  set unproven {}
  foreach pin $scan_ends {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "SI"} {
      lappend unproven "$name is no SI pin"
      continue
    }
    set enable [get_pins -quiet [get_full_name [$pin instance]]/SE]
    if {[llength $enable] != 1} {
      lappend unproven "$name has no SE pin"
    } elseif {[set value [sta::pin_sim_logic_value $enable]] ne "0"} {
      lappend unproven "$name has SE at $value"
    }
  }
  if {![llength $scan_ends] || [llength $unproven]} {
    fail "the scan inputs' false path is unproven: [llength $unproven] of [llength $scan_ends] endpoints, such as [lrange $unproven 0 2]"
  }
  puts "flat: func scan inputs reach [llength $scan_ends] endpoints, each an SI pin with SE at 0"
}

# Check that every driver with a load has parasitics
# Outputs that drive nothing, such as unused half-adder sums, have none and are left out.
set failures {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set missing {}
foreach line [lrange [split $listing "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set port [sta::find_port [sta::top_instance] $name]
    if {$port ne "NULL" && $port ne ""} {
      lappend missing $name
    }
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} continue
  if {[llength [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == input"]]} {
    lappend missing $name
  }
}
puts "flat: [llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"
if {[llength $missing]} {
  lappend failures "[llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 4]"
}

# Report setup and hold
foreach corner $corners {
  set name [lindex $corner 0]
  foreach side {max min} {
    report_checks -path_delay $side -scenes $name -group_path_count 3 -format full_clock_expanded -digits 1
  }
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $setup $hold]
if {$setup < 0} {
  lappend failures [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.1f ps" $hold]
}

# Report scan enable in shift
# Its fall must reach every SE pin and clock-gate test enable before the capture edge (setup), and its rise must come
# after that edge's hold (hold), both against the shift budget of the port. The worst slacks above include these
# paths; they are given here on their own, with the endpoints that scan_en reaches.
if {$mode eq "shift"} {
  set enable_ends [endpoints_from [get_ports scan_en]]
  set kinds [dict create]
  foreach pin $enable_ends {
    if {[$pin is_top_level_port]} {
      set kind port
    } else {
      set kind [get_property $pin lib_pin_name]
    }
    dict incr kinds $kind
  }
  if {![llength $enable_ends]} {
    fail "scan_en reaches no endpoint in shift"
  }
  set kind_text [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] {format "%d %s" $count $kind}] ", "]
  puts "flat: shift scan_en reaches [llength $enable_ends] endpoints ($kind_text)"
  foreach side {max min} label {setup hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      fail "no $label path from scan_en in shift"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "flat: shift scan_en worst %s slack %.1f ps at %s" $label $slack \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Check slew at every pin
# Each level's sign-off holds its own pins to their limits, yet the buffers that take a slice's inputs see the top's
# wires, which only the flat design joins to them.
set slew_violations [sta::max_slew_violation_count]
puts "flat: $mode $slew_violations pins over their slew limit"
if {$slew_violations} {
  report_check_types -max_slew -violators -digits 1
  lappend failures "$slew_violations pins over their slew limit"
}

# Latest rising arrival of the core clock over some pins at one corner, in seconds
proc latest_arrival {pins corner} {
  set latest ""
  foreach pin $pins {
    foreach {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      if {[lindex $key 0] ne "clk" || [lindex $key 1] ne $corner} continue
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  if {$latest eq ""} {
    fail "no clock arrival at [llength $pins] pins for corner $corner"
  }
  return $latest
}

# Measure skew and insertion at every register on the core clock, slices included
set slice_registers [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set pin_name [get_full_name $pin]
  foreach slice $slices {
    if {[string first $slice/ $pin_name] == 0} {
      dict lappend slice_registers $slice $pin
    }
  }
}
foreach corner $corners {
  set name [lindex $corner 0]
  set latest -1.0
  set earliest 1.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set vertex [lindex [$pin vertices] 0]
    foreach {key time} [::clock_arrival::edges $vertex rise max] {
      if {[lindex $key 0] ne "clk" || [lindex $key 1] ne $name} continue
      set latest [expr {max($latest, $time)}]
      set earliest [expr {min($earliest, $time)}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no clocked register at corner $name"
  }
  set insertion [expr {$latest * 1e12}]
  set skew [expr {($latest - $earliest) * 1e12}]
  puts [format "flat: %s %s %d registers, insertion %.1f ps, skew %.1f ps" $mode $name $count $insertion $skew]

  # The plan's shares of the insertion: up to the slice pins (top) and from a pin to its slice's latest register
  foreach slice $slices {
    # The slice's clk pin is hierarchical in the flat netlist, so its arrival is read at the leaf pins on its net
    set leaves {}
    foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
      if {[llength [$pin vertices]] && [get_property $pin direction] eq "input"} {
        lappend leaves $pin
      }
    }
    set pin_arrival [latest_arrival $leaves $name]
    if {![dict exists $slice_registers $slice]} {
      fail "no register found inside $slice"
    }
    set inside [expr {[latest_arrival [dict get $slice_registers $slice] $name] - $pin_arrival}]
    puts [format "flat: %s %s %s pin %.1f ps (top budget %.1f), latest register %.1f ps behind it (slice budget %.1f)" \
      $mode $name $slice [expr {$pin_arrival * 1e12}] $top_budget [expr {$inside * 1e12}] $slice_budget]
  }
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over %.1f" $name $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %.1f" $name $skew $skew_limit]
  }
}

if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "FLAT PASS: $mode"
