include = "signoff/mce_slice.limits.toml"
design = "designs/mce_slice.json"
# The bench stands in for each of the eight slices in turn, so its runs add
# up to about 1.6 million cycles, and the time-outs are doubled for the
# gate-level runs.
patience = 2

[files]
synth = "build/mce_slice/1_synth.v"
odb = "build/mce_slice/final.odb"
gds = "build/mce_slice/final.gds"

# SRAMs with our own models; the kit's fakeram7_128x64 model is an empty stub
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Budgets: every port is registered at its pin on both sides, and the spine
# takes 60% of the period from the mean clock arrival.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/mce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the four chains after global placement"

# Power and IR drop from the workload run alone, 64 blocks back to back
[power]
workload = "+test=workload"
