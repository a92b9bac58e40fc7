# Scan enable in shift

# Free scan enable in shift
# The block constraints hold scan_en at 1 in shift, which leaves every path from it unchecked. Freed here, scan_en is
# timed as an input with the mode's port budget against the 10 ns shift clock: its fall ahead of the capture edge is
# the setup check and its rise after that edge the hold check, at every scan flop's SE pin and clock gate's test enable.
unset_case_analysis [get_ports scan_en]
