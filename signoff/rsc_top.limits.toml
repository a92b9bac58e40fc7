# Receive segment coalescing engine top: the specification's limits

kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.149
uncertainty_ns = [0.008, 0.0345]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "ref_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0.0, 40.05]
output_pct = [0.0, 40.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0.0, 49.95]
output_pct = [0.0, 49.95]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# Outline at RTL freeze: the 3:1 die around four slices in a row
[[goal]]
figure = "die_area_um2"
max = 150200

[[goal]]
figure = "bench_segments_per_cycle"
min = 1.0

[[goal]]
figure = "bench_inorder_latency_cycles"
max = 13
