# Constraints of one sign-off mode, resolved

# Load the slow corner as sign-off does
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set level [[ord::get_db_block] getName]

# Read the mode's constraints with its variables
set ::clock_tree_built 1
foreach {name value} $::env(HANDOFF_MODE_VARS) {
  set ::$name $value
  set ::env($name) $value
}
set mode $::SIGNOFF_MODE
foreach sdc $::env(HANDOFF_MODE_SDC) {
  source $sdc
}

# Write them as the tool holds them
set sdc $::env(HANDOFF_DIR)/${level}_$mode.sdc
write_sdc -no_timestamp -digits 6 $sdc

# Record the worst slacks, which the written file must give again
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
set file [open $::env(HANDOFF_SLACK) w]
puts $file "$setup $hold"
close $file
puts "sdc: [file tail $sdc] written, worst setup $setup, hold $hold"
