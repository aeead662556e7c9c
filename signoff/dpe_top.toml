include = ["signoff/dpe_top.limits.toml", "signoff/dpe_top_bumps.toml"]
design = "design.json"

# The slice's views: those of the routed slice for the whole run, and those of
# the placed slice (-D slice_views=build/dpe_slice/views) for the early runs,
# which start before the slice is routed.
[vars]
slice_views = "build/dpe_slice/final_views"
# The top's build folder (-D top=FOLDER judges a kept copy of a layout).
top = "build/dpe_top"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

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

# CROSSINGS
# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func", "bist"]
reason = "dpe_reset_sync asserts at once and releases through two flops on the domain's own clock, and the port enable flops that rst_n also clears still load the synchronizer's low output when rst_n rises"

[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "in scan test test_mode takes rst_n and csr_rst_n past their synchronizers, and the tester drives them in step with clk and csr_clk and changes them only between clock pulses, while the SDC bounds their paths to the shift period"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the test port holds tms at 1 while trst_n rises, as IEEE 1149.1 asks, so the controller stays in Test-Logic-Reset and every flop that trst_n clears loads its reset value again at the next tck edge"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_req_sync.d", "u_csr.u_ack_sync.d"]
reason = "the request and acknowledge levels of the four-phase handshake, each through a two-flop dpe_sync in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_csr.req_addr", "u_csr.req_we", "u_csr.req_wdata"]
to = ["u_csr.op_addr", "u_csr.op_we", "u_csr.op_wdata"]
reason = "csr_clk loads the request in the cycle that raises req_level and holds it until the synchronized acknowledge has fallen again, and clk takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.op_rdata"]
to = ["csr_rdata"]
reason = "clk loads the read data no later than the cycle that raises ack_level and holds it until the next request, and csr_clk takes it only on the synchronized acknowledge"

# BIST
[[crossing]]
scheme = "synchroniser"
from = ["g_bist[*].u_segment.start", "u_slice*.bist_done"]
reason = "each segment's start bit into clk, and each slice's done level into tck, through a two-flop dpe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_slice*.bist_fail"]
to = ["g_bist[*].u_segment.segment"]
reason = "a slice's fail bits take their last value in the clk cycle that raises bist_done and hold until start falls, and Capture-DR loads them only while the synchronized done is 1"

# Scan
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

[[inserted]]
hold = { "u_slice*/scan_in*" = 0 }
stage = "layout"
reason = "the RTL ties the slices' scan_in low and the top's stitch joins them to its chains, and a slice reads scan_in only while scan_en is 1, so functional mode compares them at the RTL's 0"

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
