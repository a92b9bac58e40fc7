# Idle power against the sustained workload

source [file join [file dirname [info script]] netlist_level.tcl]

# Read one group's total from report_power's JSON
proc group_power {json group} {
  set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group]
  if {![regexp $pattern $json -> value]} {
    error "no $group total in report_power output"
  }
  return $value
}

# Annotate one run's activity and return its standard-cell power in mW
proc run_power {name saif scope build} {
  read_saif -scope $scope $saif

  # Require activity on nearly every pin
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  if {![regexp {unannotated\s+(\d+)} $text -> unannotated] || ![regexp {saif\s+(\d+)} $text -> annotated]} {
    error "cannot read the activity annotation of $saif"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "%s: %d pins annotated from %s, %d not (%.1f%%)" $name $annotated [file tail $saif] $unannotated $coverage]
  if {$coverage < $::env(POWER_MIN_ANNOTATED_PCT)} {
    error [format "only %.1f%% of pins annotated from %s" $coverage $saif]
  }

  # Report, then take the total less macros and pads
  report_power
  set json_file [file join $build $name.power.json]
  report_power -digits 6 -format json > $json_file
  set handle [open $json_file]
  set json [read $handle]
  close $handle
  set total [group_power $json Total]
  set macro [group_power $json Macro]
  set pad [group_power $json Pad]
  set cells [expr {1000.0 * ($total - $macro - $pad)}]
  puts [format "%s: standard cells %.4f mW (total %.4f mW, macros %.4f mW)" $name $cells [expr {1000.0 * $total}] [expr {1000.0 * $macro}]]
  return $cells
}

# Sum standard-cell and macro power in mW of the leaves below one instance, skipping the given children
proc tree_power {parent skip scene} {
  set cells 0.0
  set macros 0.0
  set stack [list $parent]
  while {[llength $stack] > 0} {
    set instance [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set iterator [$instance child_iterator]
    while {[$iterator has_next]} {
      set child [$iterator next]
      if {[get_property $child is_hierarchical]} {
        if {[lsearch -exact $skip $child] < 0} {
          lappend stack $child
        }
        continue
      }
      set power [lindex [sta::instance_power $child $scene] 3]
      if {[cell_class [get_property $child ref_name] {}] eq "macro"} {
        set macros [expr {$macros + $power}]
      } else {
        set cells [expr {$cells + $power}]
      }
    }
    $iterator finish
  }
  return [list [expr {1000.0 * $cells}] [expr {1000.0 * $macros}]]
}

# Split one run's power into the top's own cells, each hardened block and the blocks together
proc level_power {name build} {
  set scene [sta::cmd_scene]
  set top [sta::top_instance]

  # Find the hardened blocks, the only hierarchy left in the written netlists
  set blocks [dict create]
  set iterator [$top child_iterator]
  while {[$iterator has_next]} {
    set child [$iterator next]
    if {[get_property $child is_hierarchical]} {
      dict set blocks [get_full_name $child] $child
    }
  }
  $iterator finish

  # Sum each level
  set levels [dict create]
  dict set levels "[get_name [get_property $top cell]] own cells" [tree_power $top [dict values $blocks] $scene]
  set block_cells 0.0
  set block_macros 0.0
  foreach block [lsort -dictionary [dict keys $blocks]] {
    set instance [dict get $blocks $block]
    lassign [tree_power $instance {} $scene] cells macros
    dict set levels "$block ([get_property $instance ref_name])" [list $cells $macros]
    set block_cells [expr {$block_cells + $cells}]
    set block_macros [expr {$block_macros + $macros}]
  }
  if {[dict size $blocks] > 0} {
    dict set levels "[dict size $blocks] blocks together" [list $block_cells $block_macros]
  }
  foreach level [dict keys $levels] {
    lassign [dict get $levels $level] cells macros
    puts [format "%s: level %s, standard cells %.4f mW, macros %.4f mW" $name $level $cells $macros]
  }

  # Require the levels to add up to the report's groups
  # The report's total is accumulated in single precision and reads up to 0.15% below the sum of its groups on
  # this design, so the levels are held to the groups and the total is printed beside them.
  set handle [open [file join $build $name.power.json]]
  set json [read $handle]
  close $handle
  set group_cells 0.0
  foreach group {Sequential Combinational Clock} {
    set group_cells [expr {$group_cells + 1000.0 * [group_power $json $group]}]
  }
  set report_cells [expr {1000.0 * ([group_power $json Total] - [group_power $json Macro] - [group_power $json Pad])}]
  set report_macros [expr {1000.0 * [group_power $json Macro]}]
  lassign [dict get $levels [lindex [dict keys $levels] 0]] sum_cells sum_macros
  set sum_cells [expr {$sum_cells + $block_cells}]
  set sum_macros [expr {$sum_macros + $block_macros}]
  foreach {what sum report} [list "standard cells" $sum_cells $group_cells macros $sum_macros $report_macros] {
    if {abs($sum - $report) > max(0.001, 1e-4 * abs($report))} {
      error [format "%s: the levels' %s add up to %.4f mW, not the report's %.4f mW" $name $what $sum $report]
    }
  }
  puts [format "%s: levels add up to standard cells %.4f mW (report groups %.4f mW, total less macros %.4f mW)\
    and macros %.4f mW" $name $sum_cells $group_cells $report_cells $sum_macros]
  return $levels
}

# Format one level's idle share, or say that it has no workload power
proc idle_share {idle workload} {
  if {$workload <= 0.0} {
    return "no workload power"
  }
  return [format "%.1f%%" [expr {100.0 * $idle / $workload}]]
}

set name idle_power
run_check $name {
  set build $::env(POWER_BUILD)
  set scope $::env(POWER_SCOPE)
  set limit $::env(IDLE_LIMIT_PCT)
  load_level $::env(POWER_NETLIST) $::env(POWER_TOP)

  # Constraints and parasitics
  foreach sdc $::env(POWER_SDC) {
    read_sdc $sdc
  }
  set parasitics "none, wires from Liberty loads only"
  foreach {path spef} $::env(POWER_SPEF) {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    set parasitics "read"
  }
  puts "$name: parasitics $parasitics"

  set workload [run_power workload $::env(POWER_WORKLOAD_SAIF) $scope $build]
  set workload_levels [level_power workload $build]
  set idle [run_power idle $::env(POWER_IDLE_SAIF) $scope $build]
  set idle_levels [level_power idle $build]

  # Report each level's share, which the verdict does not use
  foreach level [dict keys $workload_levels] {
    lassign [dict get $workload_levels $level] workload_cells workload_macros
    lassign [dict get $idle_levels $level] idle_cells idle_macros
    puts [format "%s: level %s, standard cells idle %.4f of %.4f mW (%s), macros idle %.4f of %.4f mW (%s)" $name $level \
      $idle_cells $workload_cells [idle_share $idle_cells $workload_cells] \
      $idle_macros $workload_macros [idle_share $idle_macros $workload_macros]]
  }
  if {$workload <= 0.0} {
    finish_check $name 0 "workload power is $workload mW"
  }
  set share [expr {100.0 * $idle / $workload}]
  finish_check $name [expr {$share <= $limit}] [format "idle %.4f mW is %.1f%% of workload %.4f mW (limit %.1f%%)" $idle $share $workload $limit]
}
