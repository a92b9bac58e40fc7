# Engine top, A0 at 870 MHz

[files]
synth = "build/rsc_top/results/asap7/rsc_top/base/1_2_yosys.v"
odb = "build/rsc_top/results/asap7/rsc_top/a0/6_final.odb"
gds = "build/rsc_top/results/asap7/rsc_top/a0/6_final.gds"

# The A0 slice's hand-off views
[[macro]]
name = "rsc_slice"
lef = "build/rsc_slice/views/rsc_slice.lef"
gds = "build/rsc_slice/views/rsc_slice.gds"
lib = { slow = "build/rsc_slice/views/rsc_slice_slow.lib", typical = "build/rsc_slice/views/rsc_slice_typical.lib", fast = "build/rsc_slice/views/rsc_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rsc_top.sdc"]
vars = { CLOCK_PERIOD_PS = "1149" }

[[mode]]
name = "shift"
sdc = ["constraints/rsc_top.sdc", "constraints/shift_scan_enable.sdc"]
vars = { CLOCK_PERIOD_PS = "1149" }

# The workload runs at the A0 period, the bench's default
[power]
workload = "test=workload"
