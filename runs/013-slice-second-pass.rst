Slice: second pass from the floorplan
=====================================

The slice's whole sign-off run had three open rows (runs/009): two M4
spacing faults where the tag banks abut the data banks, 0.61% of IR drop at
the pin edge against 0.4%, and 67.1 ps of clock slew at TT against 60 on the
leaf that also clocked the register file. This pass changes the three causes
at once (1dd12b0) and builds the slice again from its floorplan:

- The two SRAMs of each column stand 0.576 um apart instead of abutting.
- The M5 straps of the supply grid are 2.7 um apart instead of 5.4 um.
- Each macro clock pin gets a clock leaf of its own.

Build
-----

==========================  ==================  ==================
figure                      b6e762b (first)     1dd12b0 (second)
==========================  ==================  ==================
placed WNS, TNS at SS       -0.22, -0.61 ps     -2.17, -4.97 ps
clock tree WNS at SS        +4.04 ps            -6.49 ps
global route WNS, hold      -6.50, +9.41 ps     -11.49, +8.58 ps
route, first pass           17,075              19,960
route, last pass            2 (M4), 64 passes   0 at the fifth pass
SLVT swaps after route      157                 156
==========================  ==================  ==================

The route's passes went 19,960, 4,769, 3,769, 220, 5 and 0 (42 minutes at
8 threads). The macro clock pins now sit 4.2 to 36.1 um from their leaf
buffers. The post-route repair and the SLVT round ended at +6.6 ps on their
own extraction.

Sign-off
--------

`signoff run signoff/dpe_slice.toml -j 8 --record` on this layout (29
minutes) passed every check it judged except three, and each of those failed
only because a pending row had nothing left under it:

::

  ir       drop/VDD  0.28714 % (at most 0.4), 2.01 mV at input366 (92.043, 1.35)
           drop/VSS  0.20486 % (at most 0.4)
  clocks   slew/func/TT  46.755 ps (at most 60); 0 of 6651 pins over
           port_skew/func/SS/clk  0.018586 ns (at most 0.04545)
  routing  rules  0 violations; opens 0 of 45558 signal nets
  fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ...: remove the row
  figures: cell_area_um2=6235.6 wire_length_um=4.1947e+05 power_mw=38.122
           setup_slack_ns=0.003101 hold_slack_ns=0.006855
  SIGNOFF FAIL dpe_slice (not signed off): 25 passed; failed: routing, ir, clocks

The five slice rows left `signoff/pending`, and the run wrote the new
figures to `runs/signoff.csv`. The same run without them (28 minutes, its
record check against that file) passed:

::

  PASS  routing      6 of 6 items passed
  PASS  clocks       15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The drc check read 50 of the die's 247 windows, the draw that sign-off
makes; other draws were not run.

The top's layout of a5132fa (runs/012) was built with the first pass's
slice, so it has not been laid out with this one yet.
