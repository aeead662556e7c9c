Top: the rebuild from the checkout, and a clock tree of the slices' own
=======================================================================

This record follows runs/010. The build folder was empty at the start of
this run, so both levels were built again from the committed files with the
pinned thread counts.

Rebuild
-------

The slice repeats exactly: 40,805 cells at synthesis, and placed at -0.22 ps
with a TNS of -0.61 ps at SS, the figures of cde8f99 (runs/003). The top was
synthesized with the walker arbiter's registered pick and output buffer
(9549d9b), 36,633 cells against 36,381, and placed at -57.85 ps with a TNS of
-532.46 ps (b6f828a placed the old RTL at -20.95 ps). The worst paths are the
host ports' outputs:

::

  u_write_merge.g_host[0].count[1]$_SDFF_PN0_/QN    86.41   86.41
  wire5136/Y (BUFx10)                               37.02  123.44
  rebuffer7779/Y (BUFx12f)                          53.25  176.68
  _52913_/Y (AOI21x1)                               53.93  230.61
  wire2510/Y (BUFx12)                               38.26  268.88
  rebuffer7646/Y (BUFx12f)                          84.73  353.60
  wire2504/Y (BUFx12f)                              71.19  424.80
  output1090/Y (BUFx2)                              34.59  459.39
  host0_valid (out), required 402.00                       -57.85

``host0_valid`` is decoded from the host buffer's count, and the count's
register sits among the merge logic, not in the host box beside the port.

Scan chains start on clk
------------------------

A chain that starts on a register-port flop (``csr_clk``) makes its
``scan_in`` a crossing into ``csr_clk`` outside shift, and the crossing's
bound counts the input delay from the tree's mean latency: -543 ps after the
tree in the stopped run of b6f828a. A false path had been added for it, but it
matched no path in the synthesized netlist, which has no chains, and the CI
step that runs the early sign-off on it failed (``exceptions``). The stitch
now moves the first group on ``clk`` to the head of each chain, and the false
path is gone (ec94b24). The chains are as long as before (848 to 850 top
flops), and the placed top is unchanged at -57.85 ps.

Slice second pass, stopped
--------------------------

The branch with the SRAMs 0.576 um apart, M5 straps every 2.7 um and one
macro clock pin a leaf was placed at -2.17 ps (TNS -4.97 ps) and routed side
by side with the main slice. Its first detailed-route pass ended at 19,960
violations against the main slice's 17,075, and with both routers at 16 to
18 GB the machine had 3 GB left, so it was stopped. It gave no verdict on the
three open rows, and the main slice went on.

Top clock tree
--------------

The tree builder (OpenROAD 26Q2) puts the clock gates on the same macro tree
as the slices, whose views carry an insertion delay (410 ps in the placed
view's ``max_clock_tree_path``, about 280 ps in the routed one's). Its latency
balancer then delays every gated branch to match the slices. The stopped run
of b6f828a had the top's registers between 419 and 908 ps. Scratch runs on the
clock-gated placed top of this rebuild, with the placed slice views, measured
the tree's latency at SS for each kind of sink:

==========================================  ==========  ==========  =========
tree                                        gated regs  free regs   slices
==========================================  ==========  ==========  =========
slices held back, balancer on               528 to 584  553 to 610  --
slices held back, ``-no_insertion_delay``   539 to 595  462 to 501  --
H-tree over the slices from the root        --          --          437
same with a buffer beside each slice pin    --          --          411 to 412
==========================================  ==========  ==========  =========

With the slices off the tree, the balancer keeps the gated and free
registers within 82 ps, so the tree builder now runs on the registers alone,
and ``flow/scripts/cts.tcl`` gives the slices a tree of their own: a buffer
beside each slice pin (the first form drove two pins from one column buffer
and had 130 ps of slew at them), a buffer on the spine's middle line for each
column, and an H-tree above them, fed from the net that enters the register
tree's root. The slices' flops lag their pins by the view's insertion delay,
so the later of the two trees stays as built and the other gets a chain of
BUFx4 at its root, its length found from two trial lengths and one
correction. On the placed views the registers' tree needed 10 buffers, and
the slices' flops then stood 1.9 ps after the mean of the top's registers.

The flow's run on the routed slice's views (7919bfc, gates and tree on the
placed top of ec94b24) read 297.1 ps from the slow view, chose four chain
buffers on the registers' tree, and left the slices' flops 16.2 ps after the
top's registers, their pins at 408.8 to 409.9 ps:

::

  block tree: 4 chain buffers on the registers tree, blocks' flops 16.2 ps
  after the top's registers (146.0 ps before the chain, view 297.1 ps)

Timing repair then started from -166.7 ps (TNS -12,290 ps, 785 endpoints, the
worst into ``u_slice7/walk_rsp_gen[4]``). The stopped run of b6f828a had
started from -543 ps with 1,260 endpoints. The stage ended as follows, on
placement parasitics:

::

  setup repair   final  -86.853 ps  TNS -1391.6  36 endpoints
  hold, func     3,430 buffers, final hold 12.000 ps
  shift          1,335 buffers on the scan enable's tree, no hold misses
  worst slack max -85.34   tns max -525.89
  worst slack min   8.64   tns min    0.00
  Design area 202076 um^2 78% utilization.

All 32 missing paths end on the host ports, which keep 480 ps outside in both
directions: ``host0_ready`` into the drain's ``host_left`` (-85.3 ps), the
host buffers' counts to ``host_valid`` (-62.9 ps, the placed top's worst path
too), and the read pointers (-25.5 ps). Each needs the port
registered at the top, an RTL change that has not been made.

Slice back end
--------------

The slice's detailed route reached its two known M4 spacing faults at the
fifth pass and ran all 64. The post-route repair's router reached them by its
fourth pass, and each further pass took about 1.3 minutes, so that router now
stops after twelve passes (5f50011). The SLVT round then swapped the same 157
cells as at 6e33d71 (setup -2.23 to +3.84 ps on its own extraction).

The whole sign-off run of this slice (``make slice-signoff``, 8 jobs, 57
minutes) ended as at 4150b1a, with the same figures and the same three open
rows:

::

  OPEN  clocks   slew/func/TT: 67.085 ps (at most 60), 8 of 6649 pins over
  OPEN  routing  rules/Metal_Spacing/M4: 2
  OPEN  ir       drop/VDD: 0.60729 % (at most 0.4), 4.25 mV at input359
  PASS  record   17 of 17 items passed
  SIGNOFF OPEN dpe_slice (not signed off): 26 passed; open: routing, ir, clocks

Global route
------------

The top's global route after this tree (``global_route.tcl``) converged in
five extra iterations:

::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [INFO GRT-0102] Start extra iteration 5/50
  Total         11011085       2359239           21.43%             0 /  0 /  0
  worst slack max -132.43

``repair_design`` then added 621 buffers on 406 nets (382 slew and 145
capacitance misses), and the timing repair started from -204.1 ps (TNS
-9,764.8 ps, 1,547 endpoints, the worst into ``u_slice4/in_desc[98]``). The
stage ended as follows:

::

  setup repair  final  -107.641 ps  TNS -1810.3  284 endpoints
  setup -118.35810157066201 hold 7.37734876138575   (global_route_slack.txt)
  tns max -4767.87

The worst paths start at the host buffers' read pointers and at
``host0_ready``, the class that the registered host ports of 7a9e4eb remove.
Detailed routing started from this database (its floor is -250 ps for this
first pass) and had not finished when this record was written.
