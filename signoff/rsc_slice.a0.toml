# Coalescing slice, A0 at 870 MHz

[files]
synth = "build/rsc_slice/results/asap7/rsc_slice/base/1_2_yosys.v"
odb = "build/rsc_slice/results/asap7/rsc_slice/a0/6_final.odb"
gds = "build/rsc_slice/results/asap7/rsc_slice/a0/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsc_slice.sdc"]
vars = { CLOCK_PERIOD_PS = "1149" }

[[mode]]
name = "shift"
sdc = ["constraints/rsc_slice.sdc", "constraints/shift_scan_enable.sdc"]
vars = { CLOCK_PERIOD_PS = "1149" }

# The workload runs at the A0 period, the bench's default
[power]
workload = "test=workload"
