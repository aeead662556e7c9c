Top: the registered host ports laid out, and the ready's select kept whole
==========================================================================

This record follows runs/011. The registered host ports of 7a9e4eb were laid
out first. Their placement showed that synthesis had moved `hostN_ready` away
from the port register again, so the select was made a module of its own
(7d4adba). The build folder was then lost with the machine, and both levels
were built again from the checkout.

Registered host ports (7a9e4eb)
-------------------------------

The top placed at -128.29 ps with a TNS of -1,155 ps at SS. The two worst
classes of path were the walker request outputs from the walker port's enable
flop and the host command outputs from `host1_ready`:

::

  walk_enable_q -> walk_req_valid            -120.72 ps
  host1_ready -> host1_cmd[54]  (five gates, fanout 97 on the pop)
                                             -105.68 ps

After the clock tree the stage ended at -185.12 ps with +8.32 ps of hold
(202,405 um2, 79%). Its global route was at the timing repair, from
-233.55 ps after `repair_design`, when the machine was stopped. It was not
resumed.

The RTL registers `hostN_cmd`, but the head that `cmd_q` loads is a mux of
the two entries and the push, and `hostN_ready` chooses whether the head pops.
Logic synthesis sees no input delay. It put the pop at the front of the mux,
so the late input passed five gates and a fanout of 97 before the register.

Ready as the last select
------------------------

61d8dc6 forms the two candidate heads, after a pop and without one, from
registers, and lets the pop choose between them. After placement the host
path still had four gates behind `host1_ready` (-196 ps to `host1_cmd[8]`),
because synthesis again moved the pop ahead of the candidates' muxes.

7d4adba puts the select in `dpe_late_select`, a module that synthesis keeps
whole (an AND2 and an AO21 for each bit), so the ready reaches one gate
ahead of `cmd_q`. The walker request outputs and `host0_valid`, `host1_valid`
join the boxes that the port logic stage places beside their pins. Yosys
proves the new merge equivalent to 7a9e4eb's (both flattened, 14,180 cells).
The top bench passes all 17 items (hit latency 9 cycles, 1964 host writes per
1000 cycles, coverage 100% of lines and 99.8% of branches), and the mutants
pass at 29 of 30 and 18 of 20.

Rebuild from the checkout
-------------------------

The slice repeated its earlier build exactly: 40,805 cells, placed at
-0.22 ps (TNS -0.61 ps), global route at -6.50 ps with +9.41 ps of hold, and
17,075 violations after the first detailed-route pass, the figures of
61892ea and 9549d9b. A rule for the slice's chain list was missing, so a
build from an empty folder stopped before the top's stitching (fixed in
b6e762b).

The top has 38,476 cells at synthesis (38,046 plus two selects of 215) and
placed as follows:

==================  ===============  ================
figure              7a9e4eb          7d4adba
==================  ===============  ================
WNS at SS           -128.29 ps       -9.45 ps
TNS at SS           -1,155 ps        -35.84 ps
cell area           --               200,993 um2, 78%
worst endpoint      walk_req_valid   walk_req_key[3]
==================  ===============  ================

The worst paths now run from the walker output buffer's select flop through
its 2:1 mux and two BUFx12f repeaters to the north pins:

::

  _58880_/QN (SDFHx1)                  57.36   57.36
  rebuffer7387/Y (BUFx6f, fanout 9)    34.38   91.74
  _37675_/Y (BUFx3, fanout 10)         61.95  153.69
  _37685_/Y (NAND2x1)                  54.97  208.66
  _37686_/Y (OA21x2)                   53.98  262.64
  wire2398/Y (BUFx12f)                 60.82  323.46
  wire2397/Y (BUFx12f)                 58.24  381.70
  output1233/Y (BUFx2)                 57.75  439.44
  walk_req_key[3] (out), required 432.00        -9.45

The sign-off's early run on this placement failed `sdc`: outside shift the
SDC gave `scan_out` no output delay, and the check needs a budget above zero
once the chains are stitched. `scan_out` now keeps a tenth of the period in
func and bist (a5132fa), and the placement is the same as before.

The chain list and its check pass (16 chains of 4,184 and 4,185 flops, the
longest other hop 29.8 um), the chain check fails every damaged list, the
SLVT share is 12.8%, and the scan shift passes through all 16 chains on the
placed netlists (13,779 top and 53,176 slice scan flops, 516 lockup latches).

Clock tree and global route
---------------------------

The top's tree (`make top-cts`, with the routed slice's views) ended with
the following figures at SS and FF, on placement parasitics:

::

  repair from   -162.72 ps   756 endpoints (a clone gate's enable)
  hold buffers  3,462, and 1,372 on the scan enable's tree
  worst slack max -21.87   tns max -411.57
  worst slack min   7.93
  Design area 202349 um^2 79% utilization.

Every path still missing at this stage ends on a host command register,
from `hostN_ready` or from the column read selects. The select now sits one
gate ahead of the register, but the register is clocked early. Its clock
comes through a clone of the host buffer's clock gate, and the tree below the
gates reaches the registers about 100 ps before the tree of the ungated
registers, whose mean sets the port budgets:

::

  host1_ready, input external delay 480 from the mean      1181.96
  u_head_select/_266_/Y (AO21x2)                           1471.32
  host1_cmd[30] clock                                       587.56 + 909
  mean clock arrival of the top's registers                 701.96
  slack                                                     -21.87

The global route (`make top-route` up to `global_route.odb`) converged
without overflow after seven extra iterations (21.77% of the resources
used). `repair_design` then added 1,042 buffers on 654 nets, and the stage
ended as follows:

::

  before repair  -142.47 ps   TNS -9,551 ps   952 endpoints
  setup repair   final  -54.37 ps  330 endpoints
  setup -61.49536460201323 hold 10.002304580147044   (global_route_slack.txt)
  tns max -7461.49

The two classes of miss are the host command registers (-61.5 ps from
`host0_ready`, whose register is clocked at 618 ps against a mean of 728 ps)
and the crossbar's push logic behind the farthest slice's `in_ready`
(-53.8 ps from `u_slice7` to `u_xbar.g_port[3].push_slot1`, about 250 ps of
wire and twelve gates, captured 85 ps before the mean). Detailed routing
started from this database, which is above the route floor of -250 ps for
this first pass.

A script run on the tree's database (not committed) walked each register's
clock up to the two subtrees that the tree builder hangs on the chain's net:

::

  subtree                 registers   late arrival at SS (ps)
                                      mean    least   most
  clkbuf_0_clk (gated)       13,085   701.1   657.6   724.8
  delaybuf_54_clk (free)        621   693.5   674.6   723.2

So the gated and the free registers are balanced with each other, and the
early capture of the port registers has two parts: they lie at the low end of
a 67 ps spread (about 650 ps late), and the capture takes the early arrival,
5% below the late one over about 650 ps of tree (some 30 ps). The port
budgets count from the mean of the late arrivals. Bringing the port
registers up to the mean needs the tree to treat them as a group of their
own, which is the next change to the tree stage.

Detailed route, stopped
-----------------------

The first pass of the top's detailed route (8 threads) took 65 minutes and
left 36,463 violations, about twice the slice's first pass on a far emptier
layout:

::

  Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl        0      0      0      0    601      0    531      0    173      0     33      0
  EOL              0   1624      0    471      0    389      0     47      0     10      0      1
  Metal Spacing  119    818      0   2938      0   1405      0    416      0     59      0     12
  Recheck         14   3329      0   2535      0    959      0    367      0    157      0     14
  Short            0   3281    211   1414     21   1237     64    510     43    880     22     26
  eolKeepOut       0   7527      0   1597      0   2216      0    279      0     95      0     18
  Total wire length = 1387715 um.

The second pass had reached 10% (35,822 violations) after eight minutes, so
the route would not have ended within the working day, and it was stopped.
The router writes its violation list only at the end, so where the faults lie
is not known yet. A run of the first pass alone, which writes that list, is
the next step.

Where the first pass leaves its faults
--------------------------------------

A run of the first pass alone from the same global route (7 threads, 87
minutes, not part of the flow) wrote the router's list: 34,731 violations,
91% of them inside the spine, 6% within 5 um of a slice's pin edge and 3%
over the slices. They gather where the cells are densest. Nine of the ten 20 um
squares with the most faults lie at x 180 to 240 um, y 200 to 280 um, the
write merge's queues and the crossbar, and the cell area in those squares
(a count on the global route's database, fillers and taps aside) is the
highest in the design:

::

  square (um)        faults   cell density
  x 200, y 200        1,470   66.9%
  x 200, y 220        1,193   72.9%
  x 220, y 220        1,054   70.2%
  x 180, y 220        1,034   65.8%
  x 120, y 220          852   68.9%
  x 480, y 220          867   69.7%  (host box)

The global placement targets 55%, but the merge's cells, the hold buffers
of the tree stage and the repair buffers pack these squares to 65 to 73%,
while the west third of the spine stays nearly empty. The global route sees
no overflow there, because its grid cells count tracks and not pin access
on M1 and M2. The next pass spreads the spine's logic (cell padding, or a
lower density in the spine) and is judged by its density map and a first
routing pass before the whole route.
