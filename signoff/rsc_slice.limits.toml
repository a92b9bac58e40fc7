# Receive segment coalescing slice: the specification's limits

kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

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

# Outline at RTL freeze: the core that 52% utilization gives, with its margin
[[goal]]
figure = "die_area_um2"
max = 16800
