# Receive segment coalescing engine sign-off

include = ["signoff/rsc_top.limits.toml", "signoff/rsc_top.$variant.toml", "signoff/rsc_top.bumps.toml"]
name = "rsc_top-$variant"
design = "designs/rsc_top.json"
patience = 4

[vars]
variant = "a0"

# Port budgets of the other ports
# The locked entries bind the parser and DMA ports in func. Scan and reset ports keep 20% of the period
# outside; in shift every port keeps 40% of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's four chains stitched after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_tick.toggle"]
reason = "the tick toggle of the reference domain enters the core through a three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside core reset, sampled on both edges by a two-stage synchronizer, whose output alone reaches the port registers and the logic"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
reason = "outside reference reset, asserted asynchronously into the reference domain and released through its reset synchronizer; no port is driven from it but through registers"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data into the slices' chains: the functional mode holds scan_en at 0, so no flop takes it, and the SDC takes its setup out; flat timing checks that every endpoint that a scan input reaches is an SI pin with SE at 0"

[[allow]]
what = "unread_input"
names = ["in_data[125]", "in_data[124]", "in_data[123]", "in_data[122]", "in_data[121]", "in_data[120]", "in_data[119]", "in_data[118]", "in_data[117]", "in_data[116]", "in_data[115]", "in_data[114]", "in_data[113]", "in_data[112]", "in_data[111]", "in_data[110]", "in_data[109]", "in_data[108]", "in_data[107]", "in_data[106]", "in_data[105]"]
reason = "record bits 125:105 are reserved and ignored by the ingress, as the interface specification states"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
