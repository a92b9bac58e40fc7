# Receive segment coalescing engine top constraints (ps, fF)

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
# The core period is 1149 ps at A0 and 1111 ps at B0, given as CLOCK_PERIOD_PS; setup uncertainty stays 34.5 ps at both.
set core_period 1149.0
if {[info exists ::CLOCK_PERIOD_PS]} {
  set core_period $::CLOCK_PERIOD_PS
} elseif {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set core_period $::env(CLOCK_PERIOD_PS)
}
if {$mode eq "shift"} {
  set clk_period 10000.0
  set clk_setup_uncertainty 300.0
} else {
  set clk_period $core_period
  set clk_setup_uncertainty 34.5
}
set ref_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
set_clock_uncertainty -setup 300.0 [get_clocks ref_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ref_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's memories have a typical view only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Mode
# Scan enable is held in each sign-off mode and left free in the flow, so that the flow repairs shift paths too.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    # Shift mode holds scan enable asserted
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Functional mode holds scan enable deasserted
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # In the flow, scan enable only has to settle within half a shift period at every flop and clock gate, in
  # either clock domain. Its hold is not checked because it never changes in capture.
  set_max_delay -from [get_ports scan_en] 5000.0
  set_false_path -hold -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [get_ports in_ready]
set_load 6.0 [get_ports {out_valid out_data[*]}]
set_load 2.0 [get_ports scan_out[*]]

# Parser interface
set outside [at_mean_arrival clk]
set in_share [expr {0.4005 * $clk_period}]
set_input_delay {*}$outside -max $in_share [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $in_share [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# DMA writer interface
set out_share [expr {0.4995 * $clk_period}]
set_input_delay {*}$outside -max $out_share [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max $out_share [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*]}]

# Scan interface
# The tester drives and samples the scan pins only in shift, where each side gets 40% of the period. In the functional
# mode they only carry the slices' last chain flops, and 20% of the period outside covers the run to the west edge.
# Chain 3 holds the reference-domain flops alone, so its pins are timed against ref_clk.
set scan_share [expr {($mode eq "shift" ? 0.4 : 0.2) * $clk_period}]
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain == 3} continue
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$outside -max $scan_share [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max $scan_share [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $core_scan_out]
set ref_outside [at_mean_arrival ref_clk]
set_input_delay {*}$ref_outside -max [expr {0.4 * $ref_period}] [get_ports scan_in[3]]
set_input_delay {*}$ref_outside -min 0.0 [get_ports scan_in[3]]
set_output_delay {*}$ref_outside -max [expr {0.4 * $ref_period}] [get_ports scan_out[3]]
set_output_delay {*}$ref_outside -min 0.0 [get_ports scan_out[3]]

# Scan data in the functional mode
# A scan input reaches only the SI pins of scan flops, which take SI only with scan enable at 1; the functional mode
# holds scan_en at 0, so no setup path from a scan input is true there, and hold stays timed. Flat timing of the
# final netlists (scripts/flat_timing.tcl) checks in this mode that every endpoint that a scan input reaches is an SI
# pin whose flop's SE pin is at 0, and fails otherwise. Without this, flat timing of run top-b0-run1 read -17.4 ps
# from scan_in[33] into slice 3 at 1111 ps, a path that only carries data in shift mode.
if {$mode eq "func" && ([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
  # Scan inputs carry no functional data: setup false in the functional mode, hold kept
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ref_clk 0.0 [get_ports ref_rst_n]

# The core reset is sampled on both edges by a two-stage synchronizer, and the reference reset asserts asynchronously
# into its reset synchronizer. Each keeps only a bound of one period of its clock on the way in, with no hold or
# removal check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ref_rst_n] $ref_period
set_false_path -hold -from [get_ports ref_rst_n]

# Reference clock crossing
# The prescaler toggle enters the core domain through a three-stage synchronizer, so its arrival is only bounded to one core
# period and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]

# Slice word bits held low
# Every slice ties word bits 125:122, 115:114, 79:73 and 65:64 low (the slice's sign-off lists them as constant
# outputs), so its timing view has no arc to them. Case analysis states the constant at each slice pin, so that the
# queue flops that store these bits are not taken as unconstrained or fed from an asynchronous source.
set slice_zero_bits {64 65 73 74 75 76 77 78 79 114 115 122 123 124 125}
foreach bit $slice_zero_bits {
  set_case_analysis 0 [get_pins u_slice*/ent_data[$bit]]
}
