# The top's own changes in its second closing round, ahead of the repairs
# Sourced by eco/timing_round.tcl through ECO_PRE_REPAIR_TCL (mk/rsc_top_close.mk). The B0 round takes the slice
# output step alone (mk/eco_top.mk), since it leaves the clock tree as frozen.
source [file join [file dirname [info script]] slice_outputs.tcl]
source [file join [file dirname [info script]] memory_clocks.tcl]
