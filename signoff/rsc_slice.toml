# Coalescing slice sign-off

include = ["signoff/rsc_slice.limits.toml", "signoff/rsc_slice.$variant.toml"]
name = "rsc_slice-$variant"
design = "designs/rsc_slice.json"

[vars]
variant = "a0"

# Port budgets
# Every slice port meets a register of the top across one wire, so the top keeps 60% of the period.
# In functional mode seg_valid, which also opens the root clock gate, leaves the top 40%. The floor
# below is that port's, and the constraints keep 60% on every other input.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [2.3, 40.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.25, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["ent_data[125]", "ent_data[124]", "ent_data[123]", "ent_data[122]", "ent_data[115]", "ent_data[114]", "ent_data[79]", "ent_data[78]", "ent_data[77]", "ent_data[76]", "ent_data[75]", "ent_data[74]", "ent_data[73]", "ent_data[65]", "ent_data[64]"]
reason = "word bits 125:122, 115:114 and 79:73 are zero in every word kind, and a slice leaves flow bits 65:64 zero for the top to fill with the slice number"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
