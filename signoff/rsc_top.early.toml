# Engine top, A0 constraints before the slice is built

# Serves only `--early` on the top's synthesized netlist, which CI makes without the slice's views. The slice is a
# black box with the ports of its RTL and no Liberty, so paths into and out of it are judged by the whole run only.
[[macro]]
name = "rsc_slice"

# Keep these modes equal to those of the a0 variant
[[mode]]
name = "func"
sdc = ["constraints/rsc_top.sdc"]
vars = { CLOCK_PERIOD_PS = "1149" }

[[mode]]
name = "shift"
sdc = ["constraints/rsc_top.sdc", "constraints/shift_scan_enable.sdc"]
vars = { CLOCK_PERIOD_PS = "1149" }
