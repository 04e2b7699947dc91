include = "signoff/tarberon_mce.limits.toml"
design = "design.json"

[vars]
slice = "build/mce_slice"

[files]
synth = "build/tarberon_mce/1_synth.v"
odb = "build/tarberon_mce/final.odb"
gds = "build/tarberon_mce/final.gds"

# SRAMs inside the slices, with our own models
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

# the hardened slice, eight copies
[[macro]]
name = "mce_slice"
lef = "$slice/views/mce_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/mce_slice_slow.lib", typical = "$slice/views/mce_slice_typical.lib", fast = "$slice/views/mce_slice_fast.lib" }

# The environment's side of the handshake inputs follows the specification's
# delays for their clock: 470 ps in and 425 ps out on clk, 4.0 ns on pclk
# (scan chain 8).
[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "job_ready"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 4.0]

# Chains 0 to 7 carry nothing that the chip samples while scan enable is
# low, so in the functional mode the outside takes none of the period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

# drivers and loads
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# shift: the tester takes 60% of the 5 ns period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/tarberon_mce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarberon_mce_shift.sdc"]

# The slices' scan inputs are tied low in the RTL and joined to the chains by
# the stitching; with scan enable low no slice register reads them.
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the nine chains, through the slices' own, after global placement"

# resets: each raw reset reaches only the first stage of its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, synchronized in u_core_reset_sync and u_apb_reset_sync"

# The shift mode only shifts the chains and is not searched for crossings, so
# the resets need no entry of their own there: each synchronizer's first
# stage takes its scan input through the flop's own mux while scan enable is
# high.

# APB handshake: request and acknowledge through synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "core_running"]
reason = "four-phase request and acknowledge between pclk and clk, and the core's reset state into pclk"

# Held command and response words, taken only after the handshake edge. The
# response register of u_cdc takes the name of the net it drives at the top.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_command", "response_rdata", "response_error"]
reason = "each word is held while its request or acknowledge is up and is sampled only after that level has passed the other side's synchronizer"

# Power and IR drop from the workload run, with pclk at the 10 ns that the
# functional mode signs off (the bench runs it with clk unless told).
[power]
workload = "+test=workload +pclk_ps=10000"
