# Top clock balance and repair after the tree

source /opt/signoff/sdc.tcl
source $::env(PROJECT_ROOT)/flow/lib/clock_balance.tcl

# Balance the plain registers against the gated ones, then the slices' registers against the top's
# The slices' pins must lead the top's registers by the slice's own insertion delay: the mean clock arrival of its
# registers, which its views state beside the slow Liberty view.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(north|south)} [$inst getName]]} {
    lappend roots [$inst getName]
  }
}
set plain [lsearch -all -inline $roots *_plain]
set gated [lsearch -all -inline -not $roots *_plain]
balance::plain_roots clk $plain $gated
set slice_latency [balance::block_insertion [file rootname $::env(SLICE_LIB_SLOW)].insertion]
balance::blocks clk rsc_slice $slice_latency $roots

# Reread the constraints against the built tree
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
