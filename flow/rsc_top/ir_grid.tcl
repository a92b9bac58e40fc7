# Top static drop of a grid variant on the placed top
# Run through the flow's settings: make top-run SCRIPT=flow/rsc_top/ir_grid.tcl IR_PDN=<grid script>. The grid of the
# placed database is ripped up and built again from IR_PDN, so that variants of flow/rsc_top/pdn.tcl can be compared
# on one placement. Loads and bumps are those of flow/rsc_top/ir.tcl; the top's own cells are timed on placement
# estimates.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_ROOT)/flow/rsc_top/final_rc.tcl
estimate_parasitics -placement

# Build the variant's grid
pdngen -ripup
pdngen -reset
source $::env(IR_PDN)
pdngen

# Load the macros as ir.tcl does
set slice_power [expr {[env_var_or_empty SLICE_POWER_MW] eq "" ? 20.0 : $::env(SLICE_POWER_MW)}]
foreach inst [[ord::get_db_block] getInsts] {
  switch -glob -- [[$inst getMaster] getName] {
    rsc_slice { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_power * 1e-3}] }
    fake* { set_pdnsim_inst_power -inst [$inst getName] -power 2e-3 }
  }
}

# Analyze each rail from its bumps
set_pdnsim_source_settings -bump_dx 40 -bump_dy 40 -bump_size 16
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -source_type BUMPS
}
puts "ir_grid: [file tail $::env(IR_PDN)] analyzed"
