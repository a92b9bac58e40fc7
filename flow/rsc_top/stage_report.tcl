# Top report of one routed or globally routed stage: cells, slack at each corner and slew misses
# Run through the flow's settings: make top-run SCRIPT=flow/rsc_top/stage_report.tcl REPORT_STAGE=5_1_grt
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/lib/report.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/rsc_top/final_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report::cells $stage
report::slack $stage
set slew_misses [sta::max_slew_violation_count]
puts "report $stage: slew misses $slew_misses at the Liberty and SDC limits"
report_check_types -max_slew -violators
