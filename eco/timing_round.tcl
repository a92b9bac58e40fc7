# Timing round on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] .. flow lib slew_limit.tcl]

set period $::env(ECO_PERIOD_PS)
set touch_limit $::env(ECO_TOUCH_LIMIT_PCT)
set slvt_limit $::env(ECO_SLVT_LIMIT_PCT)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file delete $results/5_route_failed.odb

# Read the frozen database with both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Annotate the routed wires
# Global-route estimates are made first, so that the repair can estimate every net that it changes,
# and the frozen database's own extraction then replaces them on all nets. Fillers are taken out
# before any estimate, because removing them later leaves the estimates stale (EST-0104).
remove_fillers

# Buffer the output ports that a flop drives directly
# This comes before any estimate, since a net changed after one leaves the parasitics inconsistent
# (EST-0104), and the new nets get global routes for the estimate.
set before [eco::snapshot]
if {[env_var_exists_and_non_empty ECO_PORT_BUFFERS]} {
  log_cmd global_route -start_incremental
  eco::buffer_outputs $::env(ECO_PORT_BUFFERS) BUFx2_ASAP7_75t_R
  log_cmd global_route -end_incremental
}
# Balance the clock windows on the extracted tree
# ECO_CLOCK_WINDOW gives the corner and the window of a slice's sinks behind its clk pin; see eco/clock_window.tcl.
# The step edits the tree before any estimate, since nets changed after one leave the estimator inconsistent
# (EST-0104 in repair_design), so it times the tree on the extraction alone. Its nets are routed globally at once.
set clock_window_nets {}
if {[env_var_exists_and_non_empty ECO_CLOCK_WINDOW]} {
  lassign $::env(ECO_CLOCK_WINDOW) window_corner window_low window_high window_tolerance
  if {$window_tolerance eq ""} {
    set window_tolerance 6.0
  }
  source [file join [file dirname [info script]] clock_window.tcl]
  foreach corner [sta::scenes] {
    log_cmd read_spef -corner $corner $::env(ECO_START_SPEF)
  }
  set ::CLOCK_PERIOD_PS $period
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  set roots {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(north|south)} [$inst getName]]} {
      lappend roots [$inst getName]
    }
  }
  set roots [lsort $roots]
  log_cmd global_route -start_incremental
  set clock_window_nets [eco_clock::balance $roots rsc_slice $window_corner $window_low $window_high \
    $window_tolerance]
  # ECO_CLOCK_FLOOR gives a second corner, a slice's window behind its pin there and the skew aimed at, as
  # "corner low high skew" in ps; see eco_clock::floor_roots.
  set slice_pins [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rsc_slice"} continue
    $inst findITerm clk
  }]
  if {[env_var_exists_and_non_empty ECO_CLOCK_FLOOR]} {
    lassign $::env(ECO_CLOCK_FLOOR) floor_corner floor_low floor_high floor_skew
    eco_clock::report $roots $slice_pins $floor_corner $floor_low $floor_high before_floor
    eco_clock::floor_roots $roots $slice_pins $floor_corner $floor_low $floor_high $floor_skew \
      $window_corner $window_low $window_high $window_tolerance
    eco_clock::report $roots $slice_pins $floor_corner $floor_low $floor_high after_floor
    eco_clock::report $roots $slice_pins $window_corner $window_low $window_high after_floor
    set clock_window_nets [lsort -unique $eco_clock::nets]
  }
  log_cmd global_route -end_incremental
}

# ECO_ESTIMATE=placement estimates the changed nets from placement instead: on the routed slice of run
# slice-a0-route4, repair_design stopped with RSZ-0074 on a net whose global route reached one of its five pins.
set estimate global_routing
if {[env_var_exists_and_non_empty ECO_ESTIMATE]} {
  set estimate $::env(ECO_ESTIMATE)
}
if {$estimate ni {global_routing placement}} {
  error "eco: ECO_ESTIMATE must be global_routing or placement, not $estimate"
}
log_cmd estimate_parasitics -$estimate
# The nets that the clock step changed keep their estimates, since their old extraction names pins that left them
set spef $::env(ECO_START_SPEF)
if {[llength $clock_window_nets]} {
  set spef [file join $::env(OBJECTS_DIR) eco_start.spef]
  puts "eco: [eco::filter_spef $::env(ECO_START_SPEF) $spef $clock_window_nets] nets of the clock step read as estimates"
}
foreach corner [sta::scenes] {
  log_cmd read_spef -corner $corner $spef
}

# With placement estimates, no net that the repair makes gets a global route of its own, so the incremental global
# route starts before the repair and takes in every net that it changes (run slice-a0-route4 left four new nets
# unrouted when it started later).
if {$estimate eq "placement"} {
  log_cmd global_route -start_incremental
}

# Time the frozen tree at the round's period in functional mode
# scan_en is held at 0, as in sign-off's functional mode, so that the repair spends no cells on scan
# enable paths, which are only timed in shift mode at 100 MHz.
set ::CLOCK_PERIOD_PS $period
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[llength $clock_window_nets]} {
  eco_clock::update
  eco_clock::report $roots $slice_pins $window_corner $window_low $window_high annotated
  if {[env_var_exists_and_non_empty ECO_CLOCK_FLOOR]} {
    eco_clock::report $roots $slice_pins $floor_corner $floor_low $floor_high annotated
  }
  # ECO_DRY_RUN=1 stops here, to judge the clock step before a round is routed
  if {[env_var_exists_and_non_empty ECO_DRY_RUN] && $::env(ECO_DRY_RUN)} {
    puts "eco: dry run, nothing written"
    exit 0
  }
}

# Record the starting point
set frozen_cells [eco::placed_cells]
eco::report_timing before
puts [format "eco: %d placed cells, %d may be touched" $frozen_cells \
  [expr {int($frozen_cells * $touch_limit / 100.0)}]]

# Freeze the clock network
set clock_cells [eco::clock_network]
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $clock_cells] -filter "direction == output"]]
puts "eco: [llength $clock_cells] clock tree cells and their nets set dont_touch"

# A level's own changes before the repairs, from a script of its flow (ECO_PRE_REPAIR_TCL)
if {[env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL]} {
  source $::env(ECO_PRE_REPAIR_TCL)
  eco::report_timing pre_repair
}

# Repair setup by sizing, Vt and buffers
# Pin swaps and gate clones would change connections, and buffer removal would take cells of the
# frozen netlist out, so those moves are left out of every round.
# ECO_SKIP_BUFFERING=1 leaves sizing and Vt alone: on the closed A0 slice of run slice-a0-route4, the B0 round's
# rebuffering stopped with RSZ-0074 on a net whose global route, rebuilt from the routed database, reached one of its
# six pins, with placement estimates too.
set setup_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
if {[env_var_exists_and_non_empty ECO_SKIP_BUFFERING] && $::env(ECO_SKIP_BUFFERING)} {
  lappend setup_options -skip_buffering
}
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) {*}$setup_options -verbose
eco::report_timing setup_repaired

# Time the flow's own mode
# With scan_en free, as the A0 flow timed it, the scan enable tree is timed too, and the hold repair
# covers the scan shift paths.
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports scan_en]
source $::env(ECO_SDC)
eco::report_timing flow_mode

# Repair slew and capacitance
# The repair runs in this mode because it leaves the scan enable nets alone while they are constant,
# and sign-off still holds them to the slew limit.
# ECO_SLEW_MARGIN_PCT makes up for the repair's wire model, which reads the long nets between the top and the slices
# 20 to 42% faster than their extraction (run top-a0-route2).
set design_options {}
if {[env_var_exists_and_non_empty ECO_SLEW_MARGIN_PCT]} {
  set design_options [list -slew_margin $::env(ECO_SLEW_MARGIN_PCT)]
}

# Keep the repair off the other inputs of the frozen clock cells
# A buffer cannot go in front of a dont_touch load, which stops repair_design (RSZ-3006) on the scan
# enable nets of the clock gates.
set clock_nets [lmap net [get_nets -of_objects [get_pins -of_objects [get_cells $clock_cells] -filter "direction == output"]] {
  get_full_name $net
}]
set gate_nets {}
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $clock_cells] -filter "direction == input"]] {
  if {[get_full_name $net] ni $clock_nets} {
    lappend gate_nets $net
  }
}
if {[eco::electrical_violations]} {
  set_dont_touch $gate_nets
  set margin 0
  if {[env_var_exists_and_non_empty ECO_SLEW_MARGIN_PCT]} {
    set margin $::env(ECO_SLEW_MARGIN_PCT)
  }
  set slew_target [expr {[slew_limit::buffers $::env(SLOW_LIB_FILES)] * (1.0 - $margin / 100.0)}]
  set held_nets [eco::hold_clean_nets $slew_target]
  log_cmd repair_design {*}$design_options
  eco::release_nets $held_nets
  eco::report_timing design_repaired
  report_check_types -max_slew -violators

  # Cut the long nets that are still too slow
  # On the B0 round of the top, repair_design left six slice inputs of the broadcast stream nets, which run 500 um
  # along the four slices, up to 622 ps on its own estimates. A second pass on those nets alone bounds their wire
  # length, since a 400 um net on the lower layers reached 1,072 ps from a strong driver (run top-a0-close4).
  if {[env_var_exists_and_non_empty ECO_LONG_WIRE_UM] && [sta::max_slew_violation_count]} {
    set held_nets [eco::hold_clean_nets $slew_target]
    log_cmd repair_design {*}$design_options -max_wire_length $::env(ECO_LONG_WIRE_UM)
    eco::release_nets $held_nets
    eco::report_timing long_wires_cut
    report_check_types -max_slew -violators
  }
  unset_dont_touch $gate_nets

  # Split the nets whose loads are still too slow
  # repair_design left 30 loads of one net of 73 loads up to 14 ps over the limit on the routed slice of run
  # slice-a0-route4.
  if {[env_var_exists_and_non_empty ECO_SPLIT_MIN_LOADS] && [sta::max_slew_violation_count]} {
    if {[eco::split_slow_loads BUFx8_ASAP7_75t_R $::env(ECO_SPLIT_MIN_LOADS)]} {
      eco::report_timing loads_split
      report_check_types -max_slew -violators
    }
  }

  # Win back the setup that the new buffers cost
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) {*}$setup_options -verbose
  eco::report_timing design_setup_repaired
}

# Repair hold
# ECO_HOLD_SETUP_MARGIN_PS keeps hold buffers off paths within that much of the setup limit.
set hold_options {}
if {[env_var_exists_and_non_empty ECO_HOLD_SETUP_MARGIN_PS]} {
  set hold_options [list -setup_margin $::env(ECO_HOLD_SETUP_MARGIN_PS)]
}
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) {*}$hold_options -skip_buffer_removal -verbose
eco::report_timing hold_repaired

# Stop if the round touches too much
set changed [eco::changed $before]
eco::check_limits $changed $frozen_cells $touch_limit $slvt_limit

# Legalize the new and resized cells only
# Every other cell is locked, so no cell of the frozen placement is pushed aside.
set locked [eco::lock_unchanged $before]
if {$estimate ne "placement"} {
  log_cmd global_route -start_incremental
}
log_cmd detailed_placement -max_displacement $::env(ECO_DISPLACEMENT_UM)
eco::unlock $locked
check_placement -verbose

# Count the round against the limits
set changed [eco::changed $before]
eco::check_limits $changed $frozen_cells $touch_limit $slvt_limit

# Reroute the nets of the cells that were added, moved or changed footprint
set nets [eco::nets_to_reroute $before]
# The clock window step also took buffers out, whose input nets gained their loads
foreach name $clock_window_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ni $nets} {
    lappend nets $net
  }
}
puts "eco: [llength $nets] nets rerouted"
eco::destroy_wires $nets
log_cmd global_route -end_incremental
# ECO_CLEAR_NDR=1 takes the clock tree's non-default rule off the nets that keep their wires (eco::clear_kept_ndr).
# On the routed top of run top-a0-rebuild2, the router run again over its own unchanged route had marked 325
# violations when it reached 60% of its first pass with the rule, and 1 without it; on that top's round it left 823
# after its first pass with the rule and 46 without it (record "Top A0 rebuild 2").
if {[env_var_exists_and_non_empty ECO_CLEAR_NDR] && $::env(ECO_CLEAR_NDR)} {
  puts "eco: the non-default rule taken off [eco::clear_kept_ndr] nets that keep their wires"
}
# The database before the detailed route, and the route's own result if it fails, stay for reading the markers
# against the placement: the top's closing round of run top-a0-rebuild1 stopped with 1,254 router violations and
# left nothing to read them against.
# ECO_ROUTE_END_ITER caps the router's iterations for such a reading.
write_db $results/5_preroute.odb
set end_iter ""
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITER]} {
  set end_iter $::env(ECO_ROUTE_END_ITER)
}
# A route that leaves violations writes 5_route_failed.odb, which eco/route_repair.tcl takes up in a new session.
eco::write_changes $changed $reports/eco_changes.txt
eco::route $reports/eco_drc.rpt $results/5_route_failed.odb $end_iter
eco::check_routed

# Fill and connect the supplies
# The clock network's dont_touch is the round's own and goes first: global_connect skips dont_touch cells (ODB-0383),
# which left the seven clock buffers that the clock window step added in run top-a0-close1 without supplies.
# eco/connect_supplies.tcl still checks every supply pin before the finish.
unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $clock_cells] -filter "direction == output"]]
unset_dont_touch [get_cells $clock_cells]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the round for the finish stage
write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
puts "eco: round written to $results/5_route.odb"
