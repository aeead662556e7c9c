export DESIGN_NAME = dpe_top
export PLATFORM = asap7
export DPE_BUILD = build/dpe_top

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/dpe_top.sdc

# SLICES
# The slice is a black box here. Synthesis and placement read the views of the
# placed slice, and the back end those of the routed slice.
export SYNTH_BLACKBOXES = dpe_slice
export DPE_SLICE_VIEWS ?= build/dpe_slice/views
export ADDITIONAL_LEFS = $(DPE_SLICE_VIEWS)/dpe_slice.lef
export ADDITIONAL_LIBS = $(DPE_SLICE_VIEWS)/dpe_slice_slow.lib
export ADDITIONAL_GDS = build/dpe_slice/final.gds

# CORNERS
export DPE_SLOW_LIBS = $(WC_NLDM_LIB_FILES) $(DPE_SLICE_VIEWS)/dpe_slice_slow.lib
export DPE_FAST_LIBS = $(BC_NLDM_LIB_FILES) $(DPE_SLICE_VIEWS)/dpe_slice_fast.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_SCRIPT = flow/synth/synth.tcl
export DPE_CLOCK_GATE_MIN = 8

# FLOORPLAN
# Two rows of four slices (126.252 x 189.378 um) with 10.836 um channels, a
# 100.44 um spine between the rows and a 2.16 um margin to the core. The
# channel is the 10.8 um of the plan rounded up so that each column starts on
# an M5 track. The plan's 70 um spine, sized for about 1,300 long nets, left
# the global route 18,000 units of overflow in the spine itself once the pin
# buffers had moved the broadcast trunks into it, and 100.44 um left 1,600
# (runs/010).
export DIE_AREA = 0 0 541.836 483.516
export CORE_AREA = 2.16 2.16 539.676 481.356
export DPE_CHANNEL = 10.836
export DPE_SLICE_PIN_LAYER = M5
# The channel (0 to 2, west to east) that keeps its rows: the walker's.
export DPE_OPEN_CHANNEL = 1

# PINS
export DPE_PIN_LAYER_SIDE = M4
export DPE_PIN_LAYER_END = M5

# POWER
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
# The first detailed route of the top left 91% of its faults in the spine,
# where the write merge, the crossbar and the host box packed their 20 um
# squares to 65 to 73% against a target of 55%, while the spine's west third
# stayed nearly empty (runs/012). The spine's cells fill about a fifth of its
# rows, so the target is lowered and each cell padded by a site on each side
# for pin access; the global route holds back half of M2, which carried 45%
# of the faults.
export PLACE_DENSITY = 0.45
export DPE_CELL_PADDING = 1
export DPE_M2_ADJUSTMENT = 0.5
# Boxes (um) for the logic of the host write outputs at the east end of the
# spine and of the walker answer inputs below the walker's channel
# (top_port_logic.tcl).
export DPE_HOST_BOX_WIDTH = 100
export DPE_WALK_BOX_SIZE = 40 30
# Centres (um) of the boxes of the crossbar's relay and host port 0's carry,
# halfway along their paths: the relay between the transport registers at the
# west end and slice 3's descriptor pins near x 430, the carry between the
# write pins of columns 0 and 1 near x 180 and the host box.
export DPE_RELAY_X = 220
export DPE_CARRY_X = 330
export DPE_STAGE_BOX_WIDTH = 60

# PIN BUFFERS
# A buffer in the spine at each slice input pin whose net has other loads,
# the nets taking turns over 24 rows from 1.08 um off the slice edge
# (top_pin_buffers.tcl).
export DPE_PIN_BUFFER = BUFx2_ASAP7_75t_L
export DPE_PIN_BUFFER_ROWS = 24
export DPE_PIN_BUFFER_GAP = 1.08
# A strong buffer at each slice output pin whose net reaches over 100 um.
export DPE_OUTPUT_PIN_BUFFER = BUFx6f_ASAP7_75t_L
export DPE_OUTPUT_PIN_REACH = 100

# SCAN
# The TAP (its tdo register too), its BIST segments, the synchronizers on tck
# and the reset synchronizers are never scanned.
export DPE_SCAN_EXCLUDE = u_tap.* tdo* g_bist* u_bist_done_sync.* u_rst_sync.* u_csr_rst_sync.* u_core_rst_csr_sync.* walk_enable_q* desc_enable_q* host_enable_q*
export DPE_SCAN_CHAINS = 16
export DPE_SCAN_MAX_HOP = 30
# The fifth pass's placement repair stretched one hop to 30.0 um.
export DPE_SCAN_STITCH_HOP = 25
export DPE_SCAN_BALANCE = 0.02
export DPE_SCAN_COLUMN = 6
export DPE_SCAN_NOT_LAST = *stage1*
export DPE_SCAN_SLICE_CHAINS = build/dpe_slice/scan_chains.txt
# clk and csr_clk pulse in shift, tck does not.
export DPE_SCAN_CLOCKS = clk csr_clk

# LEGALIZATION
# A repeater over a slice may lie up to 95 um from the nearest row (common.tcl).
export DPE_DPL_DISPLACEMENT = 150 100

# PLACEMENT REPAIR
export DPE_REPAIR_PASSES = 2
# Buffer trees on the test nets (test_nets.tcl): at most 24 loads on a leaf
# buffer and 8 on a branch.
export DPE_TEST_NETS = scan_en test_mode
export DPE_TEST_TREE_BUFFER = BUFx6f_ASAP7_75t_L
export DPE_TEST_TREE_LEAF = 24
export DPE_TEST_TREE_BRANCH = 8

# CLOCK TREE
# Clock gates are split into clones of at most 24 registers ahead of the tree.
export DPE_GATE_MAX_SINKS = 24
export DPE_CTS_FROM = gates
# The slices' clock pins get a tree of their own, balanced by their views.
export DPE_BLOCK_CLOCK = clk
export DPE_BLOCK_TREE_BUFFER = BUFx12_ASAP7_75t_L
export DPE_BLOCK_CHAIN_BUFFER = BUFx4_ASAP7_75t_L
export DPE_BLOCK_LEAF_OFFSET = 3

# The top's registers leave the tool's tree for a trunk of placed buffers
# from the clock's entry (register_trunk.tcl), matched to the mean arrival
# that the blocks were balanced against: the tool's latency balancer had put
# the receive slots' clock gates from 31 ps before to 45 ps after that mean,
# in steps of about 35 ps. Trunk buffers stand at most 60 um apart, a leaf
# buffer drives at most 12 clock gates or registers within 60 um (width and
# height added), and the gates and free registers outside the ports form
# groups of at most 64 within 100 um. A port group's sink over 100 um from
# its median gets a group of its own. Chains end in delay buffers of
# DPE_BLOCK_CHAIN_BUFFER, trimmed with their RVT twins.
export DPE_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export DPE_TRUNK_REACH = 60
export DPE_TRUNK_LEAF = 12
export DPE_TRUNK_LEAF_SPAN = 60
export DPE_TRUNK_REGION = 64
export DPE_TRUNK_SPAN = 100
export DPE_TRUNK_TRIM_VT = R
# A port group lies up to 15 ps from the mean towards the side whose paths
# have less slack, inside DPE_PORT_SKEW below.
export DPE_TRUNK_PORT_SHIFT = 15

# csr_clk's tree gets a chain up to the mean of clk's registers for shift,
# where the two clocks pulse in phase.
export DPE_SHIFT_FOLLOWER = csr_clk

# Registers captured early, whose setup misses, get buffers ahead of their
# clock pins up to the mean arrival (late_capture.tcl): on the tree of
# a5132fa, 8 buffers took the stage from -22.75 to -11.41 ps.
export DPE_LATE_CAPTURE_BUFFER = BUFx4_ASAP7_75t_L
export DPE_LATE_CAPTURE_STAGES = 4
export DPE_LATE_CAPTURE_MARGIN = 10
# Port registers are brought within 30 ps of the mean arrival, against sign-off's
# 45.45 ps, which leaves the rest for the step to the extracted layout. Test,
# reset and clock ports have no budget from the mean.
export DPE_PORT_SKEW = 30
export DPE_PORT_SKEW_SKIP = scan_en scan_in[*] scan_out[*] test_mode rst_n csr_rst_n trst_n tms tdi tdo

# ROUTING
# The post-route repair's router stops after twelve passes, as the slice's
# does, so that the first full pass reaches sign-off; faults left after it
# stand in sign-off's routing check.
export DPE_ECO_END_ITER = 11
# Only new and resized cells move in the post-route repair (eco.tcl), which
# repairs hold in shift and bist after func.
export DPE_ECO_LOCK = 1
export DPE_ECO_HOLD_MODES = shift bist
# Fill that the repair's cells leave alone stays where the router saw it, and
# new gaps get fillers without decaps (eco.tcl, runs/021).
export DPE_ECO_KEEP_FILL = 1
# Global route: 10% of the nets, those of least slack, on low-resistance
# layers first, and the overflow that the incremental routes leave kept for
# the detailed router rather than cleared by a full route (global_route.tcl).
export DPE_GR_CRITICAL_NETS = 10
export DPE_GR_KEEP_OVERFLOW = 1
# The platform's layer capacitance read the sixth pass's long M6 and M7 buses
# 30 to 50% under their extracted values, so its global route estimated the
# worst setup path at -17.5 ps and extraction read -118.1 ps. The global route
# and the post-route repair use a table fitted to that extracted top (make
# top-layer-rc, runs/019).
export DPE_LAYER_RC = flow/dpe_top/layer_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The global route of 8c355b6 missed hold by 12.7 ps at FF, after the tree's
# free branch came out about 160 ps later than at the tree stage; the first
# pass routes it, and the post-route repair works on the extracted layout
# (runs/014).
export DPE_ROUTE_HOLD_FLOOR = -25
# Setup may start the detailed route within 5% of the period. The fitted layer
# table reads the same layout about 30 ps lower than the platform's did, the
# sixth pass -49.1 against -17.5 ps (runs/019).
export DPE_ROUTE_SETUP_FLOOR = -45
