# Route repair of a timing round

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] lib.tcl]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set pass $::env(ECO_REPAIR_PASS)

# Read the round's failed route
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![file exists $results/5_route_failed.odb]} {
  error "eco: no failed route $results/5_route_failed.odb to repair"
}
log_cmd read_db $results/5_route_failed.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::CLOCK_PERIOD_PS $::env(ECO_PERIOD_PS)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Route the nets that the markers name again
set end_iter ""
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITER]} {
  set end_iter $::env(ECO_ROUTE_END_ITER)
}
eco::repair_route $reports/eco_drc.rpt $results/5_route_failed.odb $end_iter $pass
eco::check_routed
file delete $results/5_route_failed.odb

# Fill and connect the supplies
puts "eco: dont_touch taken off [eco::clear_dont_touch] cells and nets"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the round for the finish stage
write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
puts "eco: round written to $results/5_route.odb after repair pass $pass"
