# Coalescing slice, B0 at 900 MHz by timing ECO on the A0 database

[files]
synth = "build/rsc_slice/results/asap7/rsc_slice/base/1_2_yosys.v"
odb = "build/rsc_slice/eco/b0/6_final.odb"
gds = "build/rsc_slice/eco/b0/6_final.gds"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0345]

[[mode]]
name = "func"
sdc = ["constraints/rsc_slice.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/rsc_slice.sdc", "constraints/shift_scan_enable.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[frozen]
start = "build/rsc_slice/results/asap7/rsc_slice/a0/6_final.odb"
keep = ["logic", "ports", "clock_tree", "pins", "pin_order", "outline"]
# No layer is held whole: every layer and cut of the slice's grid, M1 to M6, also carries signal wires that a round
# may reroute. scripts/frozen_check.tcl compares the grid's own shapes instead.
reason = "B0 may only resize, re-Vt and buffer cells of the frozen A0 slice"

[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 4.0

# The workload runs at the B0 period: the bench takes its clock from +period_ns, and the first one given counts
[power]
workload = "test=workload +period_ns=1.111"
