include = "signoff/dpe_top.limits.toml"
design = "design.json"

# The slice's views: those of the routed slice for the whole run, and those of
# the placed slice (-D slice_views=build/dpe_slice/views) for the early runs,
# which start before the slice is routed.
[vars]
slice_views = "build/dpe_slice/final_views"

[files]
synth = "build/dpe_top/synth.v"
odb = "build/dpe_top/final.odb"
gds = "build/dpe_top/final.gds"

[[macro]]
name = "dpe_slice"
# The slice's whole run lies in its own build folder.
lef = "$slice_views/dpe_slice.lef"
gds = "build/dpe_slice/final.gds"
lib = { slow = "$slice_views/dpe_slice_slow.lib", fast = "$slice_views/dpe_slice_fast.lib", typical = "$slice_views/dpe_slice_typical.lib" }
report = "build/dpe_slice/signoff/report.json"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/dpe_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dpe_top.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/dpe_top.sdc"]
vars = { MODE = "bist" }

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, where a scan chain changes clock net, enters a slice or hops over 30 um"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# SCAN AND SHIFT PORT BUDGETS
# The tester's scan inputs and every port in shift get 40% of the period.
# scan_out carries data only in shift, so it keeps a tenth of the period in func and bist.
[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
