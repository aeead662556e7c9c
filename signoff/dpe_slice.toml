include = "signoff/dpe_slice.limits.toml"
design = "designs/dpe_slice.json"

[files]
synth = "build/dpe_slice/synth.v"
odb = "build/dpe_slice/final.odb"
gds = "build/dpe_slice/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
# Run-time copies without internal power, because power.macro_mw is added on top
lib = "build/dpe_slice/macro_liberty/fakeram7_64x256.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = "build/dpe_slice/macro_liberty/fakeregfile_128x64.lib"

[[mode]]
name = "func"
sdc = ["constraints/dpe_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dpe_slice.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/dpe_slice.sdc"]
vars = { MODE = "bist" }

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, where a scan chain changes clock branch or hops over 30 um"

# PORTS
[[allow]]
what = "constant_output"
names = ["walk_req_tag[3]", "walk_req_tag[4]"]
reason = "walk tags stay below PARK_DEPTH (8), so the top two bits of the 5-bit tag are 0"

[[allow]]
what = "unread_input"
names = ["in_desc[80]", "in_desc[81]", "in_desc[82]", "test_mode"]
reason = "handle bits [2:0] name the slice, which the top has already decoded, and test_mode has no load because the slice has no reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# PORT BUDGETS
# Inputs arrive 60% of the period after the clock at the slice's registers and
# outputs leave within 30%, from the spine timing of the top (see the plan).
# wake reaches the root gate ahead of the slice's tree, so it gets 25%.
[[timing.port]]
name = ["wake"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
