Chip integration
================

Illinois-DPE reaches chip integration as one hard block, `dpe_top`, which holds
eight copies of the hard slice `dpe_slice`. Both are built in ASAP7 for
1.1 GHz. The top is delivered with its GDS, and the slice's views come along
so that the block can be timed and checked hierarchically. This note gives
what an integrator needs to place, power, time and test the block. Behaviour
at the ports is in the interface specification, and the TAP and its BIST
access are in the TAP note (TAP and BIST access).

Figures are those of the fifth layout pass (b8ded38 on the RTL of de24574,
the run record of the fifth pass), which is routed but not signed off.

Hand-off files
--------------

`make handoff` collects the views in `build/handoff/dpe_slice` and
`build/handoff/dpe_top` and reads each one back in the tool that consumes it.
It stops on the first view that does not read cleanly.

======================================  ===================================================  =============================================
file (LEVEL is dpe_slice or dpe_top)    contents                                             read back
======================================  ===================================================  =============================================
`LEVEL.gds`                             layout                                               --
`LEVEL.lef`                             abstract with pins, supply pins and obstructions     OpenROAD: one macro of the die size, pins as the netlist's ports
`LEVEL_slow.lib`, `_typical`, `_fast`   timing model at SS, TT and FF                        OpenROAD: one cell, pins as the netlist's ports
`LEVEL.v`                               final netlist, no fill, decap or tap cells           Yosys: kit and macro cells as black boxes, `hierarchy -check`
`LEVEL.spef`                            extracted parasitics                                 OpenROAD: against the netlist, no warning
`LEVEL_func.sdc`, `_shift`, `_bist`     constraints of each mode                             OpenROAD: against the netlist, no warning
`dpe_top_chains.stil`                   the 16 scan chains as a STIL ScanStructures block    --
`dpe_top_chains.txt`                    one row per chain                                    --
`dpe_top_chain_cells.txt`               every flop and lockup latch in shift order           --
======================================  ===================================================  =============================================

ASAP7 has one set of extraction rules, so there is one extraction corner and
one SPEF per level, which serves every Liberty corner. The corners are SS at
0.63 V and 100 C, TT and FF.

The Liberty views are timing models written from the routed layout in `func`.
They give VDD and VSS as plain input pins of zero capacitance, not as supply
pins, and the LEF marks them POWER and GROUND.

The netlists name cells as the layout database does. A slice cell in the chain
files is the slice instance and the cell's name in the slice netlist, joined
by `/`, for example `u_slice3/u_revoke.request_gen[0]$_DFF_P_`.

Outline and pins
----------------

==========  ===================  ======================  ==================  =====================
level       die (um)             core (um)               signal layers       supply pins
==========  ===================  ======================  ==================  =====================
dpe_slice   126.252 x 189.378    1.08 in from each edge  M1 to M6            VDD, VSS on M6
dpe_top     541.836 x 483.516    2.16 in from each edge  M1 to M7            VDD, VSS on M9
==========  ===================  ======================  ==================  =====================

The LEF of each level obstructs the whole die on every layer it uses, M1 to
M6 for the slice and M1 to M9 for the top, so no wire from outside may cross
either block. Its pins are the only openings.

The top is two rows of four slices with a horizontal spine between them. Its
pins sit on all four edges:

=========================================================  ======  =====  ==========================================
ports                                                      edge    layer  position
=========================================================  ======  =====  ==========================================
`desc0_*` to `desc3_*`                                     west    M4     spread over the spine's height
`host0_*`, `host1_*`                                       east    M4     spread over the spine's height
`walk_*`                                                   north   M5     centred on the channel between columns 1 and 2
clocks, resets, `test_mode`, `scan_*`, `csr_*`, TAP        south   M5     centred on the same channel
=========================================================  ======  =====  ==========================================

Inside the top, the upper row of slices stands R0 with its pins south and the
lower row mirrored (MX) with its pins north, so every slice's pins face the
spine. All slice pins are on M5 along that one edge.

Clocks
------

==========  ===========  ===========  ===========  =====================================
clock       func         shift        bist         notes
==========  ===========  ===========  ===========  =====================================
`clk`       909 ps       10 ns        909 ps       core, both levels
`csr_clk`   4 ns         10 ns        4 ns         register port, asynchronous to `clk`
`tck`       20 ns        20 ns        20 ns        TAP, asynchronous, never scanned
==========  ===========  ===========  ===========  =====================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in every
mode. Derates are 5% early and late on cells and nets, and 10% on the slice's
memories, which have a typical view only.

In shift the tester drives `clk` and `csr_clk` in phase from one source, and
the SDC times them together. Outside shift the crossings between `clk` and
`csr_clk`, and in every mode those between either of them and `tck`, are
bounded to 909 ps and not checked for hold, since each passes through a
synchronizer or a handshake.

Each level balances its own tree. The top's tree reaches its own registers and
the slices' `clk` pins, and brings the slices' internal insertion delay level
with its registers. `csr_clk`'s tree is chained up to the mean arrival of
`clk`'s registers, so the two stay in phase for shift. The insertion delays
are:

==================================================  ==========================================
insertion delay at SS                               figure
==================================================  ==========================================
`clk` to the slice's registers, inside the slice    297.7 ps (the slice's slow view)
`clk` port to the top's registers, mean             632.7 ps (sign-off, routed top)
`clk` port to the slices' registers                 3.9 ps before the top's mean (tree stage)
`csr_clk` port to its registers, mean               12.1 ps before `clk`'s mean (tree stage)
`tck` port to the TAP's registers, mean             not measured
==================================================  ==========================================

Port budgets
------------

A budget is the time a port's path may take outside the block, counted from
the mean clock arrival at the top's registers. Each mode's SDC names the
register nearest that mean for each clock and gives it as the reference pin
of every port delay, so the budgets hold with the block's clock tree
propagated. Every input is driven by a BUFx2_ASAP7_75t_R, and every output
loads 4 fF.

=======================================================  ==========  ==========  ==========
ports                                                    func        bist        shift
=======================================================  ==========  ==========  ==========
`desc*`                                                  350 ps      350 ps      4 ns
`host*`                                                  480 ps      480 ps      4 ns
`walk*`                                                  450 ps      450 ps      4 ns
`csr_req`, `csr_we`, `csr_addr`, `csr_wdata`             1.6 ns      1.6 ns      4 ns
`csr_ack`, `csr_rdata`                                   1.6 ns      1.6 ns      4 ns
`tms`, `tdi`, `tdo`                                      8 ns        8 ns        8 ns
`scan_en`, `scan_in`                                     363.6 ps    363.6 ps    4 ns
`scan_out`                                               90.9 ps     90.9 ps     4 ns
=======================================================  ==========  ==========  ==========

`desc*`, `host*`, `walk*`, `scan_*` count from `clk`, the register port from
`csr_clk` and the TAP from `tck`. `scan_en` and `scan_in` keep 40% of the
`clk` period in every mode, and `scan_out`, which carries data only in shift,
a tenth of it outside shift. Minimum delays are 0 on every port, so the block
closes hold for data that changes at the mean clock arrival, and the chip must
not deliver it earlier.

`rst_n`, `csr_rst_n` and `trst_n` are not timed to a clock. Their paths are
bounded to one `clk` period (909 ps, and 10 ns in shift) from the port, with no
hold check, since they assert at their synchronizers asynchronously.

The slice's own budgets, which hold only inside the top, give its inputs 60% of
the period after the mean clock arrival at its registers, `wake` 25%, and its
outputs 30%.

Resets
------

Each clock domain has its own reset, active low. Each must be held low for at
least four cycles of its own clock and of `csr_clk`. Asserted alone, each does
this:

============  =================================================================
reset         effect
============  =================================================================
`rst_n`       Every `clk` register of the top and the slices is reset. Queued
              and parked packets, walks in flight, a revocation in progress and
              queued writes are dropped, every handle entry is closed and every
              cached translation is invalid. `descN_ready`, `hostN_valid`,
              `walk_req_valid` and `walk_rsp_ready` stay low, and no
              register-port request is acknowledged, until the slices have left
              reset. A register-port request made meanwhile is carried out
              afterwards. The walker must be reset with `rst_n`.
`csr_rst_n`   The register port's own side is reset. `csr_ack` is low and no
              request is taken. An operation already passed to the `clk` side
              completes without an acknowledgement.
`trst_n`      The TAP goes to Test-Logic-Reset with IDCODE selected, the segment
              select and every segment's start bit are cleared, and a BIST run
              in progress stops with its result lost.
============  =================================================================

`rst_n` asserts asynchronously and releases through a synchronizer in the top,
which pipelines it to the slices. `test_mode` takes `rst_n` and `csr_rst_n`
past their synchronizers for scan test. The tester must hold `tms` at 1 while
`trst_n` rises, since `trst_n` has no synchronizer.

Power
-----

The block has one supply, VDD, and its ground, VSS. The top's pins are its M9
straps. The chip's bumps sit on M9 in a 50 um array with VDD and VSS in a
checkerboard, so the nearest bumps of one rail are 71 um apart, and each
25 um pad covers one M9 strap of its rail. The slices' M6 pins join the top's
grid through its M7 straps.

Static IR drop must be at most 3% per rail at 1.25 times the heavier of
full-load traffic and BIST. That is 2.4% at the workload's own current, which
we split as 0.4% within a slice and 2.0% at the top. The chip's own grid and
package drop come on top of these. On the routed fifth pass the block
draws 321.2 mW at full load (305.0 mW of it in the macros, at their 4 and 3 mW
each), and the static drop is 1.34% on VDD and 1.44% on VSS at the top and
0.29% on VDD and 0.20% on VSS in the slice.

Test
----

==============  ===  =====  ==============================================================
port            dir  width  use
==============  ===  =====  ==============================================================
`test_mode`     in   1      1 for the whole of scan test, 0 in functional use and BIST
`scan_en`       in   1      1 during scan shift, 0 in functional use and BIST
`scan_in`       in   16     chain inputs
`scan_out`      out  16     chain outputs while `scan_en` is 1, held at 0 otherwise
`tck`           in   1      TAP clock
`trst_n`        in   1      TAP reset
`tms`, `tdi`    in   1      TAP inputs, sampled on the rising edge of `tck`
`tdo`           out  1      TAP output, changes on the falling edge of `tck`
==============  ===  =====  ==============================================================

Scan is full scan with 16 chains, shifted at 100 MHz with `clk` and `csr_clk`
pulsed in phase. Chain k runs from `scan_in[k]` through a segment of top
flops, then through chain k mod 2 of slice k/2, to `scan_out[k]`. On the
fourth pass the chains held 4,184 to 4,185 flops with 518 lockup latches at
the top; `dpe_top_chains.txt` gives the lengths of the delivered layout. Lockup latches (DLLx1) sit where a chain changes
clock branch, enters a slice or hops over 30 um. They add no shift cycle. The
TAP, its BIST segments and the reset synchronizers are not scanned.

Every scan flop (SDFH) drives only its inverted output, so the data inverts
after each flop. A chain of odd length returns its pattern inverted at
`scan_out`. The STIL file gives this as `ScanInversion` and with a `!` before
each cell, and lists the lockup latches as comments in their places. Its
`ScanMasterClock` names both `clk` and `csr_clk`, which the tester pulses
together in shift. The cell table gives each flop's position from `scan_in`
and its polarity against the bit shifted in.

The TAP is an IEEE 1149.1 controller without a boundary-scan register. It
reads the IDCODE and starts and reads the slices' memory BIST, as the TAP
note gives. Its manufacturer field is 0 and is set by chip integration, and
so are EXTEST, SAMPLE and PRELOAD with the chip's boundary scan. `tdo` is
driven low outside the shift states instead of being left floating.

Open items
----------

The top is not signed off. The misses of its last whole sign-off run (the
fifth pass, before its post-route repair) are:

- Setup in `func` and `bist` at SS (-268.1 ps), mostly on long wires that
  the global route's last full route left, and output setup on the walker
  request ports (-97.6 ps).
- Hold in `func` at SS and FF (-19.7 ps), and in `shift` on the register
  port's read data into `csr_rdata` (-76.4 ps at SS, -52.6 ps at FF).
- Slew (1.103 ns against 320 ps on 391 pins at SS).
- Port skew: port registers up to 49.0 ps from the mean arrival against
  45.5 ps (73 of 1,672).
- Flat timing across both netlists has not been run on the latest pass.
