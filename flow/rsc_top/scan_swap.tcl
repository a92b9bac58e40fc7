# Top scan flops

source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# Swap flops and enable the clock gates for shift
# The core reset synchronizer stays off the chains, like the reference one, so that rst_n alone sets the core reset
# in capture and no chain ends on a stage that samples a port.
scan::swap_flops scan_en {u_core_reset.*}
