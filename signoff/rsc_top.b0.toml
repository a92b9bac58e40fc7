# Engine top, B0 at 900 MHz by timing ECO on the A0 database

[files]
synth = "build/rsc_top/results/asap7/rsc_top/base/1_2_yosys.v"
odb = "build/rsc_top/eco/b0/6_final.odb"
gds = "build/rsc_top/eco/b0/6_final.gds"

# The B0 slice's views, written from its ECO round by make slice-b0-views
[[macro]]
name = "rsc_slice"
lef = "build/rsc_slice/eco/results/asap7/rsc_slice/b0/rsc_slice.lef"
gds = "build/rsc_slice/eco/b0/6_final.gds"
lib = { slow = "build/rsc_slice/eco/results/asap7/rsc_slice/b0/rsc_slice_slow.lib", typical = "build/rsc_slice/eco/results/asap7/rsc_slice/b0/rsc_slice_typical.lib", fast = "build/rsc_slice/eco/results/asap7/rsc_slice/b0/rsc_slice_fast.lib" }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0345]

[[mode]]
name = "func"
sdc = ["constraints/rsc_top.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/rsc_top.sdc", "constraints/shift_scan_enable.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[frozen]
start = "build/rsc_top/results/asap7/rsc_top/a0/6_final.odb"
keep = ["logic", "ports", "clock_tree", "pins", "pin_order", "outline"]
# M8 and M9 and the cuts on either side of M8 hold only VDD and VSS special wires on the A0 and B0 tops, so the
# grid there is held shape for shape. The grid's layers below, M1 to M7, also carry signals, and
# scripts/frozen_check.tcl compares their supply shapes.
layers = ["V7", "M8", "V8", "M9"]
reason = "B0 may only resize, re-Vt and buffer cells of the frozen A0 top"

[[goal]]
figure = "eco_touched_pct"
value = "(cells_added + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 4.0

# The workload runs at the B0 period: the bench takes its clock from +period_ns, and the first one given counts
[power]
workload = "test=workload +period_ns=1.111"
