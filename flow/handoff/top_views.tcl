# Engine timing view and abstract

source [file join [file dirname [info script]] .. lib slew_limit.tcl]

# Load one corner, the slices' views of the same revision included
# Each corner has a session of its own, since write_timing_model gave every view the slow clock-to-output when
# several corners shared one.
set corner $::env(HANDOFF_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(HANDOFF_SPEF)

# Check that every slice and memory has a timing view
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
    error "top_views: [$inst getName] is a [$master getName], which no Liberty file of the $corner corner holds"
  }
}

# Constrain without port drivers
# The top's constraints drive every input from a BUFx2, and the timing model would count that driver into every
# arc, the clock's included. The command is skipped while they are read, as SDC_FOR_VIEWS does for the slice.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  puts "top_views: set_driving_cell left out of the timing model"
}
# The views take the flow's constraints, with scan enable free, as the slice's do.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_TOP_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model
set views $::env(HANDOFF_DIR)
write_timing_model -library_name rsc_top_$corner -cell_name rsc_top $views/rsc_top_$corner.lib

# Hold the engine's inputs to the standard cells' slew limit
# write_timing_model states no slew limit, so the chip would hold no input to one. As in the slice's views, every
# input carries the default_max_transition of the corner's buffer library.
set slew_limit [slew_limit::buffers $libraries]
set file [open $views/rsc_top_$corner.lib r]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "top_views: rsc_top_$corner.lib does not state its times in ps"
}
set pins [regsub -all {\n( *)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $slew_limit;" text]
set headers [regsub {^(library \([^)]*\) \{\n)} $text "\\1  default_max_transition : $slew_limit;\n" text]
if {$pins == 0 || $headers != 1} {
  error "top_views: rsc_top_$corner.lib has $pins input pins and $headers library headers"
}
set file [open $views/rsc_top_$corner.lib w]
puts -nonewline $file $text
close $file
puts "top_views: $pins input pins held to $slew_limit ps"

# Write the abstract once, with the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rsc_top.lef
  puts "top_views: rsc_top.lef written"
}
puts "top_views: rsc_top_$corner.lib written from [file tail $::env(HANDOFF_DB)]"
